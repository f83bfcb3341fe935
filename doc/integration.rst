.. ----------------------------------------------------------------------------
.. integration.rst
.. Placement, supply, clocks, ports and views for the chip
.. ----------------------------------------------------------------------------

============================
dfe_engine integration notes
============================

1 The block
===========

``dfe_engine`` equalizes one input channel of the acquisition ASIC. It is
hardened once in ASAP7 and placed four times, one copy for each channel.
Each copy is one flat hard block with its clock trees, scan chains and
supply grid up to M9 inside, and it is fed only through the supply bumps of
the chip that land on its M9 straps. Function, ports and registers are given
in `dfe_engine specification` and `dfe_engine interface and register map`.

Each figure names the run it comes from. Run 24 is the whole sign-off of
release 1.4 under the release bars: of the routed layout with the block's
configuration, and of the final layout, after the drop ECO, with the ECO's
own configuration. Both passed, and so did every own check on both
layouts. Runs 10 and 14 are releases 1.0 and 1.1. The views of section 6
come from the final layout. Figures that rest on the register files'
typical-only views (power, IR drop and the macro paths) are estimates.

The main properties of one copy are listed below.

.. table:: One copy

   ====================  ======================================================
   Item                  Value
   ====================  ======================================================
   outline               180.414 x 129.060 um, frozen
   core                  176.094 x 124.740 um, 2.16 um inside the outline
   macros                eight register files (three 64x64, five 128x64)
   signal layers         M2 to M7
   supply layers         M8 (horizontal) and M9 (vertical) meshes, straps on
                         M5 to M7
   supply                VDD and VSS, 0.70 V at TT, 0.63 V at SS
   clocks                ``clk`` 1.000 GHz, ``dig_clk`` 937.5 MHz, ``reg_clk``
                         and ``tap_tck`` 100 MHz
   keep-out              20 x 20 um at the southwest corner
   ====================  ======================================================

2 Placement
===========

2.1 Bump grid
-------------

The supply bumps of the chip form a staggered array of 50 um pitch. VSS
bumps stand on a 50 um grid, and VDD bumps stand midway between them, 25 um
off in both axes. In the frame of a copy, measured from its lower-left
corner, the VDD sites lie at (25 + 50i, 25 + 50j) um and its VSS sites at
(50 + 50i, 50 + 50j) um (specification, section 8). The block is fed nowhere
else, so a copy is supplied as signed off only where the array lands exactly
on these points.

Coordinates below are given in a chip frame whose origin is a VSS bump
position. An unmirrored copy (R0) keeps all its sites when its lower-left
corner lies at (50m, 50n) um for integers m and n. Any other offset moves
the feed points away from those the sign-off analysed, and the drop of such
a copy is unknown. An offset of (25, 25) um exchanges the two rails'
patterns, and an offset of 25 um in one axis puts the bumps between the
sites.

2.2 Orientations
----------------

A mirror reverses one axis of the copy, so its sites are then counted from
the east edge (MY) or the north edge (MX). The staggered array is its own
mirror image, and a mirrored copy keeps VDD and VSS in the same relation.
The outline is not a multiple of 50 um, however, so the origin of a mirrored
copy moves by the remainder (200 - 180.414 = 19.586 um in x and 150 -
129.060 = 20.940 um in y). The origins that keep all sites are listed below,
as the lower-left corner of the placed outline.

.. table:: Origins that keep the bump sites

   ===========  ==============================  ==========  ===================================
   Orientation  Lower-left corner (um)          Keep-out    Edges
   ===========  ==============================  ==========  ===================================
   R0 (N)       (50m, 50n)                      southwest   digitizer west, link east,
                                                            control north
   MY (FN)      (19.586 + 50m, 50n)             southeast   digitizer east, link west,
                                                            control north
   MX (FS)      (50m, 20.940 + 50n)             northwest   digitizer west, link east,
                                                            control south
   R180 (S)     (19.586 + 50m, 20.940 + 50n)    northeast   digitizer east, link west,
                                                            control south
   ===========  ==============================  ==========  ===================================

A mirrored copy placed at a multiple of 50 um loses all signed-off feed
points. Rotations by 90 degrees are not used, because they turn the M8 and
M9 meshes and the pin layers across the routing directions of the chip.

The abstract has no SYMMETRY statement. In LEF this declares the block
without symmetry, so a placer or checker that honours the abstract keeps the
block in R0 (N), and a mirrored copy would be placed against the abstract.
The chip should place all four copies in R0 with their lower-left corners at
(50m, 50n). If the floorplan of the chip needs mirrored copies, the abstract
must first be rebuilt with SYMMETRY X Y, and those copies must take the
origins of the table. A mirrored copy has the same wire lengths and the same
feed points relative to its sites, but no mirrored copy has been checked.

2.3 Keep-out
------------

The 20 x 20 um keep-out at the southwest corner of each copy holds the
channel's process monitor and thermal sensor, which the chip places there.
Inside the block it has a hard placement blockage and routing blockages on
M1 to M7, the rows at its height start east of it, and no supply shape on M1
to M7 crosses it (specification, section 7). The M8 and M9 supply straps of
the block do run over it, so the monitor and sensor must keep to M1 to M7.
The south edge has no pins, and the west edge's pins start 22.16 um above
the corner, so their wiring can leave the keep-out through either edge.

The abstract blocks all layers over the whole outline, the keep-out
included, so the tools of the chip see the corner as occupied. The chip must
either place the monitor and sensor there against the abstract or take an
abstract that leaves the device layers and M1 to M7 free over the corner.

2.4 Halo and spacing
--------------------

The cells of the block stand at least 2.16 um (eight rows) inside its
outline. Its pins lie on the outline, on M4 and M6 at the west and east
edges and on M5 and M7 at the north edge. The block expects a placement halo
of 2 um around each copy, the halo that the block's flow keeps around macros
for end caps and taps, with routing free to reach the pins through it.
Because the abstract blocks M1 to M9 over the outline, the chip routes
nothing across a copy.

Copies side by side in R0 stand at least 200 um apart in x (19.586 um
between outlines) or 150 um apart in y (20.940 um between outlines), which
leaves room for both halos.

3 Supply
========

3.1 Bump sites
--------------

The sites fed in every run since run 5 are listed below. The flow places nine feed
points on each site, three on each of the rail's three M9 straps under the
pad, and the sign-off configuration holds them as the rail's sources. The
project's floorplan check counts the same 45 and 54 feed points.

.. table:: Bump sites of one copy

   ====  =======================================================  ===========
   Rail  Sites in the block frame (um)                            Feed points
   ====  =======================================================  ===========
   VDD   (25, 75), (75, 25), (75, 75), (125, 25), (125, 75)       45
   VSS   (50, 50), (50, 100), (100, 50), (100, 100), (150, 50),   54
         (150, 100)
   ====  =======================================================  ===========

The array's VDD bump at (25, 25) um is not a site, because its pad overlaps
the keep-out. The VDD row at y = 125 um and the column at x = 175 um fall
partly outside the outline. Sign-off counted no current through these
positions.

3.2 Power and drop
------------------

Power is that of the testbench's power-virus run (specification, section 12)
at the typical corner, with each register file counted at the
specification's 2.5 mW. All power and drop figures are therefore estimates.
The power of one copy in the final layout is listed below. The routed
layout of run 24 draws 54.41 mW.

.. table:: Power of one copy, run 24

   ===================================  =========================
   Item                                 Value
   ===================================  =========================
   workload power at TT                 54.4 mW
   of which register files              21.2 mW
   of which clock network               5.6 mW
   of which leakage at TT               1.14 mW
   leakage at SS                        1.58 mW  
   current per rail at workload         77.8 mA at 0.70 V
   four copies at workload              217.7 mW
   four copies at 1.25 times workload   272.2 mW
   ===================================  =========================

Leakage at SS (0.63 V, 100 C) comes from ``make leakage``, a power analysis
of the final layout with the SS libraries of all three threshold flavours
and a duty of 0.5 on every pin, since the sign-off reports power at the
typical corner only and the timing models carry no leakage. The register
files have only a typical view (0.70 V, 25 C), so their 1.03 mW is taken
unchanged at SS and is an estimate, and likely low for 100 C. Release 1.0's
final layout read 1.67 mW by the same analysis, against 1.58 mW now.

.. table:: Leakage of one copy at SS, make leakage

   ====================  ===============  ===============
   Cells                 Release 1.0      Release 1.4,
                                          run 24
   ====================  ===============  ===============
   RVT                   0.076 mW         0.058 mW
   LVT                   0.123 mW         0.118 mW
   SLVT                  0.440 mW         0.374 mW
   spare cells           none             0.002 mW
   standard cells        0.638 mW         0.552 mW
   register files        1.031 mW         1.031 mW
   one copy              1.669 mW         1.583 mW
   four copies           6.68 mW          6.33 mW
   ====================  ===============  ===============

The final layout carries the drop ECO (specification, section 8). It moves
78 clock buffers from one-sided row ends onto the rows' first strap pair and
adds M6 and M7 straps with their via arrays in free tracks. On the routed
layout before the ECO (run 24) the drop was 2.06% (14.5 mV) on VDD and 1.51%
(10.5 mV) on VSS.

The static drop of each rail in the final layout is listed below. Static
drop scales linearly with current, so the figures at 1.25 times the
workload power are those of run 24 multiplied by 1.25. Dynamic drop has not
been analysed.

.. table:: Static drop of one copy, run 24

   ====  ======================  ===========================  ==============================
   Rail  Workload (54.4 mW)      1.25 times (68.0 mW)         Worst point (um)
   ====  ======================  ===========================  ==============================
   VDD   1.48% (10.4 mV)         1.86% (13.0 mV)              (166.1, 99.1), east of the
                                                              northeast output macro
   VSS   1.19% (8.4 mV)          1.49% (10.5 mV)              (24.2, 25.8), the pin of the
                                                              southern input macro
   ====  ======================  ===========================  ==============================

3.3 Drop budget
---------------

The requirement is 3% of the supply per rail (21.0 mV at 0.70 V) at 1.25
times the workload power. In a hierarchy this limit is shared between the
bump and package path of the chip and the grid of the block. The locked
sign-off limit of the block is 2.4% at the workload power, which is the
whole 3% at 1.25 times, because the specification treats the block as the
only level. By the locked limit nothing is left for the path of the chip.
The chip can use the headroom of the final layout, listed below.

.. table:: Drop at 1.25 times the workload power

   ====  ===============  ===============  ========================
   Rail  Requirement      Block, run 24    Left for the chip path
   ====  ===============  ===============  ========================
   VDD   3.00% (21.0 mV)  1.86% (13.0 mV)  1.14% (8.0 mV)
   VSS   3.00% (21.0 mV)  1.49% (10.5 mV)  1.51% (10.5 mV)
   ====  ===============  ===============  ========================

A later layout may use the whole locked limit, so the split must be fixed in
the limits of the block before the chip path is designed. If the chip path
is given p percent at 1.25 times the workload power, the limit of the block
at the workload power becomes (3 - p) / 1.25 percent. A chip path of 1.0%
(7.0 mV) sets the block limit at 1.6% (11.2 mV), which run 24 meets with
0.11% to spare on VDD and 0.41% on VSS. Note that the chip path carries the
current of all the copies that it feeds.

4 Clocks and resets
===================

4.1 Clock trees
---------------

Each clock enters on the north edge and has a tree of its own in the block.
The core tree includes the 13 macro clock pins, balanced with the registers.
The three input macros' write pins sit behind the clock switch, on
``dig_clk`` in operation and on ``clk`` during memory BIST (specification,
section 9). The insertion delay of the core tree from the ``clk`` pin, as
the project's skew check measures it on the final layout of run 24 with the
routed wires extracted, is listed below.

.. table:: Core tree (clk) insertion delay in ps, run 24

   ==========================  ======================  ======================  ======================
   Sinks                       SS                      TT                      FF
   ==========================  ======================  ======================  ======================
   10,863 registers            214.7 to 232.8,         158.1 to 174.7,         126.1 to 142.1,
                               mean 219.9              mean 163.0              mean 130.9
   13 macro clock pins         222.9 to 226.8,         164.2 to 168.6,         130.8 to 135.6,
                               mean 225.0              mean 166.3              mean 133.1
   3 write pins in BIST        225.0 to 226.9,         167.5 to 170.2,         135.3 to 138.2,
                               mean 226.0              mean 168.8              mean 136.6
   skew over 10,879 sinks      18.0                    16.6                    16.0
   ==========================  ======================  ======================  ======================

The skew limit is 80 ps at each corner. The routed layout before the ECO
reads 13.5, 12.6 and 12.5 ps; the ECO's moves of clock buffers add 3.5 to
4.5 ps. The check reads its extraction back through a SPEF and fails where a
loaded driver has no wires. The chip's tree must balance its ``clk`` branch
to this block against the block's insertion delay above.

The skew check measures the core tree only. The mean clock arrival at the
registers of each tree, as the sign-off measures it, is listed below. The
port budgets of section 5 count from it.

.. table:: Mean register clock arrival in ps, sign-off of the final layout, run 24

   ===========  ======  ======  ======
   Clock        SS      TT      FF
   ===========  ======  ======  ======
   ``clk``      227.0   170.1   138.0
   ``dig_clk``  184.3   138.1   112.0
   ``reg_clk``  105.5   79.1    64.1
   ``tap_tck``  155.6   117.5   96.1
   ===========  ======  ======  ======

The port budgets count from the register whose clock arrives nearest the
mean, not from the clock pin. The ``clk`` and ``dig_clk`` trees of the chip
must therefore balance the registers that exchange data with a copy (those
of the acquisition-memory controller and of the digitizer) against the clock
pin of the copy plus its mean arrival, 227.0 ps for ``clk`` and 184.3 ps for
``dig_clk`` at SS (run 24). The timing models carry each tree as minimum and
maximum clock-tree-path arcs on its clock pin. The copies exchange no data
with each other, so their clock pins need no balance among themselves.
``dig_clk`` must run during memory BIST, because the input macros' write
clock is handed over in both domains.

4.2 Resets
----------

Each clock domain has an asynchronous, active-low reset of its own,
synchronized in its domain for assertion and release. A reset takes effect
at the third rising edge of its clock after the port falls and ends at the
fourth rising edge after the port rises. ``mem_valid`` falls as soon as
``rst_n`` falls, and ``reg_ack`` as soon as ``reg_rst_n`` falls. The effect of
each reset alone is listed below (interface, section 6).

.. table:: Reset of one domain alone

   ===============  ===========  ===========================================================
   Reset            Clock        Effect
   ===============  ===========  ===========================================================
   ``rst_n``        ``clk``      Datapath, both FIFOs with both pointers, register file,
                                 BIST and cycle counter cleared. ``mem_valid`` falls at
                                 once. Register accesses wait, and digitizer words are lost
                                 without being counted.
   ``dig_rst_n``    ``dig_clk``  Capture register cleared, FIFO writes blocked and words
                                 counted as dropped. Pointers, FIFO contents and the core
                                 carry on.
   ``reg_rst_n``    ``reg_clk``  Handshake cleared and ``reg_ack`` falls at once. Register
                                 contents are kept.
   ``tap_trst_n``   ``tap_tck``  TAP to Test-Logic-Reset and instruction to ``IDCODE``. A
                                 running BIST carries on.
   ===============  ===========  ===========================================================

The resets need no order among themselves, but the chip must keep to the
following rules:

* Each clock must run while its reset is asserted and released, for three
  edges to take effect and four edges to end.
* ``dig_clk`` must also run through a core reset, because the core reset
  clears the input FIFO's write pointer through a synchronizer in the
  ``dig_clk`` domain.
* Digitizer words that arrive during a core reset are lost without being
  counted. Block 0 starts with the first word taken from the fifth
  ``dig_clk`` edge after ``rst_n`` rises.
* ``tap_tms`` must be held at 1 until four ``tap_tck`` edges after
  ``tap_trst_n`` rises.
* A core reset is needed after memory BIST to resume operation, and it
  clears the BIST status, so the status must be read before it.

At power-up the chip can hold all four resets low with all clocks running
for at least three cycles of the slowest clock (30 ns at 100 MHz) and
release them in any order. A register access made while the core is in
reset, or met by a core reset before its acknowledge, is carried out and
acknowledged after the core reset ends. An acknowledged access is not
repeated, and ``reg_ack`` stays 1 until ``reg_req`` falls. While
``test_mode`` is 1 the synchronizers pass their ports through, and a reset
acts at each rising edge of its clock while its port is low.

5 Ports and timing
==================

5.1 Budgets
-----------

The block was closed with the budgets below, which the constraints and the
locked limits share. Each input is driven by a BUFx2_ASAP7_75t_R, each
output drives 10 fF, and the outputs of the memory link drive 15 fF. Input
and output delays count from the register nearest the mean arrival of their
clock (section 4.1), and all minimum delays are 0.

.. table:: Functional-mode port budgets

   ================================  ===========  ============  =============  ======
   Ports                             Clock        Outside (ps)  Inside (ps)    Load
   ================================  ===========  ============  =============  ======
   ``dig_data``, ``dig_valid``       ``dig_clk``  450 in        617            none
   ``mem_data``, ``mem_last``,       ``clk``      550 out       450            15 fF
   ``mem_valid``
   ``mem_ready``                     ``clk``      550 in        450            none
   ``reg_req``, ``reg_we``,          ``reg_clk``  4,000 in      6,000          none
   ``reg_addr``, ``reg_wdata``
   ``reg_ack``, ``reg_rdata``        ``reg_clk``  4,000 out     6,000          10 fF
   ``tap_tms``, ``tap_tdi``          ``tap_tck``  4,000 in      6,000          none
   ``tap_tdo``                       ``tap_tck``  4,000 out     6,000          10 fF
   ``scan_in``                       ``clk``      400 in        600            none
   ================================  ===========  ============  =============  ======

The reset ports are bounded from the port by one period of their clock,
without a hold check. ``rst_n`` is bounded by 1,000 ps because it is
released in both ``clk`` and ``dig_clk``, ``dig_rst_n`` by 1,066.7 ps, and
``reg_rst_n`` and ``tap_trst_n`` by 10,000 ps with 4,000 ps outside the
block. In shift mode all clocks run at 10 ns, and all ports keep 4,000 ps
outside the block each way. ``test_mode`` is static. It and ``scan_en`` must
be 0 in functional operation.

5.2 Flat timing
---------------

The memory link at 1 GHz and the digitizer interface at 937.5 MHz leave
little room on either side, so the chip must time them flat, with the
netlist and parasitics of each copy in place of its timing model. Each
period is split as listed below. The share of the block holds at SS with 5%
on-chip variation and 30 ps of uncertainty.

.. table:: Shares of the fast interfaces

   ======================================  ===========  ===============================  ==============================
   Path                                    Period (ps)  Chip                             Block
   ======================================  ===========  ===============================  ==============================
   digitizer into the capture registers    1,066.7      450, launch to ``dig_*`` pins    617, pins to capture registers
   link registers out to ``mem_*``         1,000        550, pins to the controller      450, link registers to pins
   ``mem_ready`` into the port register    1,000        550, controller to the pin       450, pin to port register
   ======================================  ===========  ===============================  ==============================

The minimum delays are 0 on both sides. Input data from the chip must
therefore not change before the clock edge at the reference register of the
copy, and the registers of the chip that take its outputs must need no hold
beyond that edge. The register port and the TAP run at 100 MHz and can be
timed with the models.

5.3 Margins
-----------

The slack of the final layout in both modes and at each corner is listed
below. The macro paths rest on the register files' typical view with a 10%
derate, so their slack is an estimate.

.. table:: Slack in ps, sign-off of the final layout, run 24

   =====  ======  =======  =======  =======
   Mode   Check   SS       TT       FF
   =====  ======  =======  =======  =======
   func   setup   +26.2    +197.7   +245.9
   func   hold    +38.4    +25.3    +12.3
   shift  setup   +449.0   +610.6   +701.8
   shift  hold    +38.4    +25.3    +13.2
   =====  ======  =======  =======  =======

Flat timing of the chip reads hold inside a block 4 to 6 ps worse than the
sign-off of the block, so the block must keep at least 10 ps of hold at FF
in both modes (specification, section 11). The final layout keeps 12.3 ps
in func mode and 13.2 ps in shift mode, and flat timing can therefore read
between 6.3 and 8.3 ps in func mode, no less than zero. The routed layout
before the ECO kept 12.3 ps (run 24).

6 Views
=======

6.1 Contents
------------

``make handoff`` builds the views into ``build/handoff/`` from the final
layout database, which is the drop ECO's. ``make stimulus`` writes the
power-virus stimulus (``dfe_engine_workload_stimulus.txt``) and its activity
(``dfe_engine_workload.saif``) into the same folder. The views listed below
were built from the final database of run 24 within that run.

.. table:: Hand-off views in build/handoff/

   ===================  ====================================================  ============
   View                 File and content                                      Corners
   ===================  ====================================================  ============
   layout               ``dfe_engine.gds``, the final layout with the         none
                        register files as empty cells
   abstract             ``dfe_engine.lef``, pins and supply on M1 to M9,      none
                        all layers blocked over the outline
   netlist              ``dfe_engine.v``, without physical-only cells         none
   timing models        ``dfe_engine_slow.lib``, ``dfe_engine_typical.lib``,  SS, TT, FF
                        ``dfe_engine_fast.lib``
   parasitics           ``dfe_engine_slow.spef``,                             SS, TT, FF
                        ``dfe_engine_typical.spef``,
                        ``dfe_engine_fast.spef``
   constraints          ``dfe_engine.sdc``, functional mode, with the         SS
                        reference registers named
   workload             ``dfe_engine_workload_stimulus.txt`` and              none
                        ``dfe_engine_workload.saif``, from ``make stimulus``
   ===================  ====================================================  ============

``make check-handoff`` compares the views with the final layout, and it
passed on the views built in run 24. Its checks are listed below.

.. table:: Checks of make check-handoff

   ===================  ==============================================================
   View                 Checked
   ===================  ==============================================================
   layout database      die of the final DEF equal to the frozen outline
   netlist              692 ports, as many as the layout, and no physical-only cell or
                        supply name
   abstract             size equal to the die, one signal pin of the right direction
                        for each port, and pins on M4 to M7 only
   layout               top cell ``dfe_engine`` with the extent of the die
   timing models        conditions of each corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF
                        0.77 V 0 C), area equal to the die (23,284.2308 um2), one pin
                        for each port, ``clk`` as a clock, and the ``clk`` to
                        ``mem_valid`` arc slowest at SS and fastest at FF
   constraints          no command that reads a file, no path on the build machine,
                        and the four clocks defined
   ===================  ==============================================================

``make check-handoff-fault`` runs the same check on an abstract without
``mem_valid``, the slow model with the area of its cells and constraints
that source a file. It passes only when the check fails on exactly these
views, and it passed in run 24.

To rebuild the views from a checkout, run ``make handoff``, ``make
stimulus`` and ``make check-handoff``. ``make handoff`` builds the layout
first where it is missing, and each stage is redone only when the content of
its inputs changes. The views must be rebuilt whenever the final layout
changes.

6.2 Known limits
----------------

The views have the limits listed below.

.. table:: Known limits of the views

   ======================================  ==================================================================
   Limit                                   Consequence for the chip
   ======================================  ==================================================================
   one RC rules file for all corners       The three SPEF files carry the same parasitics (53.3 pF of wire
                                           capacitance at each corner, run 24), so corners differ in the
                                           cells only.
   typical-only register-file views        Macro paths carry a 10% derate, and power and drop are estimates.
   register files without layout           The GDS holds them as empty cells, and the merge of the chip must
                                           supply their layout.
   no SYMMETRY statement in the abstract   Copies are placed in R0 only (section 2.2).
   abstract blocks the keep-out            The monitor and sensor are placed against the abstract
                                           (section 2.3).
   exceptions with -to or -through         The timing models leave them out, so port paths bounded by
                                           them (the scan inputs into the ``dig_clk``, ``reg_clk`` and
                                           ``tap_tck`` chains) are checked more tightly than at sign-off.
   hierarchical names in the SPEF          The SPEF names nets as the hand-off netlist does. OpenSTA 3.1.0,
                                           reading the netlist and the slow SPEF of release 1.2's views
                                           (``make spef-annotation``, build B of run 17), leaves 1,771
                                           drivers unannotated, every one of them unloaded: the open
                                           outputs of the spares and some adder outputs. OpenROAD,
                                           reading the final DEF with the same SPEF, leaves 63,151
                                           drivers unannotated, 61,380 of them loaded, and 7,203 in part.
                                           The chip must read the SPEF with the netlist, and its reader
                                           must be seen to annotate it.
   escaped names in the activity           The layout tool's SAIF reader takes little more than the ports
                                           from ``dfe_engine_workload.saif`` (`dfe_engine power-virus
                                           stimulus`, section 4), so the power tool of the chip must be
                                           seen to annotate the nets.
   ======================================  ==================================================================

7 Revisions
===========

Release 1.4 is a new base. Its layout is built from a new synthesis of the
RTL that carries the core reset and BIST repairs at the ports (interface,
sections 4.2, 5 and 6), so it needs all new masks, and its views replace
those of every earlier release. Its outline, pins, bump grid and supply are
those of release 1.2, and sections 2 to 5 give the figures of its own
layout.

Software sees the items listed below and nothing else. The ``DROPS``
register and the state word's field are described in `dfe_engine interface
and register map`, sections 3.2 and 4.

.. table:: What software sees in each release

   =============================  ==================  ==================  ==================  ==================
   Item                           Release 1.2         Release 1.2.1       Release 1.3         Release 1.4
   =============================  ==================  ==================  ==================  ==================
   ``ID`` bits 7:0                0x01                0x02                0x03                0x04
   IDCODE version, bits 31:28     1                   2                   3                   4
   ``DROPS`` bits 15:0 and 31:16  count modulo 2^16   stop at 0xFFFF      stop at 0xFFFF      stop at 0xFFFF
   state word bits 63:48          modulo 2^16         stop with DROPS     stop with DROPS     stop with DROPS
   access met by a core reset     may be repeated,    may be repeated,    may be repeated,    carried out and
                                  or acknowledged     or acknowledged     or acknowledged     acknowledged once
                                  with wrong data     with wrong data     with wrong data
   =============================  ==================  ==================  ==================  ==================

Software tells the releases apart by ``ID`` bits 7:0 or by the IDCODE, and
can take a count of 0xFFFF as at least 65,535 losses from release 1.2.1 on.
Before release 1.4, software must not rely on an access that a core reset
meets, nor on the access after it.
Release 1.2.1 changed release 1.2 on M1 to M5 and V1 to V4 alone, so a chip
built with release 1.2's base layers takes it by new masks of those layers.
Its views are rebuilt at its commit (specification, section 14).
