===========================================
Run 21: timing and power at a 1.1 GHz grade
===========================================

``dfe_engine`` is closed at 1.000 GHz at SS. A faster grade would run
``clk`` at 909.0 ps and ``dig_clk`` at 969.6 ps, and this run measures what
the present layout lacks for it. Nothing in the design or the flow was
changed for the grade, and the constraints only took their periods from
variables. The layout is release 1.3's, built in run 22 from the
floorplan through the drop ECO and read as it stands. Its routed and final
DEFs are those of release 1.3 (``runs/release_1_3.sha256``).

The routed database (``6_route.odb``) was timed in the layout tool on the
extraction of the router (``6_final.spef``). Both modes were read by the
procedure of the flow, ``func`` and ``shift`` at the slow and fast corners.
The functional constraints took both periods from the grade, and the
crossing and reset bounds followed them. The uncertainties, the 5% derates
and the port delays are those of the specification. At the new grade the
memory link therefore keeps 359 ps and the digitizer input 520 ps. Each
grade was timed in a session of its own by ``make grade-timing``, which took
68 s for both. At 1.0 GHz the session gives the figures that the route stage
reported after extraction, +27.4 ps of setup and +12.3 ps of hold.

Workload power was taken on the final layout (``7_ir_eco.odb`` and its
extraction) at the typical corner, with the activity of a workload run of
the final netlist at the periods of each grade (``make grade-activity``,
then ``make grade-power``).

1 Timing
========

The table gives the worst and total negative slack of both grades, setup at
SS and hold at FF in each mode.

.. table:: Worst and total negative slack (ps)

   ================  ========  ========  ========  ==========  ==========
   Mode and check    WNS at    TNS at    WNS at    TNS at      Failing at
                     1.0 GHz   1.0 GHz   1.1 GHz   1.1 GHz     1.1 GHz
   ================  ========  ========  ========  ==========  ==========
   func setup, SS    +27.4     0         -63.6     -25,672.5   822
   shift setup, SS   +448.4    0         +448.4    0           0
   func hold, FF     +12.3     0         +12.3     0           0
   shift hold, FF    +15.3     0         +15.3     0           0
   ================  ========  ========  ========  ==========  ==========

Hold does not move with the period, and both modes keep the 10 ps that the
block needs at FF. The shift mode runs at 10 ns in both grades. All 822
failures at the faster grade are functional setup paths.

::

   grade 909.0/969.6  func  setup at slow        WNS    -63.6 ps  TNS    -25672.5 ps     822 failing endpoints
   grade 909.0/969.6  func  hold  at fast        WNS     12.3 ps  TNS         0.0 ps       0 failing endpoints

2 Failing endpoints
===================

The failing endpoints are grouped below by the unit in their instance path.
The CTLE holds 752 of them and 95% of the total negative slack.

.. table:: Failing setup endpoints at SS by unit, 1.1 GHz

   =========================  =========  ==========  ==========
   Unit                       Endpoints  Worst (ps)  TNS (ps)
   =========================  =========  ==========  ==========
   ``u_equalizer/u_ctle``     752        -63.6       -24,516.3
   ``u_equalizer/u_dfe``      31         -43.9       -561.1
   ``u_register_port``        21         -50.8       -434.5
   ``u_equalizer/u_lms``      13         -11.6       -84.7
   ``u_equalizer/u_control``  5          -20.3       -75.9
   =========================  =========  ==========  ==========

Each register was given the cycle of the pipeline table (specification,
section 3.5) at whose end it is loaded, as the RTL reads. The flags that
travel with a word take the cycle before their index, and the delay lines
the cycle of their bit range. Registers outside the pipeline are grouped by
their work. The table lists the cycles that meet timing too, because work
can move only into a cycle with slack to spare.

.. table:: Setup slack at SS by pipeline stage, 1.1 GHz

   ================================  =========  =======  ==========  ==========
   Stage                             Endpoints  Failing  Worst (ps)  TNS (ps)
   ================================  =========  =======  ==========  ==========
   cycle 0, read issued              113        0        +42.7       0
   cycle 1, input macros read        907        0        +164.5      0
   cycle 2, FIR                      786        121      -61.2       -4,395.6
   cycle 3, Sklansky level 0         1,002      86       -62.8       -2,097.4
   cycle 4, Sklansky level 1         1,002      93       -59.0       -3,752.4
   cycle 5, Sklansky level 2         1,002      105      -55.2       -3,722.8
   cycle 6, Sklansky level 3         906        121      -60.8       -5,357.0
   cycle 7, CTLE state loop          1,224      180      -63.6       -4,736.7
   cycle 8, CTLE value and sample    746        46       -25.7       -454.5
   cycle 9, comparators              970        0        +63.0       0
   cycle 10, decision chains         970        0        +255.8      0
   cycle 11, word candidates         970        16       -43.9       -322.5
   cycle 12, history loop            782        0        +147.5      0
   cycle 13, E = z - T(h)            816        15       -39.4       -238.7
   cycle 14, equalized sample        688        0        +22.5       0
   cycle 15, LMS agreement counts    690        0        +21.0       0
   cycle 16, output word             746        0        +67.9       0
   cycle 17, write issued            1,682      0        +66.5       0
   LMS block update                  1,778      13       -11.6       -84.7
   coefficient sets and counters     1,264      5        -20.3       -75.9
   control, test and resets          586        21       -50.8       -434.5
   digitizer side                    725        0        +13.3       0
   input FIFO synchronizers          124        0        +76.9       0
   output FIFO read and link         2,985      0        +21.6       0
   ================================  =========  =======  ==========  ==========

3 Worst paths
=============

The worst path of each failing group is summarized below. The data path is
counted from the launching clock pin, with the delay of the launching
register, and the wire share is its net delay over that path delay. The
clock column gives the slack lost in the clock network, the launch latency
taken late against the capture latency taken early, less the reconvergence
credit. Drive is the xN of the cell name, and the flavours are counted as
RVT, LVT and SLVT cells.

.. table:: Worst setup path of each group at SS, 1.1 GHz

   =============================  ======  =====  =====  =====  =====  ========  ==========================
   Group                          Slack   Data   Wires  Clock  Cells  Flavours  Drives
                                  (ps)    (ps)          (ps)
   =============================  ======  =====  =====  =====  =====  ========  ==========================
   cycle 2, FIR                   -61.2   906.3  6.7%   15.6   23     2/13/8    x1 16, x2 7
   cycle 3, Sklansky level 0      -62.8   897.5  6.9%   14.2   25     6/8/11    x1 19, x2 6
   cycle 4, Sklansky level 1      -59.0   909.2  3.6%   10.1   22     5/7/10    x1 17, x2 4, xp67 1
   cycle 5, Sklansky level 2      -55.2   893.4  0.5%   6.7    26     1/7/18    x1 20, x2 5, x3 1
   cycle 6, Sklansky level 3      -60.8   897.7  6.8%   8.6    26     3/12/11   x1 21, x2 4, x4 1
   cycle 7, CTLE projection       -63.6   899.9  4.6%   9.7    20     5/12/3    x1 16, x2 4
   cycle 8, CTLE sample           -25.7   855.3  0.5%   18.9   31     0/4/27    x1 19, x2 12
   cycle 11, word candidates      -43.9   868.1  0.5%   19.8   16     15/1/0    x1 13, x2 3
   cycle 13, equalized value      -39.4   858.8  0.2%   28.1   17     8/8/1     x1 16, x2 1
   register port read data        -50.8   937.0  0.1%   none   10     10/0/0    x1 3, xp67 7
   coefficient powers             -20.3   844.9  1.8%   22.4   27     0/8/19    x1 19, x2 7, x3 1
   LMS tap bank                   -11.6   857.7  1.4%   20.2   17     12/2/3    x1 13, x2 1, x4 2, xp67 1
   =============================  ======  =====  =====  =====  =====  ========  ==========================

The worst path of each unit is that of one of these stages. For the CTLE it
is the projection multiply of cycle 7 and for the DFE the candidate select
of cycle 11. No path spends more than 7% of its delay in wires. The CTLE
paths are chains of x1 full adders and AO gates 20 to 31 cells deep, with
LVT and SLVT cells already carrying most of their delay. The DFE path of
cycle 11 is RVT in all but one cell, and the path of the LMS tap bank
carries 643 ps of RVT delay. The clock network takes 7 to 28 ps from each
register path, more than the LMS tap bank and the coefficient powers miss
by. The path of cycle 7 reads as follows in the report.

::

   cycle 07
     from u_equalizer/u_ctle/state_power[124]$_DFF_P_/QN
     to   u_equalizer/u_ctle/projection_s8[220]$_DFF_P_/D
     slack -63.6 ps, data path 899.9 ps, wires 41.0 ps (4.6%), 20 cells
     cells by flavour: RVT 5 (253.1 ps), LVT 12 (521.2 ps), SLVT 3 (84.5 ps)
     cells by drive: x1 16, x2 4
     clock network: launch 242.8 ps, capture 203.2 ps, reconvergence 29.8 ps, slack lost there 9.7 ps

One group fails for a reason outside the logic. The read data of the
register port cross from ``clk`` into ``reg_clk`` under a bound of the
shorter fast period, 909 ps at the new grade. Seven hold buffers (six
HB4xp67 and one HB1xp67, 760 ps) lie between the read-data mux and the
``rdata`` register. They serve the ``reg_clk`` paths of that register, whose
functional hold uncertainty is 300 ps, and the crossing passes them too.

The first timing of the grade failed one more endpoint, the scan input to
the first SI pin of a ``dig_clk`` chain, by 23.1 ps (823 endpoints, TNS
-25,695.6 ps). That pin is bounded by the crossing bound, while the scan
inputs' functional input delay stood at 400 ps, 40% of 1,000 ps. The SDC
now gives that delay as 40% of the core period, the same 400 ps at 1.0 GHz,
and the release's layout built with it is the same DEF, byte for byte. At
909 ps the pin then passes by 13.3 ps, and the figures above come from that
second timing.

4 Port paths
============

All port paths still meet the faster grade with the port delays unchanged.
The input of the memory link keeps the least, 21.6 ps of its 359 ps.

.. table:: Port paths in ``func``, setup at SS and hold at FF (ps)

   =================================================  ========  ========  =======  =======  =======
   Ports                                              Setup at  Setup at  Data at  Wires    Hold
                                                      1.0 GHz   1.1 GHz   1.1 GHz
   =================================================  ========  ========  =======  =======  =======
   ``dig_data`` and ``dig_valid``, in                 +370.1    +273.0    145.8    0.9%     +16.7
   ``mem_ready``, in                                  +112.6    +21.6     223.2    9.4%     +17.8
   ``mem_data``, ``mem_last`` and ``mem_valid``, out  +138.9    +47.9     266.7    5.2%     +50.3
   =================================================  ========  ========  =======  =======  =======

The three groups have 194, 323 and 322 endpoints. The worst input path of
the digitizer is a port buffer, an AND2 and a hold buffer into the capture
register, all RVT. ``mem_ready`` reaches the 320 port registers through six
SLVT cells and one LVT AO32 (BUFx6f, OR3x2, three inverters of x5 to x8 and
a BUFx3). The worst output is ``mem_valid``, from the release stage of the
core reset through an inverter, its bypass gate, the AND2 of the port and
the output buffer.

5 Registers for metal fixes
===========================

The specification (section 13.1) gives the setup slack of the registers that
a metal fix is likely to touch. Each class was found by its names in the RTL
and counted on the layout. The reach is the distance at which a spare NAND2
and inverter cost that slack, by the cost table of the same section. That
table was measured at 1.0 GHz on the placed layout, and the reach is an
estimate.

.. table:: Setup slack at SS of the classes of section 13.1

   ======================  =====  =============  ========  ========  ==========
   Registers               Count  Specification  1.0 GHz   1.1 GHz   Reach at
                                                 (ps)      (ps)      1.1 GHz
   ======================  =====  =============  ========  ========  ==========
   input drop count        80     80             +167.9    +76.9     12 um
   output write address    7      7              +267.8    +176.8    39 um
   output read address     7      7              +143.4    +52.4     6 um
   memory BIST             36     302            +209.5    +118.5    22 um
   core cycle count        16     16             +186.6    +95.6     17 um
   output FIFO count       8      8              +189.0    +98.0     17 um
   block word count        7      7              +254.4    +163.4    35 um
   input FIFO pointers     28     28             +301.6    +210.6    49 um
   register file           82     85             +257.0    +166.0    36 um
   ======================  =====  =============  ========  ========  ==========

Seven counts match. The memory BIST has 36 registers in the RTL and on the
layout (state, start edge, hold, wait count, element, phase, address, done,
the three compare pipes, eight fail flags and the start synchronizer), not
302. The register file has 82 (control 10, coefficients 24, staged value 10,
five write strobes, the done flag and 32 read-data bits), not 85. Neither
count of the specification could be traced to a set of registers. At the
faster grade five classes fall short of the 25 um reach. The output read
address, whose worst path starts at the read-landing flag, keeps a spare
pair within about 6 um.

6 Workload power
================

The workload ran on the final netlist with ``+seed=1``, at ``+period_ns=1
+dig_period_ns=1.0667`` and at ``+period_ns=0.909 +dig_period_ns=0.9696``.
Both runs ended with ``BENCH PASS``.

::

   RUN test=workload seed=1 revision=3 clk_period=1.0000 ns dig_period=1.0667 ns
   [20920.700 ns] 146 state words, 18749 data words delivered, 18749 checked against the model
   RUN test=workload seed=1 revision=3 clk_period=0.9090 ns dig_period=0.9696 ns
   [19080.700 ns] 146 state words, 18770 data words delivered, 18770 checked against the model

The SAIF reader of the layout tool matches the nets of a file to the ports
of its scope alone (`dfe_engine power-virus stimulus`, section 4). It
annotated the 692 ports, and the entry of each net was then set on the pins
of that net, 270,490 pins of 71,049 nets. For the clock ports the entries
equal two edges a period within 1%, which the power engine keeps on the
ungated clock nets (9,560 pins). The gated clock nets took the counts of the
file. Only 1,763 unloaded outputs, most of them of spare cells, were left at
zero. The register files' views are those of ``make views``, which carry
leakage and output switching and no pin energy. Sign-off adds the 2.5 mW of
the specification to each register file.

.. table:: Workload power at TT by unit

   ==================================  ========  =====  ========  =====
   Unit                                1.0 GHz   Share  1.1 GHz   Share
                                       (mW)             (mW)
   ==================================  ========  =====  ========  =====
   ``u_equalizer/u_ctle``              9.85      29.0%  10.81     29.1%
   clock trees                         5.57      16.4%  6.13      16.5%
   ``u_equalizer/u_dfe``               4.97      14.6%  5.46      14.7%
   ``u_equalizer``, delay lines, pack  3.90      11.5%  4.29      11.5%
   ``u_output_buffer`` (1)             3.83      11.3%  4.14      11.1%
   ``u_input_buffer`` (1)              1.98      5.8%   2.14      5.7%
   other top-level cells               1.34      3.9%   1.47      4.0%
   ``u_equalizer/u_control``           0.92      2.7%   1.01      2.7%
   port buffers                        0.71      2.1%   0.78      2.1%
   ``u_equalizer/u_lms``               0.54      1.6%   0.59      1.6%
   all other units (2)                 0.34      1.0%   0.37      1.0%
   layout tool, total                  33.95     100%   37.19     100%
   register files, 8 x 2.5 mW (1)      20.00            20.00
   with the register files (1)         53.95            57.19
   ==================================  ========  =====  ========  =====

(1) Estimates. The register files have a typical view only, and their views
give 1.20 and 1.22 mW of leakage and output switching, counted within the
input and output buffers. The 2.5 mW of each is the figure of the
specification for a register file accessed every cycle, as sign-off counts
it. If that figure scales with the clock, the faster grade adds 2.0 mW more,
59.2 mW in all.

(2) Register file and port, memory BIST, TAP, reset synchronizers, clock
switch, hold cells and spare cells.

At 1.0 GHz the figure with the register files is 53.95 mW, against 53.3 mW
in sign-off for release 1.2 (run 19). The faster grade takes 9.5% more, all
of it switching and internal power, and the shares of the units stay as they
were. Leakage stays at 1.13 mW, of which the register files' views give 1.03
mW. The activity comes from a simulation without delays, and glitches are
not counted.

7 What a 1.1 GHz grade must fix
===============================

The causes are listed largest first, by total negative slack, with the kind
of fix that each needs.

1. The CTLE datapath, cycles 2 to 8. Its 752 endpoints miss by up to 63.6
   ps and hold 24.5 ns of the 25.7 ns. The paths are multiply-add chains of
   x1 full adders 20 to 31 cells deep, with under 7% in wires and RVT in at
   most 6 of their cells. Cycles 2 to 8 all fail. Of their neighbours,
   cycle 1 keeps 164.5 ps behind the read of the input macros and cycle 9
   keeps 63.0 ps, and RTL within the 17 stages can move little of this
   work. The fix is synthesis, with faster multiply-add structures, and
   threshold flavour for the RVT and LVT cells left on these paths, within
   the bound of 35% SLVT cells in the specification. Cycle 8 is already 27
   SLVT cells of 31 and needs synthesis.
2. The word candidates (cycle 11) and equalized value (cycle 13) of the DFE.
   31 endpoints miss by up to 43.9 ps, on paths of RVT and LVT cells with
   under 1% in wires. The fix is threshold flavour. Cycles 10 and 12 keep
   255.8 and 147.5 ps, and RTL within the 17 stages can also move part of
   the candidate select into cycle 10 and part of the sum into cycle 12.
3. The read data of the register port into ``reg_clk``. 21 endpoints miss by
   up to 50.8 ps through 760 ps of hold buffers that serve the ``reg_clk``
   paths of the same register. The fix is placement, in the hold repair of
   the layout, which must put that delay on the ``reg_clk`` side of the
   read-data mux and off the crossing.
4. The LMS tap-bank update and the coefficient powers of the engine control.
   18 endpoints miss by up to 20.3 ps, and their worst paths lose 20.2 and
   22.4 ps in the clock network. The fix is the clock tree, with less
   insertion delay or longer common branches between launch and capture. The
   clock network takes 7 to 28 ps from the groups above too, and the same
   fix shortens them. The 643 ps of RVT delay on the tap bank path is a
   second fix, by threshold flavour.

The sign-off command was not run at either grade. Its extraction, power
check and drop check are therefore missing, and the drop at 57 mW and more
was not measured. Setup at TT and FF, hold at SS, the timing of the final
layout at the faster grade and any repair or rebuild of the layout at 909 ps
were not run either. The register files' power at 1.1 GHz could not be
measured, since their views carry no pin energy. The spare reach at 1.1 GHz
is read from the cost table measured at 1.0 GHz, not measured again.
