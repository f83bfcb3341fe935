==========================================
Run 13: hold repair at its causes, trials
==========================================

Run 12 traced release 1.0's 14,498 hold cells to three causes: a round
margin met with the smallest buffers, the functional hold uncertainty of
``reg_clk`` and ``tap_tck`` on SI pins that functional mode never selects,
and scan links across leaf clock nets. Three layouts were built from the
frozen netlist (the synthesized netlist is the same file, byte for byte),
each adding fixes to the last, and judged on global routes and on the
flow's own extraction before any of them was signed off.

.. table:: Changes of each trial

   =====  ======================================================================
   Trial  Changes, each kept in the next
   =====  ======================================================================
   A      The block's own dont-use list, which frees HB1xp67 to HB4xp67; the
          input macros' write clocks defined before the tree; no hold repair
          after the tree; hold repaired to 18 ps on global routes (10 ps for
          the block, 5.2 ps that detailed routing took in run 9, 1.4 ps that
          sign-off's extraction took, rounded up)
   B      Scan chains stitched again after the tree, by leaf clock net; a
          round of repair on the router's extraction after detailed routing,
          to 11.5 ps of hold and 10 ps of setup
   C      Functional hold check taken off the 135 SI pins of the ``reg_clk``
          and ``tap_tck`` chains
   =====  ======================================================================

Placement now reads the real paths: the write pins of the input macros are
timed on their own write clocks before the tree as after it, and the placed
stage reports WNS +26.3 ps and TNS 0 in trial A (+29.0 ps in trial C),
where release 1.0's ``4_place.rpt`` read -280.8 ps and -53.5 ns against
``clk`` at a 990,964 ps common edge.

Trial A lost most of its hold margin in detailed routing. The worst end
read +18.0 ps on global routes and +0.9 ps after extraction: a ``tap_tck``
path with five HB4xp67 in series, whose wires global routing had
overestimated. Setup fell from +16.7 to +2.2 ps. A round of the router's
own repair on its extraction, tried on trial A's routed database, took hold
to +17.1 ps with 1,166 more hold cells and setup to +15.6 ps at a 15 ps
setup margin, so trial B made it a stage step.

::

   trial A   global route, after repair   worst slack max 10.2   worst slack min 18.0
             detailed route, extracted    worst slack max  2.2   worst slack min  0.9
   trial B   scan: 10868 of 11169 links within one leaf clock net, 152 buffers removed
             [INFO RCX-0911] Round 1 kept: setup slack 19.263, total 0.000, hold slack 15.926
   trial C   scan: 10815 of 11169 links within one leaf clock net, 152 buffers removed
             [INFO RCX-0911] Round 1 kept: setup slack 23.026, total 0.000, hold slack 15.915

The restitch halved the ends that global routes asked hold cells for (1,608
against trial A's 3,239), and trial C took 612 more cells off. Every figure
in the table is the flow's own, on its extraction; the counts are those of
``make check-hold-cells`` on each routed DEF.

.. table:: Trials against release 1.0

   ==============================  ===========  ========  ========  ========
   Figure                          Release 1.0  Trial A   Trial B   Trial C
   ==============================  ===========  ========  ========  ========
   ends repaired, global routes    8,374        3,239     1,608     1,480
   hold cells, global routes       8,532        4,762     3,141     2,622
   hold cells, extracted wires     none         none      559       470
   hold cells in all               14,498       4,776     3,705     3,093
   placed standard cells           76,305       66,331    65,012    64,500
   setup, extracted (ps)           +21.3        +2.2      +19.3     +23.0
   hold, extracted (ps)            +19.8        +0.9      +15.9     +15.9
   design area, flow report (um2)  13,014       12,051    11,993    11,958
   ==============================  ===========  ========  ========  ========

Trial B's routed layout went through the whole sign-off of the block's
configuration. Every check passed but ``record``, whose figures it had
moved (cell area 9,772 um2, power 53.2 mW, wire 356,451 um against 10,793,
55.9 and 373,784). Hold at FF read +13.0 ps in ``func`` and +15.8 ps in
``shift``, so sign-off's extraction took 2.9 ps from the flow's, not 1.4.
The worst VDD drop rose to 2.03% (1.78% in run 9), at
``macro_clock_buffer_3`` on the row end beside an output macro, east of
the last VDD bump column. The drop ECO moves every macro clock buffer off
such row ends.

::

   PASS  slack        42 of 42 items passed, 989 s
   PASS  ir           2 of 2 items passed, 2373 s
   FAIL  record       14 of 17 items passed, 0 s
   figures: ... cell_area_um2=9772 wire_length_um=3.5645e+05 power_mw=53.208 period_ns=1
            setup_slack_ns=0.024873 hold_slack_ns=0.012971 ...

Trial C was taken for release 1.1 (runs 14 and 15). ``make
hold-breakdown`` on its routed layout puts 764 of its 3,093 hold cells on
scan SI pins (10,093 in release 1.0), 736 of the 11,169 links carrying
one, and 1,108 on the functional data pins of ``reg_clk`` and ``tap_tck``,
mostly chains of HB4xp67 on their 300 ps paths. The register files' inputs
take 448 cells, 1.0 to 1.1 a served pin against 2.2 to 2.5 in release 1.0.
By master: 1,735 HB1xp67, 278 HB2xp67, 80 HB3xp67 and 1,000 HB4xp67. Not
tried: a lower margin on global routes, with more left to the repair on
extracted wires.
