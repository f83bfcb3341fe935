======================================
Run 12: hold cells of release 1.0
======================================

Release 1.0's routed layout (run 9, the same DEF as run 11) places 76,305
standard cells, 14,498 of them hold cells. This run breaks them down with
``make hold-breakdown`` on that layout's database and extraction, read in
both modes at both corners, before any change to the flow. Each hold cell is
traced forward through buffers and other hold cells to the endpoint that it
serves, and counted once, under the first class in the table's order where
it reaches several.

::

   HOLD BREAKDOWN  6_route.odb with 6_final.spef
     hold cells   14498, serving 9786 endpoints
   3b worst 21.8 ps, median 34.5 ps over 9783 timed endpoints
   4b BUFx2_ASAP7_75t_R          8652   59.7     630.73
      BUFx4_ASAP7_75t_R          5846   40.3     596.64

The table gives the hold cells by the class of endpoint and by the clock
that captures there.

.. table:: Hold cells of release 1.0 by endpoint and clock

   ================  ======  ======  ======  ======  ======  ======
   Clock             Total   Scan    Flop D  Macro   Port    Other
   ================  ======  ======  ======  ======  ======  ======
   clk               8,145   7,348   129     488     0       180
   dig_clk           549     248     299     0       0       2
   reg_clk           3,002   1,308   1,073   0       448     173
   tap_tck           2,212   1,189   915     0       0       108
   write_clk_dig     553     0       0       427     0       126
   write_clk_bist    37      0       0       35      0       2
   all               14,498  10,093  2,416   950     448     591
   ================  ======  ======  ======  ======  ======  ======

Three causes stand out.

- Every endpoint that hold cells serve ended 21.8 ps or more past its hold
  requirement, with a median of 34.5 ps, against the 25 ps margin that was
  asked on global routes. The only cells on offer were BUFx2 and BUFx4,
  about 10 ps each at FF, so most links got one cell more than they needed.
  The margin itself was a round figure, and the repair after the clock tree
  had added about 6,000 cells on placement estimates, after which global
  routes still read -7.0 ps (run 9).
- The functional mode gives ``reg_clk`` and ``tap_tck`` a 300 ps hold
  uncertainty. Their 5,214 cells, in chains of up to 24 BUFx4, are 36% of
  the total. 2,497 of them serve SI pins, which functional mode never
  selects, but the scan flop's SI hold arc has no condition on SE, so
  case analysis on ``scan_en`` leaves it timed.
- Scan links between flops on different leaf clock nets (4,208 of 11,169)
  carried 1.03 cells each, against 0.82 on links within one leaf. The skew
  itself was small (at most 9.5 ps), but a link across leaves carries the
  derate of the clock paths below their common point.

The binding scene was functional FF for 5,621 cells and functional and
shift FF together for 8,875; the slow corner bound none. Each register-file
input needs 50 ps of hold by its view, and its 387 served pins took 950
cells, 2.5 a pin. The 5,240 other cells that layout adds are 3,507 of setup
repair (rebuffer and remap), 520 tie copies, 676 port buffers, 488 of the
scan enable tree and 44 scan output gates.

Each table closes against the hold-cell count of ``make check-hold-cells``
on the same DEF (14,498, which fails release 1.1's limit of 10,150, as it
must). The breakdown fails where a table does not add up or the SPEF does
not annotate: a SPEF cut to its first 20,000 nets stopped it.

The fixes taken from this breakdown are in run 13.
