11 Spare cells
==============

A fix after first silicon is made on the metal masks only. The layout
therefore holds groups of spare cells, from which a metal-only ECO builds
small logic changes without new base layers. The groups are placed after
the first detailed placement by ``flow/spares.tcl``. The name of every
spare cell and of every net between spares begins with ``spare_``, followed
by the group, the kind and an index, such as ``spare_g03_and4_2``,
``spare_g03_flop_0``, ``spare_g03_hold_1``, ``spare_g03_tielo_0`` and the
net ``spare_g03_tie_0``.

11.1 Reach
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

11.2 Groups and pitch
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

11.3 Mix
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

11.4 Ties, clocks and scan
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
clock trees. The scan shift check (``make check-scan``) still counts every
scan flop of the layout. On the placed layout with spares it found all 44
chains shifting correctly and failed only on the 41 spare flops, which lie
on no chain.

11.5 Cost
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
layout grew by 1,194 cells.
