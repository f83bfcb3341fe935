========================
dfe_engine specification
========================

1 The design
============

``dfe_engine`` equalizes one input channel of a serial-data oscilloscope in
real time. Each core cycle it takes one 192-bit digitizer word (16 samples of
10 bits and 32 marker bits), filters it with a CTLE of one zero and one pole,
slices it with a look-ahead DFE of ``SPECULATED_TAPS`` taps, and writes a
320-bit result word into an output FIFO that the acquisition-memory
controller drains. A sign-sign LMS unit adapts the taps and the data level
once per block of 2,048 UI. The acquisition ASIC contains four engines, so the
block is hardened once and placed four times.

The block is one flat level built in ASAP7 and closed at 1.000 GHz at SS,
0.63 V, 100 C. The ports and registers are given in `dfe_engine interface and
register map`. ``SPECULATED_TAPS`` (N below) is 3 (section 2.1).

The RTL is frozen at commit b444750, together with the outline of section 7.
From then on an RTL change needs a reason from a report, a review finding or
a failing test, and its commit gives that reason.

2 Units
=======

The units are listed below with the clock that runs them.

.. table:: Units

   =========================  =================  ==================================================
   Module                     Clock              Function
   =========================  =================  ==================================================
   ``input_buffer``           dig_clk, clk       capture register, 64-word FIFO in three 64x64 macros
   ``ctle``                   clk                FIR zero, Sklansky prefix for the pole, state loop
   ``dfe``                    clk                2^N comparators a lane, speculative chains,
                                                 history loop, equalized sample
   ``lms``                    clk                error slicers, block correlations, tap and
                                                 threshold update
   ``engine_control``         clk                read pacing, block counter, coefficient banks
   ``output_buffer``          clk                word packing, state words, 128-word FIFO in
                                                 five 128x64 macros, link
   ``register_port``          reg_clk, clk       four-phase handshake
   ``register_file``          clk                control and status registers
   ``test_access_port``       tap_tck            IEEE 1149.1 TAP
   ``memory_bist``            clk                March C- on the eight macros
   =========================  =================  ==================================================

Macros, clock gates, synchronizers, reset synchronizers and the clock switch
are instantiated through the wrappers ``sram_2clk``, ``clock_gate``,
``sync_2ff``, ``reset_sync`` and ``clock_switch``. ``equalizer`` groups
``engine_control``, ``ctle``, ``dfe`` and ``lms``.

2.1 Size
--------

The plan estimated 47,000 cells, with 18,000 in the CTLE. ``SPECULATED_TAPS``
may be 3, 4 or 5, and is set to the value whose synthesized size lies
nearest the estimate. The table gives the first synthesis of the complete
RTL for each value (project synthesis script, slow corner, before scan).

.. table:: Cells by unit at the first synthesis

   =====  ========  ======  ======  =====  =========  ========
   N      Total     CTLE    DFE     LMS    Control    Others
   =====  ========  ======  ======  =====  =========  ========
   3      58,694    32,859  7,672   2,583  2,264      13,316
   4      65,091    32,677  12,892  3,923  2,259      13,340
   5      79,956    32,211  25,412  6,592  2,285      13,456
   =====  ========  ======  ======  =====  =========  ========

No value reaches 47,000, and N = 3 lies nearest. The CTLE alone is about
32,000 cells, because its 80 multipliers (32 FIR, 32 prefix, 16 state and
projection) work on 16-bit values and 10-bit powers. The corrected estimate
is therefore the N = 3 figure, and the design is neither padded nor cut to
meet the old one.

Layout adds cells to the frozen netlist's 57,188 and takes some out. The
routed layout of run 14 places 64,500 standard cells, counted without the
fill, tap and end cap cells and the eight macros, by ``make
check-hold-cells``: 56,173 cells that keep their netlist names, 3,093 hold
cells, 449 clock tree cells and 4,785 other cells that layout adds (3,043
of setup repair, 20 of slew repair, 520 tie copies, 670 port buffers,
488 of the scan enable tree and 44 scan output gates). Release 1.0
placed 76,305, with 14,498 hold cells (runs 9 and 12). Section 11 gives
the hold repair.

3 Datapath
==========

3.1 Number formats
------------------

All values are two's complement integers unless marked unsigned. An input LSB
is one step of a digitizer sample. The operator ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat_w(v)`` limits v to the range
of a signed w-bit number.

.. table:: Formats

   ==================  ===========  =======  ====================
   Quantity            Bits         Step     Range
   ==================  ===========  =======  ====================
   sample x            10           1 LSB    -512 to 511
   b0, b1              8            1/64     -2 to 127/64
   a                   8 unsigned   1/256    0 to 255/256
   power P(d) of a     10 unsigned  1/1024   0 to 1023/1024
   CTLE value u, v, y  16           1/4 LSB  -8192 to 8191.75 LSB
   CTLE sample         9            2 LSB    -512 to 510 LSB
   slicer value z      11           1 LSB    -1024 to 1023
   tap c(k)            9            1 LSB    -256 to 255
   threshold T(h)      12           1 LSB    -2048 to 2047
   equalized value E   13           1 LSB    -4096 to 4095
   equalized sample    8            4 LSB    -512 to 508 LSB
   data level L        10 unsigned  1 LSB    0 to 1023
   ==================  ===========  =======  ====================

3.2 CTLE
--------

The CTLE is the recursion y(n) = a y(n-1) + b0 x(n) + b1 x(n-1), computed 16
samples at a time in the following exact steps. Lane i of a word holds
sample i. The value x(-1) is the last sample of the previous valid word, and
y_last is the CTLE value of that sample. Both are 0 after a core reset and
hold through invalid words.

FIR. For every lane,

    u(i) = (b0 x(i) + b1 x(i-1)) >>> 4

Powers. For the coefficient a of a set, P(1) = 4a and, for d = 2 to 16,

    P(d) = (P(d-1) P(1) + 512) >> 10

Prefix. Starting from v = u, four levels L = 0 to 3 follow. At level L the
lanes form groups of 2^(L+1). In each group, p is the last lane of the lower
half, and every lane i of the upper half takes

    v(i) = sat_16(v(i) + ((P(i-p) v(p)) >>> 10))

with all right-hand values taken from before the level. The levels use P(1)
to P(8) and 32 multiply-adds in all.

State. For every lane,

    y(i) = sat_16(v(i) + ((P(i+1) y_last) >>> 10))

and y_last then takes y(15). The loop is one multiply by P(16) and one add,
and it closes in one cycle.

Outputs. The CTLE sample is sat_9((y(i) + 4) >>> 3), and the slicer value is
z(i) = sat_11((y(i) + 2) >>> 2).

3.3 DFE
-------

Decisions d are bits, and s = 2d - 1 is their symbol. The history of UI n is
the N-bit value h(n) whose bit k-1 is d(n-k). The threshold for a history h
is

    T(h) = sum over k = 1 to N of (2 h[k-1] - 1) c(k)

and the decision is d(n) = 1 if z(n) >= T(h(n)), else 0. Every lane compares
its z with all 2^N thresholds, so 16 times 2^N comparators work in parallel.
For each of the 2^N histories that can enter a word, the chain of 16
decisions is computed from the comparator results. The history register,
which holds the last N decisions of the previous valid word, then selects
its own chain. The history is 0 after a core reset and holds through invalid
words.

The equalized value is E(n) = z(n) - T(h(n)), with the real history of each
lane, and the equalized sample is sat_8((E(n) + 2) >>> 2). It is reported at
twice the step of the CTLE sample, so a main cursor of up to 254 CTLE steps
is shown without clipping.

3.4 Blocks
----------

A block is 128 consecutive valid words read from the input FIFO. Blocks are
numbered from 0 after a core reset. In the cycle after the read of a block's
last word, no read is issued, and that slot carries the block's state word
through the pipeline. A block's coefficients (b0, b1, the powers of a, the
thresholds and the data level) are constant over the block. Each word carries
its block's parity, and each stage that uses a coefficient selects it from
two banks by that parity.

3.5 Pipeline and latency
------------------------

Every stage advances on every core cycle. An invalid word (a cycle with no
read) passes as a bubble, and the CTLE and DFE loop registers hold through
it. The stages are listed below by cycle, counted from the cycle in which
the read is issued to the input macros.

.. table:: Pipeline

   =======  ==============================================================
   Cycle    Work
   =======  ==============================================================
   0        read issued; valid, state-slot, parity and block-end flags start
   1        input macros read; b0 and b1 selected by parity
   2        FIR, powers for the first prefix level selected
   3 to 6   Sklansky levels 0 to 3, one multiply-add with saturation each
   7        CTLE state loop; 15 projection products
   8        CTLE value y, CTLE sample and slicer value z
   9        2^N comparators per lane against the bank of the word's parity
   10       decision chains per group of four lanes, for every entering history
   11       word candidates for every entering history
   12       history loop, one copy per group of four lanes
   13       E = z - T(h), summed from the taps of the word's block
   14       equalized sample, LMS error sign
   15       LMS agreement counts
   16       output word selected (data or state word), LMS block totals
   17       write issued to the output macros (pack register)
   =======  ==============================================================

The latency from read to write is exactly 17 cycles. The state word fields
79 to 64 and 95 to 80 show it for every block.

4 Adaptation
============

4.1 Error
---------

For every UI the error is err(n) = E(n) - s(n) L, and g(n) = +1 if
err(n) >= 0, else -1.

4.2 Correlations
----------------

Over the 2,048 UI of a block, the LMS unit accumulates

    C(k) = sum of g(n) s(n-k), k = 1 to N
    C(L) = sum of g(n) s(n)

where s(n-k) may come from the previous block.

4.3 Update
----------

Let c(b) and L(b) be the taps and level in force for block b. When the
correlations of block b are complete, the unit computes the set for block
b+2 from that of block b+1:

    c(k, b+2) = sat_9(c(k, b+1) + mu_t sign(C(k)))
    L(b+2) = min(max(L(b+1) + mu_L sign(C(L)), 0), 1023)

where sign(0) is 0, mu_t and mu_L are the steps in ``CONTROL``, and a step is
0 while its adaptation bit is 0. A pending register override replaces the
computed value of its tap or level. The new thresholds are written into the
bank of block b's parity, which block b has left by then, and are in force
from block b+2.

The update after block b is computed in cycle r+17, where r is the cycle of
the read of block b's last word. It takes ``CONTROL`` from that cycle and
every override whose write reached the core up to cycle r+16. A later
override waits for the next update. The register reads show the new values
from cycle r+18.

Blocks 0 and 1 use the newest register values, overrides included, in the
cycle of the read of block 0's first word (taps 0 and level 128 after reset).
That read also clears every pending override, so the update after block 0
starts from those values.

4.4 CTLE coefficient sets
-------------------------

The set a, b0 and b1 in force for block b+1 is chosen in the state slot of
block b, the cycle after the read of block b's last word. The set for block
0 is chosen in the cycle of the read of its first word. A written set is taken at the first
state slot after its powers are ready, 16 cycles after the write reaches the
core (interface, section 4.1). The state
word of block b carries the set in force for block b+1.

5 Memories
==========

All eight macros are the platform's two-clock register files. Read data
appear 218 ps after the read clock, and every input has 50 ps of setup and
hold. The platform's Liberty has one typical view, so a 10% derate applies and
figures that rest on it are estimates. Write masks are tied high.

.. table:: Macros

   ==========================  =====  ============  ===============  ==========
   Use                         Count  Size (um)     Write clock      Read clock
   ==========================  =====  ============  ===============  ==========
   input FIFO, 64 x 192        3      8.36 x 28.0   dig_clk (BIST:   clk
                                                    clk)
   output FIFO, 128 x 320      5      8.36 x 33.6   clk              clk
   ==========================  =====  ============  ===============  ==========

6 Clocks, resets and modes
==========================

.. table:: Clocks

   ==========  ==========  ============================  ==============
   Clock       Period      Uncertainty setup / hold      Reset
   ==========  ==========  ============================  ==============
   clk         1.000 ns    30 / 8 ps                     rst_n
   dig_clk     1.0667 ns   30 / 8 ps                     dig_rst_n
   reg_clk     10.0 ns     300 / 300 ps                  reg_rst_n
   tap_tck     10.0 ns     300 / 300 ps                  tap_trst_n
   ==========  ==========  ============================  ==============

Each reset is synchronized in its own domain for both assertion and release.
Two flops with asynchronous clear give the release, and two further flops
without reset give a level that changes only on the domain's clock. Every
control register, counter, pointer, loop register and coefficient bank, but
for the handover registers listed below, takes its reset synchronously from
that level, so an assertion near a clock edge
cannot move part of a register, such as a FIFO pointer. Feed-forward
datapath registers and the gated threshold banks have no reset. Their
contents are used only under a valid flag that is reset, and the banks are
loaded at the read of block 0's first word, before any word reaches the
comparators. Port
outputs that qualify a transfer (``mem_valid``, ``reg_ack``) are also gated
by the asynchronously asserted stage, so that they fall at once.

The input FIFO's pointers are cleared only by the core reset, which reaches
the write side through a synchronizer of its own in the ``dig_clk`` domain.
The capture register's valid bit is cleared by the core reset as well as by
the digitizer reset, so a word taken at the last edge of a core reset is
never written.

Some handovers between domains run through a core reset, because the other
domain still relies on them. These registers take no reset:

* The clock switch's functional side. The core reset clears the switch's
  select and its BIST side, so the functional side turns on within two
  ``dig_clk`` edges and the input macros' write clock runs when the write
  pointer is released.
* The register port's request synchronizer and the read data in both
  domains. The port sees the core reset at once, through a synchronizer of
  its own in ``reg_clk`` whose asynchronous stage it reads. It lowers a
  request that is not yet acknowledged and raises it again once the core is
  up. The core reset sets the core's completion flag, so the core starts no
  access until it has seen the request low, and a request left up across a
  short reset is never carried out twice.
* The BIST start's synchronizer and edge detector, so that a start that
  arrives during a core reset is spent there and ignored.

While ``test_mode`` is 1, in every test mode, the reset synchronizers pass
their ports through, so a reset acts at every rising edge of its clock while
its port is low. In ``shift`` mode all four clocks run at 10 ns,
``test_mode`` and ``scan_en`` are 1, and the clock switch selects its
functional source.

7 Floorplan
===========

The outline was sized from the synthesized netlist after the flop swap, at
52% utilization (standard cells and macros over the core) and an aspect
ratio of 1.4, long side east-west, at the first placement (run 2). It is
frozen since RTL freeze, and the flow takes the die as given (``PNR_DIE``).
The table gives the frozen outline with the cell area of the frozen RTL.
Data flow west to east, and the floorplan follows it.

.. table:: Outline

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   cell area after the flop swap    9,239 um2
   macro area                       2,107 um2 (three 64x64, five 128x64)
   core                             176.094 x 124.740 um, 2.16 um inside the die
   die                              180.414 x 129.060 um (ratio 1.398)
   utilization                      51.7%
   ===============================  ==========================================

A 20 x 20 um keep-out at the southwest corner of the die holds the channel's
process monitor and thermal sensor. It has a hard placement blockage and
routing blockages on M1 to M7, the rows under it start east of it, and no
supply shape on M1 to M7 crosses it. The digitizer capture registers use a
20 um strip along the west edge above it. The three input macros stand in
one column east of that strip, turned to MY so that their pins face east
toward the read side. The five output macros stand in two columns near the
east edge, three in the western one and two in the eastern one, with their
pins facing west toward the packing logic. A 15 um channel separates the
columns and a 15 um link strip lies east of them, because rows narrower than
14 um beside a macro get no taps. Macros block M1 to M4, so wires pass over
them on M5 to M7.

The output FIFO keeps the last-word flag of each of its 128 entries in
flops, written and read with the macros' addresses. The flags, their write
decode, their read mux and the two address registers form a cluster of about
660 cells with few nets to the rest of the design. Without a constraint the
placer put the cluster in free space at the northwest corner, 110 um from
the output macros (releases 1.0 and 1.1). A placement fence of about
14 x 14 um, sized for 55% utilization, holds it beside the middle macro of
the western output column since release 1.2.

Pins lie on their interface's edge in bus order: the digitizer on the west
edge and the memory link on the east edge, both on M4 and M6, and the
register port, TAP, scan, clocks and resets on the north edge on M5 and M7.

The two pictures below show where the cells of each unit of section 2 are
placed. They are drawn by ``make doc/placement_units.png`` from the final
layout, or from the DEF that ``UNIT_IMAGE_DEF`` names, and each names its
DEF in its title. Cells of the equalizer outside its four modules, which
delay the markers and the CTLE samples to the pack stage and hold the pack
register, form a group of their own.

.. image:: placement_units.png
   :width: 900
   :alt: placed standard cells coloured by unit, with the macros, the keep-out and the edges of the digitizer and the memory link

Every placed standard cell is drawn in its unit's colour, and repair and
hold cells placed inside a unit's hierarchy take that unit's colour too,
while clock trees, resets, the clock switch, top-level repair and hold
cells, fill and taps are grey.

.. image:: placement_hold_cells.png
   :width: 900
   :alt: hold cells in red over the other standard cells in faint grey, with the macros and the keep-out

Only the hold cells are drawn in colour, over the other standard cells in
faint grey, to show where hold repair has placed them.

8 Power grid and IR drop
========================

Signals use M2 to M7, and M8 and M9 carry power only. The grid has cell
rails on M1 and M2, straps on M5, M6 and M7, and power-only meshes on M8
(horizontal) and M9 (vertical). Macros join the grid through M5 straps over
their M4 supply pins.

.. table:: Grid

   =====  ===========  ==========  ===============================
   Layer  Width (um)   Pitch (um)  Via to the layer above
   =====  ===========  ==========  ===============================
   M1/M2  0.018        rows        stacked to M5
   M5     0.120        5.4         V5 arrays
   M6     0.288        5.4         cut pitch 0.078
   M7     0.544        10.8        cut pitch 0.078
   M8     1.600        5.4         cut pitch 0.114
   M9     1.600        5.4         bumps
   =====  ===========  ==========  ===============================

The bumps of the chip's staggered 50 um array are the only feed points.
VDD sites lie at (25 + 50i, 25 + 50j) um and VSS sites at (50 + 50i, 50 +
50j) um from the die's lower-left corner, and a site is used when its 16 um
pad lies inside the die and clear of the keep-out. Each bump feeds the grid
where the M9 straps cross under its pad.

For the outline of section 7 the VDD rail has five sites, (25, 75), (75,
25), (75, 75), (125, 25) and (125, 75), and the VSS rail six, (50, 50), (50,
100), (100, 50), (100, 100), (150, 50) and (150, 100). The VDD site at (25,
25) lies over the keep-out. The VDD row at y = 125 and the column at x = 175
are lost, because a die needs 133 um of height and 183 um of width to hold
their pads. VDD is therefore weakest along the north edge and at the east
end, where the output macros and the link strip sit. An outline of 186.3 x
133.1 um (48.9% utilization) would bring eleven VDD sites. The first whole
sign-off runs measured 1.84% on VDD and 1.61% on VSS with the smaller
outline (run 5), within the limit below, so the smaller outline was frozen
with these bump sites.

Each register file counts 2.5 mW when it is accessed every cycle. The
platform's Liberty views carry placeholder pin energies of their own, about
5.4 mW a macro at 1 GHz, so sign-off reads copies of those views without
them (``make views``), and the 2.5 mW comes from the sign-off configuration
alone.

A drop ECO on the routed database (``flow/ir_eco.tcl``) clears the hot
spots, with its own sign-off configuration. Most of the drop is the spread
of current through the M8 and M9 meshes away from the bumps, so both rails
drop most east of the last VDD bump column, at the west end beside the
input macros and the keep-out, and along the north and south edges. Where a
row ends beside a macro, the keep-out or the core's edge, its cell rails are
fed from one side only, and a clock buffer placed between the row's first
strap and its end adds a local drop on top.

The ECO takes three steps, with every other cell locked. It moves each
clock buffer on such a row end onto the row's first strap pair and routes
its nets again. It then lays straps of the grid's own widths halfway
between the existing pairs, M7 (0.544 um) in the east and west ends and M6
(0.288 um) in the north and south bands and both ends. A strap is laid only
where its track is free of signal wires, with 0.08 um of clearance against
the width table's 0.072 um spacing, so no signal is routed again for it.
Each strap piece gets the grid's own via arrays wherever it crosses a strap
of its net on the layer above or below.

.. table:: Drop ECO additions (run 14)

   ===========================  =========================================
   Addition                     Amount
   ===========================  =========================================
   clock buffers moved          83 of the 91 found on one-sided row ends
   M7 straps                    1,141 um, 56% of the planned track length
   M6 straps                    2,134 um, 36% of the planned track length
   M6 to M7 via arrays          519 (4 x 7 cuts)
   M7 to M8 via arrays          206 (21 x 7 cuts)
   M5 to M6 via arrays          419 (1 x 2 cuts)
   ===========================  =========================================

The M8 and M9 meshes are kept as they are. Their straps are 1.6 um wide
with 1.1 um gaps, and the technology LEF asks 1.0 um of spacing between
straps over 1.0 um wide (the spacing table of M8 and M9), so a strap can
grow by 0.1 um at most. An estimate with the analysis engine of the drop
check, on the routed layout of run 9 before this ECO, showed that widening
every M9 strap by 0.1 um lowers the worst drop by about 1.3% of its value.
Via stacks from the rails to a new M5 piece at every one-sided row end (a
second estimate, with routing ignored) left each rail's worst drop
unchanged, since after the other additions the worst points are the
register files and the mesh rather than row ends. Neither was added.

The register files count the specification's 2.5 mW each, with no model of
their own current, so the figures below are estimates.

.. table:: Drop per rail before and after the ECO (run 14)

   ====  =============  ============  =====================================
   Rail  Routed layout  After ECO     After ECO, 1.25 x the workload power
   ====  =============  ============  =====================================
   VDD   1.83%          1.42%         1.77% (limit 3%)
   VSS   1.50%          1.34%         1.68% (limit 3%)
   ====  =============  ============  =====================================

The routed layout's worst VDD point is a clock tree buffer (165.9, 84.5 um)
east of the northeast output macro, which the ECO moves. Release 1.0's
routed layout read 1.78% and 1.64%, and its final layout 1.48% and 1.39%
(runs 9 and 10).

The specification's limit is 3% per rail at 1.25 times the power-virus
power. Static drop scales with current, so the sign-off limit is 2.4% (16.8
mV of 0.70 V at the typical corner) at the workload's own power. The
block's sign-off takes the whole limit, with the bumps as ideal sources.
The drop between the chip's bumps and the block's M9 comes on top of it, so
the chip's share is what the block leaves (`dfe_engine integration notes`,
section 3).

9 Clock trees
=============

The core tree is built from the north ``clk`` pin and includes the 13 macro
clock pins, balanced with the registers. In memory BIST the three input
macros' write pins join the core domain through the clock switch, so the
switch is fed from an early point of the tree. The skew target is 80 ps over
all core-domain sinks, those three pins included, at every corner. Clock
wires are estimated on M5, and the trunk is routed at double width and
spacing. Clock gates (``clock_gate``, cell ICGx1 with its test enable on
``scan_en``) gate the LMS threshold banks, which load once per block. The
``dig_clk`` tree serves the west strip and, through the switch, the input
macros' write pins. The ``reg_clk`` and ``tap_tck`` trees stay in the north
band.

10 Test
=======

Full scan uses ASAP7's scan flops, which have only a QN output and no
asynchronous reset, so chains invert and every flop takes its reset
synchronously. Flops are swapped after the floorplan and stitched by
location after a first global placement. Each clock domain gets
ceil(flops / 270) chains, balanced in length, and no chain ends on a
synchronizer's first stage. Only the reset synchronizers' flops stay out of
the chains. Scan outputs are gated by ``test_mode``, and ``scan_en`` has its
own buffer tree. Once the clock trees stand, each domain's flops are
stitched again in the same number of chains of the same lengths, ordered by
leaf clock net and by place within each leaf, so that 97% of the links join
two flops on one leaf net and need no hold cell for the skew between
leaves.

.. table:: Scan chains at the first placement

   ==========  ==========  ======  ===============
   Domain      Flops       Chains  Flops per chain
   ==========  ==========  ======  ===============
   clk         10,820      41      263 to 264
   dig_clk     258         1       258
   reg_clk     69          1       69
   tap_tck     66          1       66
   ==========  ==========  ======  ===============

The memory BIST runs March C- on all eight macros in parallel through the
TAP (interface, section 5). Its read data from the output macros land in the
ring entry next to the link's port register. Once the BIST holds the
datapath, that register hands over the word that it holds and loads no
other, so no BIST word reaches the link.

11 Timing budgets
=================

A register-to-register path in the core domain has about 920 ps, because
the 1,000 ps period loses 30 ps to uncertainty and 5% to on-chip variation.
The macros' read data appear 218 ps after the clock, 240 ps with the 10%
typical-view derate, and go straight into a register. Every macro input
needs about 55 ps of hold at every corner. The port budgets follow from the
interface delays.

.. table:: Port budgets

   ==============================  ==========  =========================================
   Path                            Budget      Derivation
   ==============================  ==========  =========================================
   digitizer input to capture      617 ps      1,066.7 ps period minus 450 ps input delay
   link register to ``mem_*``      450 ps      1,000 ps period minus 550 ps output delay
   ``mem_ready`` to port register  450 ps      1,000 ps period minus 550 ps input delay
   register port and TAP           6,000 ps    10 ns period minus 4.0 ns each way
   ==============================  ==========  =========================================

Placed timing at SS in ``func``, with scan flops, clock gates, 5% on-chip
variation and the uncertainty, must be within 50 ps of the period before
routing starts. The first placement met the period with 32 ps to spare
(run 2). SLVT cells are at most 35% of cells, so synthesis maps to RVT and
LVT and SLVT is left to repair.

The chip places four copies and times them flat, which reads hold inside a
block 4 to 6 ps worse than the block alone. The block therefore keeps at
least 10 ps of hold slack at FF in both modes. Each stage's hold margin is
what the later stages were measured to take from it.

.. table:: Hold margin by stage

   ===========================  ========  =============================================
   Stage                        Margin    Derivation
   ===========================  ========  =============================================
   clock tree                   none      placement estimates still read -7 ps on
                                          global routes after a 15 ps repair (run 9)
   global routes                18 ps     10 ps for the chip, 5.2 ps lost in detailed
                                          routing and 1.4 ps in sign-off's extraction
                                          (run 9), rounded up
   extracted wires, routed      11.5 ps   10 ps for the chip and 1.4 ps for sign-off's
                                          extraction
   ===========================  ========  =============================================

Detailed routing takes more than 5.2 ps from long chains of hold cells,
whose wires global routing overestimates: 17 ps from a chain of five
HB4xp67 (run 13). The round of repair on the router's own extraction, which
routes what it changes, brings those ends back. Hold repair uses the hold
buffers HB1xp67 to HB4xp67, so that a register-file input, which needs
about 55 ps, takes one cell rather than two to five plain buffers.

Functional mode holds ``scan_en`` low, but the scan flop's SI hold arc has
no condition on SE, so the 300 ps functional hold uncertainty of
``reg_clk`` and ``tap_tck`` would fall on every link of their chains. Their
135 SI pins have no hold check in functional mode, and shift mode times the
links with its own 8 ps. The equivalence proof of the placed netlist with
``scan_en`` held at 0 against the RTL, which has no chains, shows that no SI
pin reaches a flop's state in functional mode.

Paths between clock domains are not timed against clock edges, because the
clocks have no phase relation. Each crossing names its source registers and
the synchronizer or registers that take it, and is bounded by
``set_max_delay -ignore_clock_latency`` at the shorter of the two clock
periods. A Gray-coded bus is also held to its source period, so that no two
of its bits are in flight at once. An asynchronous reset port is bounded by
the period of the domain that releases it, or by the shorter period where
two domains release it. Hold is not checked across unrelated clocks, so
every bound is paired with a hold false path of the same scope. In
``shift`` mode all four clocks run at 10 ns, and the crossings are bounded
for each pair of clocks at that period.

The tables below list every exception of both modes in the order of the
constraint files, with its bound, the endpoints that it covers on the final
layout and the reason given in the constraints. They are generated by
``make exception-table``.

.. include:: exception_table.rst

12 Verification
===============

The self-checking testbench runs the design at its ports, with a
bit-exact model of sections 3 and 4. Each run is selected by ``+test=NAME``.
Every run prints ``FIGURE latency_cycles`` from the state words and fails if
the latency differs from 17 or varies.

.. table:: Testbench runs

   ================  ==============================================================
   Run               Content
   ================  ==============================================================
   workload          the power virus: 20,000 cycles, full-swing random samples on
                     every digitizer cycle, adaptation on, ``mem_ready`` high
   throughput        ``dig_clk`` at the core period for 40 blocks, no drops, prints
                     ``FIGURE ui_per_cycle``
   adaptation        ISI channel with a large main cursor, taps converging, every
                     word and update compared with the model, a large tap step
   coefficients      CTLE and tap writes at random points, near block ends too,
                     every block replayed from its state word
   backpressure      single-cycle and random ``mem_ready`` drops, stalls across
                     block ends and over three blocks
   reset_core        core reset alone in mid-traffic, access right after it;
                     six restarts in continuous traffic, ``rst_n`` rising at six
                     phases of ``dig_clk``, block 0 starting with the word of the
                     fifth ``dig_clk`` edge; a core reset swept across reads of
                     ``CONTROL`` and ``ID``, each followed by a write and its
                     read-back; a core reset while ``reg_req`` is held after a
                     write's acknowledge
   reset_dig         digitizer reset alone, at many phases near ``dig_clk`` edges
   reset_reg         register-port reset alone, access right after it
   reset_tap         test reset alone, access right after it
   reset_test_mode   every reset alone with ``test_mode`` at 1, outputs falling at
                     once and the domain working from the first edge after release
   mbist             a start with ``mem_ready`` low and words in the output FIFO,
                     after which only words that the datapath wrote leave, in
                     order; March C- on all eight macros through the TAP, done
                     no sooner than 1,280 cycles
   saturation        both ``DROPS`` counts and the state word's input drop field
                     driven past 0xFFFF in 66,290 core cycles, ``dig_clk`` at twice
                     the core's rate and ``mem_ready`` high one cycle in 129
   ================  ==============================================================

The clock periods and the revision that a run expects are set as follows.

.. table:: Testbench arguments

   ======================  ==========  ==============================================
   Argument                Default     Use
   ======================  ==========  ==============================================
   ``+period_ns=T``        1.0         core clock period in ns
   ``+dig_period_ns=T``    1.0667      digitizer clock period in ns, except in the
                                       throughput run (the core period) and the
                                       saturation run (half the core period)
   ``EXPECTED_REVISION``   none        define from the design file's bench entry,
                                       the ID revision and IDCODE version of the
                                       netlist under test
   ``+revision=N``         the define  revision of an earlier release's netlist
   ``+seed=N``             1           random seed
   ======================  ==========  ==============================================

Every run checks ``ID`` and the IDCODE at start-up against the expected
revision and fails without one. The design file's define reaches the sign-off
command's runs and every run that make starts on a netlist (the memory BIST,
the power-virus stimulus and the planted faults), so no run carries the
revision in its name.

13 Spare cells
==============

A fix after first silicon is made on the metal masks only. The layout
therefore holds groups of spare cells, from which a metal-only ECO builds
small logic changes without new base layers. The groups are placed after
the first detailed placement by ``flow/spares.tcl``. The name of every
spare cell and of every net between spares begins with ``spare_``, followed
by the group, the kind and an index, such as ``spare_g03_and4_2``,
``spare_g03_flop_0``, ``spare_g03_hold_1``, ``spare_g03_tielo_0`` and the
net ``spare_g03_tie_0``.

13.1 Reach
----------

A spare is of use only if the path that it joins still meets 1.000 GHz at
SS. The fix runs a wire from the logic to the spare and a wire back, so a
spare at a distance d adds its own delay and 2d of wire driven by x1
cells. ``make spare-reach`` measures this on the placed layout in a session
that saves nothing. A scan flop drives a spare NAND2x1 placed d away, the
NAND2 drives an INVx1 beside it, and the inverter drives a scan flop beside
the first one. The cost is the setup slack that the pair loses at SS
against a direct link between the two flops, with the flow's wire
estimates. Distances are measured along x plus y, as wires run.

.. table:: Cost of a spare NAND2 and inverter at SS

   ========  ========  ====================
   Distance  Cost      Slew at the load
   ========  ========  ====================
   0 um      31 ps     13 ps
   10 um     68 ps     38 ps
   20 um     110 ps    64 ps
   25 um     131 ps    77 ps
   30 um     148 ps    90 ps
   40 um     180 ps    117 ps
   50 um     213 ps    145 ps
   ========  ========  ====================

Each micrometre of distance costs about 3.7 ps. The slack that a fix may
spend was timed at SS on release 1.1's routed layout, with the router's
extraction. The slowest paths, in the CTLE's datapath, have 23 ps there
(27.1 ps in sign-off), which is less than the pair costs beside its logic,
so a fix on them cannot use a spare at any distance. The counters, FIFO
pointers and enables of sections 3 to 6 have far more, as the table below
shows for their slowest register.

.. table:: Setup slack at SS of the registers that fixes are likely to touch

   ===========================  ==========  ==============
   Registers                    Count       Worst slack
   ===========================  ==========  ==============
   input drop count             80          144 ps
   output write address         7           182 ps
   output read address          7           184 ps
   memory BIST                  302         180 ps
   core cycle count             16          191 ps
   output FIFO count            8           221 ps
   block word count             7           365 ps
   input FIFO pointers          28          408 ps
   register file                85          136 ps
   ===========================  ==========  ==============

The reach is 25 um. At that distance the pair costs 131 ps, which leaves
14 ps on the slowest counter, the input drop count, 6 ps on the register
file's read data, and at least 49 ps on the FIFO pointers, the cycle count
and the BIST. At 30 um the drop count would miss the period by 4 ps. Every
placed standard cell lies within the reach of a group, measured to the
group's centre.

13.2 Groups and pitch
---------------------

The group targets lie on a staggered grid over the core. Its rows are a
apart, its points 2b apart along each row, and every other row is shifted
by b. No point of the core then lies farther than (a + b) / 2 from a grid
point. The script takes the grid of fewest points whose (a + b) / 2 is at
most 22 um, the reach less 3 um for the spread of a group about its target.
In a trial on release 1.1's placed layout, a group's centre lay up to
2.5 um from its target. For the core of
section 7 this gives seven rows 20.8 um apart, with five and four points
44.0 um apart in alternate rows, so (a + b) / 2 is 21.4 um.

Each grid point moves to the nearest free site, so that a point on a
macro, its halo or the keep-out moves to the rows beside it. Where the
moves leave standard cells farther than 22 um from every target, the
farthest such cell gets a target of its own at the free site nearest to
it, until every cell is within 22 um. This added nine groups beside the
macros and the keep-out, 41 in all.

The cells of a group take the free sites nearest to its target, largest
cell first. Free sites are found from the rows, their sites and the boxes
of the placed cells, and no gap of a single site is left. Rows stop at the
keep-out and at the macros' halos, so no spare lies in either. The spares
are placed FIRM, so the legalization of later stages does not move them.
The script stops with an error if a spare lies outside the rows, or if a
placed standard cell lies farther than the reach from the centre of its
nearest group. ``make check-spares-fault`` runs the script on the placed
layout with a 70 um blockage over the middle of the core, and the script
stops on the cells under it.

The groups cover each region of the final layout with spares as the table
shows. It gives the number of groups that are nearest to some standard
cell of the region, and the distance of the region's farthest standard
cell from its nearest group.

.. table:: Groups by region

   ============================  ======  =====================  ==============
   Region                        Groups  Clocks of spare flops  Farthest cell
   ============================  ======  =====================  ==============
   digitizer capture registers   6       dig_clk and clk        18.1 um
   CTLE                          29      clk                    21.7 um
   DFE history loop              2       clk                    20.4 um
   DFE                           16      clk                    21.6 um
   LMS                           11      clk                    21.6 um
   engine control                18      clk                    21.7 um
   output buffer                 24      clk                    21.8 um
   memory BIST                   27      clk                    21.4 um
   register port                 5       reg_clk and clk        21.3 um
   register file                 5       clk                    21.1 um
   TAP                           4       tap_tck and clk        20.2 um
   ============================  ======  =====================  ==============

The farthest placed standard cell lay 22.1 um from a group when the groups
were placed, and 22.0 um in the final layout, with the clock trees and the
cells of later repair.

13.3 Mix
--------

Each group is sized for one of the small fixes that the counters,
comparators, muxes and enables of sections 3 to 6 are likely to need. A
16-bit counter that stops at its terminal count needs one 4-input gate on
each nibble of its QN outputs, a fifth to join them, two or three 2-input
gates for the enable and an inverter. Every 4-input NAND and NOR of the
platform is on the layout's dont-use list, so the groups hold AND4x1 and
OR4x1, five of each, which give the terminal count in either polarity of
the scan flops' QN. A 2:1 mux is an AOI22 and an inverter, so four AOI22
and six inverters give a 4-bit mux with its select. Two XOR2 and two XNOR2
give a small compare, joined by a 4-input gate. Every cell is the platform's
RVT cell of the smallest drive that the dont-use list allows.

.. table:: Cells of one group

   ======  =========  =====  ===========  ==============================================
   Kind    Cell       Count  Area (um2)   Use
   ======  =========  =====  ===========  ==============================================
   flop    SDFHx1     1      0.365        a state bit or pipeline stage
   and4    AND4x1     5      0.510        terminal counts and wide enables
   or4     OR4x1      5      0.510        terminal counts and wide enables
   nand2   NAND2x1    3      0.262        enables, joining terms
   nor2    NOR2x1     3      0.262        enables, joining terms
   nand3   NAND3x1    1      0.160        enables
   nor3    NOR3x1     1      0.160        enables
   aoi22   AOI22x1    4      0.583        2:1 muxes
   oai22   OAI22x1    1      0.146        muxes of the other polarity
   aoi21   AOI21x1    2      0.233        enables with a set or clear term
   oai21   OAI21x1    2      0.233        enables with a set or clear term
   xor2    XOR2x1     2      0.350        compares
   xnor2   XNOR2x1    2      0.350        compares
   inv     INVx1      6      0.262        mux outputs and selects, polarity
   buf     BUFx2      1      0.073        a longer wire or a larger load
   hold    HB1xp67    2      0.117        hold on a new short path
   tielo   TIELOx1    10     0.437        ties every input
   ======  =========  =====  ===========  ==============================================

A group holds 51 cells of 5.02 um2.

13.4 Ties, clocks and scan
--------------------------

Every input of a spare is tied low, to the nearest tie cell of its group
that has room, with at most 12 pins on a tie net. Outputs are left open.
The spare gates, the hold buffers, the tie cells and the tie nets are
dont_touch from placement on, so that repair, the tree builder and hold
repair leave them as they are.

Each group's scan flop has D, SI and SE tied low. Its clock pin hangs on
its domain's clock port net before the clock trees are built, so the tree
builder makes it a sink on a leaf of that domain's tree, and a fix can use
it with no clock rerouting. Most groups' flops are on ``clk``. For each
other clock port, the group that is nearest to the most of its registers
takes that clock. This gives ``dig_clk`` to a group in the digitizer capture
strip, ``reg_clk`` to a group at the register port and ``tap_tck`` to a
group at the TAP, all three along the west and north edges. The tree
builder stops at a dont_touch flop, so the spare flops stay free until the
clock tree stage has built and repaired its trees, and are made dont_touch
at the end of that stage. The stage also checks that the clock of every
spare flop leads through tree buffers to its port. In the first layout
with spares, 38 flops hang on leaves of the ``clk`` tree and one each on
leaves of the ``dig_clk``, ``reg_clk`` and ``tap_tck`` trees.

Spare flops stay out of the scan chains. The flow's scan procedures leave
out every instance whose name begins with ``spare_``, at the first
stitching after global placement and at the stitching by leaf behind the
clock trees. The project's scan checks (the netlist trace, the shift
simulation and the floorplan check) leave spares out by the same prefix,
report them on a line of their own, and fail if a spare is on a chain or a
functional flop is off one. ``make check-scan-spare-fault`` and ``make
check-floorplan-spare-fault`` splice the first spare flop into a chain, and
each check must fail on that spare alone.

13.5 Cost
---------

The spares add the cells and area below to the layout, against release
1.1's routed layout of 64,500 standard cells and 9,737.7 um2 of cell area.

.. table:: Cells and area of the spares

   ==================  =======  ============  =============
   Item                Cells    Area (um2)    Share
   ==================  =======  ============  =============
   spare gates         1,558    168.0         1.7% of area
   hold buffers        82       4.8           0.05% of area
   scan flops          41       14.9          0.15% of area
   tie cells           410      17.9          0.18% of area
   all spares          2,091    205.6         2.1% of area,
                                              3.2% of cells
   ==================  =======  ============  =============

The first layout with spares was built from release 1.1's global placement,
which the spares do not change, through placement, clock trees, routing
and the drop ECO. The table compares it with release 1.1. The flow's
figures come from the stage reports, and the sign-off figures from a run
of the slack and electrical checks alone on the routed layout, which both
passed.

.. table:: Layout with spares against release 1.1

   ==================================  ==============  ==============
   Figure                              Release 1.1     With spares
   ==================================  ==============  ==============
   placed setup slack, flow            +29.0 ps        +29.1 ps
   setup slack after the trees, flow   +22.3 ps        +23.9 ps
   routed setup slack, flow            +23.0 ps        +10.9 ps
   routed hold slack, flow             +15.9 ps        +13.1 ps
   routed setup slack, sign-off        +27.1 ps        +19.4 ps
   routed hold slack, sign-off         +15.3 ps        +13.0 ps
   standard cells, routed layout       64,500          65,694
   hold cells, routed layout           3,093           2,480
   cell area, routed layout            9,737.7 um2     9,862.3 um2
   ==================================  ==============  ==============

The routed setup slack fell by 8 ps in sign-off. The flow's worst routed
path is a CTLE prefix path, with no spare on it, whose capture clock
arrives 38 ps before its launch clock. Besides the spares, the layout
added 897 fewer cells than release 1.1, most of them hold cells, so the
layout grew by 1,194 cells. Release 1.2's own layout, built from its RTL
with the revision fields, holds 64,453 standard cells besides the 2,091
spares, with 3,117 hold cells, 9,935.2 um2 of cell area, and +28.8 ps of
setup and +16.2 ps of hold at sign-off (run 19). The spares leak 2 uW of its
1.538 mW at SS.

14 Revisions and metal-only fixes
=================================

``ID`` bits 7:0 and the IDCODE's version name the revision of the layout.
Each bit comes from a pair of tie cells behind the wrapper
``revision_field``, so that a fix can step the revision on the metal layers
alone (section 13.4).

.. table:: Revisions

   ========  ========  ================  ===========================================
   Release   Revision  Made on           Change
   ========  ========  ================  ===========================================
   1.2       1         base layers       spare cells and revision fields
   1.2.1     2         M1 to M5, V1-V4   both ``DROPS`` counts stop at 0xFFFF
   1.3       3         base layers       the change of 1.2.1 in the RTL
   1.4       4         base layers       core reset and BIST repairs at the ports
   ========  ========  ================  ===========================================

14.1 The change of release 1.2.1
--------------------------------

Both counts of ``DROPS`` stop at 0xFFFF instead of wrapping, and the state
word's input drop field stops with the input count (`dfe_engine interface
and register map`, sections 3.2 and 4). Each count's enable is gated by an
all-ones compare, the input count in its own ``dig_clk`` domain, so that its
Gray code still moves one bit at a time into the core domain. Release 1.2.1
made the change on release 1.2's final layout with 16 spare gates and four
revision bits moved, 68 nets rerouted on M1 to M5 (picture below). Release
1.3 carries it in the RTL, with revision 3, and its layout is built from a
new synthesis with the spares, fence, floorplan, grid and flow settings of
release 1.2.

.. image:: metal_eco_spares.png
   :width: 900
   :alt: the spares used by release 1.2.1 in red and the moved revision tie cells in green, over the free spares in blue and the other cells in grey

The picture was drawn by ``make doc/metal_eco_spares.png`` from release
1.2.1's layout, at that release's commit.

14.2 Metal-only fixes
---------------------

A fix on a released layout keeps the frozen RTL, testbench and scripts as
they are, so that make rebuilds the release. Its RTL and test changes are
patches in ``eco/``, which ``make eco-source`` applies at zero fuzz to a
copy in ``build/eco/src``, with the design file's ``EXPECTED_REVISION``
stepped in the bench patch. Its gates on spares and its revision bits are
listed in ``eco/metal_patch.tcl``, by the cell and net names of the
release's synthesis. ``flow/metal_eco.tcl`` connects each gate to a free
spare of its kind, moves the revision bits to the other tie cell of their
pair, and routes the changed nets alone on M1 to M5 while every other net is
held. ``make check-metal-eco`` compares the start and fix DEFs cell by cell
and net by net, and ``make eco-equivalence-layout`` proves the fix's layout
equal to the patched RTL. The fix gets its own sign-off configuration, with
locked limits of its own and a ``[frozen]`` table whose start is the
release's final layout, and its release run first compares the rebuilt
routed and final DEFs with the SHA-256 recorded at the release (``make
check-release-defs``).

No fix is open, so ``eco/`` holds no patch and ``make signoff`` calls none
of these steps. They were last run on release 1.2.1, whose commit rebuilds
them.

The stage takes for each gate the nearest free spare of its kind, measured
to the centre of the pins that the gate joins. In release 1.2.1 the output
count's gates were thereby placed in three groups up to 85 um apart, with
826 um of wire on the 68 nets. Choosing each spare by the wire that it adds,
its inputs' sources and its loads included, would shorten those nets. This
is open for the next fix.
