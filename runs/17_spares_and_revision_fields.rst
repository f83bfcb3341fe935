===================================================
Run 17: spare cells, revision fields and the fence
===================================================

Release 1.2 adds 41 groups of spare cells after the first detailed
placement, takes the ID revision and the IDCODE version from pairs of tie
cells, and fences the output FIFO's last-flag array beside its macros
(specification, sections 7 and 13). The layout was built three times, and
each build was judged before the next change.

1 Spares on release 1.1's netlist
=================================

The spare script was first run on release 1.1's global placement, which it
does not change, and the layout was built through the drop ECO. Sign-off's
slack and electrical checks alone were run on the routed layout, and both
passed.

.. table:: First layout with spares against release 1.1

   ==================================  ==============  ==============
   Figure                              Release 1.1     With spares
   ==================================  ==============  ==============
   placed setup slack, flow            +29.0 ps        +29.1 ps
   routed setup slack, flow            +23.0 ps        +10.9 ps
   routed setup slack, sign-off        +27.1 ps        +19.4 ps
   routed hold slack, sign-off         +15.3 ps        +13.0 ps
   standard cells, routed layout       64,500          65,694
   hold cells, routed layout           3,093           2,480
   ==================================  ==============  ==============

The tree stage logged ``cts: 41 spare flops on leaf nets, kept from now on
(clk 38, reg_clk 1, dig_clk 1, tap_tck 1)`` and no ODB-0370. The project's
scan shift check failed on the 41 spare flops, which lie on no chain, as
expected before the scan checks were changed.

2 Build A: revision fields and the fence
========================================

The RTL with the revision fields was synthesized (57,354 cells against
57,196, of which 24 are the tie cells) and the layout was built from the
floorplan. The last-flag fence of 13.8 x 13.8 um holds 665 cells, and no
output-buffer cell is left west of x = 35 um, where release 1.1 had 718.
The whole sign-off of the block configuration passed every check but the
record, since the spares moved the cell area by more than 2%:

::

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 9968, recorded as 9737.7 (within 195)
   SIGNOFF FAIL dfe_engine (not signed off): 29 passed; failed: record; ...

Placement had left each open tie cell of the revision fields, which has no
load, in one cluster near (66, 5) um, 98 to 111 um from its partner, so a
metal step would have needed a wire of that length. The placement stage
now puts each open cell on its partner's place before legalization
(commit 2480d5e), and the pairs abut.

3 Build B: the release 1.2 candidate
====================================

Build B is build A's netlist with the tie pairs together, built again from
the floorplan. The drop ECO's configuration passed in full, and its figures
and the block configuration's areas (from its placement check) were
recorded in ``runs/signoff.csv``.

::

   spares: 41 groups, 2091 cells, farthest cell 22.2 um from a group
   cts: 41 spare flops on leaf nets, kept from now on (clk 38, dig_clk 1, reg_clk 1, tap_tck 1)
   SIGNOFF PASS dfe_engine_ir_eco: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Builds A and B

   ==============================  ==============  ==============
   Figure                          Build A         Build B
   ==============================  ==============  ==============
   placed setup slack, flow        +28.7 ps        +29.1 ps
   routed setup slack, flow        +19.0 ps        +20.4 ps
   routed hold slack, flow         +16.7 ps        +16.8 ps
   global-route overflow           not read        3
   setup slack, sign-off           +21.6 ps (1)    +28.8 ps (2)
   hold slack at FF, sign-off      +16.4 ps (1)    +16.2 ps (2)
   workload power                  53.70 mW (1)    53.34 mW (2)
   cell area                       9,968 um2 (1)   9,935 um2 (2)
   ==============================  ==============  ==============

(1) routed layout, block configuration. (2) final layout, drop ECO's
configuration.

4 Skew check's latest register
==============================

In every corner the skew check's latest register was the latest macro pin,
the read clock of the first output macro. A trace of the sinks at SS on
release 1.1's final layout found every macro clock net with one load, so
no register hangs on a macro clock buffer. The check itself counted the
eight read clocks twice: it left out macros by the cell's ``is_macro``
property, which the register files' Liberty does not set. It now leaves
them out by master name, and fails if a macro clock pin shares its net. At
FF the registers fell from 10,832 to 10,824 and their latest latency from
142.3 to 140.5 ps, and the skew stayed 15.9 ps.

Not run here: the block configuration's whole sign-off on build B, which
the release run made (run 19).
