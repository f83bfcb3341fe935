===================================
Run 23: release 1.3, clean checkout
===================================

Release 1.3 is commit 943601c. The release run cloned it into a fresh
folder with an empty ``build/`` and an empty home folder, and ran ``make
signoff SIGNOFF_FLAGS=--release`` alone on the machine. It synthesized the
RTL, built the layout from the floorplan through the drop ECO and both GDS
files, ran the sign-off command under the release bars on the block and drop
ECO configurations, and then the own checks on both layouts. The metal-only
steps of release 1.2.1 and the DEF check of release 1.2 are no longer part
of ``make signoff``.

1 First attempt
===============

The first release run, of commit 729eb58, began at 21:17. Its routed and
final DEFs equal run 22's byte for byte, and the block configuration ended
in **SIGNOFF PASS** with all ten planted faults caught and the record check
passing. The drop ECO's configuration failed its frozen and rebuilt checks:

::

   FAIL  rebuilt      signoff/dfe_engine_ir_eco_moved.toml differs from build/pnr/7_ir_eco_moved.toml
   FAIL  frozen       placement: 47 changes: clkbuf_0_u_input_buffer__0530_ (was 30.834 92.61 MX, is 34.992 92.07 MX), ...
                      listed: 39 frozen.except names that match no change: clkbuf_1_0__f_u_input_buffer__0542_, ...
   sign-off command on dfe_engine_ir_eco, exit 1: SIGNOFF FAIL dfe_engine_ir_eco (not signed off): 29 passed; failed: frozen, rebuilt

The committed list of the clock buffers that the ECO may move was still
release 1.2's. The new synthesis names and places the tree's buffers
differently, and the ECO moved 78 of them. The list was written again from
the ECO's build (commit 943601c), equal to run 22's, and the run was
stopped during the skew check and started again from a fresh clone. The
seven own checks that had run passed, the floorplan, reset, scan and spare
checks among them.

2 Release run
=============

The release run of commit 943601c began at 22:19 and ended at 00:08, 109
minutes in all, most of the own checks' share in the skew check's six
corners. Its routed and final DEFs equal run 22's and the first attempt's
byte for byte, and ``make record-release-defs`` wrote their SHA-256 into
``runs/release_1_3.sha256``, the start of any metal fix to release 1.3:

::

   b43f3f631cb8880702636a36dc335d9aa417f483b48fc7f4b27dbd3908313b45  6_final.def
   3284207a6fef0bca90b3dd0d6e6e029fe6e7a56a976ef4286aeb32eaafe501bc  7_ir_eco.def

Both configurations ended in **SIGNOFF PASS** under the release bars. The
clone lay beside the project's usual checkout, so the lock check found the
locked files and passed.

::

   sign-off command on dfe_engine, exit 0: SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off command on dfe_engine_ir_eco, exit 0: SIGNOFF PASS dfe_engine_ir_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  faults       10 of 10 items passed, 155 s                      (dfe_engine)
   PASS  frozen       5 of 5 items passed, 418 s                        (dfe_engine_ir_eco)
   PASS  rebuilt      1 of 1 items passed, 0 s                          (dfe_engine_ir_eco)
   PASS  record       17 of 17 items passed, 0 s                        (each configuration)

The faults check ran the ten planted faults with the bench's revision from
``design.json`` and their runs' names unchanged, and the fault of finding 9
built the placement before its floorplan check. The drop ECO moved 78 clock
buffers, each on the committed list.

.. table:: Sign-off figures of release 1.3

   =========================  ==============  ==============
   Figure                     Routed          Final
   =========================  ==============  ==============
   setup slack, SS, func      +34.7 ps        +34.7 ps
   setup slack, SS, shift     +450 ps         +449 ps
   hold slack, FF             +11.7 ps        +10.1 ps
   workload power, TT         53.526 mW       53.547 mW
   worst rail's drop          1.91%           1.49%
   cell area                  9,924.9 um2     9,924.9 um2
   wire length                358,288 um      358,430 um
   placed cells               66,320          66,320
   synthesized cells          57,630          57,630
   =========================  ==============  ==============

All 27 own steps of ``make signoff`` passed:

::

   pass  check-skew-routed          13.6 / 12.7 / 12.5 ps at SS / TT / FF over 10880 sinks
   pass  check-skew                 15.0 / 13.9 / 13.6 ps at SS / TT / FF over 10880 sinks
   pass  check-slvt                 5915 of 66320 cells are SLVT, 8.9%, limit 35.0%
   pass  check-ir-rails             VDD 1.907% -> 1.490% (1.863% at 1.25 times), VSS 1.331% -> 1.290% (1.613%)
   pass  check-hold-cells-routed    2560 <= 10150, 2193 spare cells not counted
   pass  check-scan-final           SCAN SHIFT PASS: 44 chains, 11213 flops, 424 cycles
   pass  leakage                    1.5398 mW at SS, 1.0312 mW of it register files (estimate)
   pass  check-mbist-final          RUN test=mbist seed=1 revision=3 ..., memory BIST done, status 001
   pass  check-revision-fault       the run told to expect revision 2 fails on ID and IDCODE
   pass  stimulus                   RUN test=workload seed=1 revision=3 ..., 18749 words delivered

The RUN lines of the BIST run and the power-virus stimulus on the final
netlist show revision 3 and a pass, which covers the review finding on the
bench's revision. ``make signoff`` called no metal-only step and no DEF
check of release 1.2.

3 DRC windows
=============

The sign-off command's DRC deck runs on 50 windows of 10 um drawn from the
die's 247 for each seed. The eleven seeds that run 20 used on release 1.2's
final layout were run again, each by ``signoff run
signoff/dfe_engine_ir_eco.toml --only drc --seed N`` with its own
``--out``, on run 22's final layout, whose DEF equals this run's. Every run
passed, with no violation beyond the stock block's.

.. table:: DRC windows of release 1.3's final layout

   =============================  ==============================================
   Item                           Windows
   =============================  ==============================================
   seeds run                      0 (plain), 16, 52, 9, 12, 33, 34, 26, 58, 13, 24
   windows checked, all clean     219 of 247
   keep-out, not checked          (0,0) (0,1) (1,0) (1,1)
   over an input register file    (2,3)
   not drawn by these seeds       (0,2) (2,1) (2,2) (2,6) (2,7) (2,9) (2,11)
                                  (5,10) (5,12) (8,12) (9,0) (9,12) (10,0)
                                  (13,1) (14,2) (14,3) (14,11) (16,0) (16,3)
                                  (16,4) (16,8) (16,9) (16,10)
   =============================  ==============================================

Windows are named (column, row) from the southwest corner, 19 columns of
9.5 um and 13 rows of 9.9 um, by the window that holds most of a drawn
window's shapes. The 23 windows that no seed drew were not checked.

4 Continuous integration
========================

A continuous-integration run on a fresh clone of commit 943601c, with an
empty home folder, failed its placed equivalence proof at once:

::

   sha256sum: build/pnr/4_place.odb: No such file or directory
   === equivalence-placed: FAIL in 1 s

The floorplan check's placed database, now the detailed placement, was
named ``PLACED_DB`` in the checks' make file, the name of the equivalence
proof's database, so the proof's recipe took ``4_place.odb``, which CI does
not build. ``make signoff`` does not run that proof, so the release run was
not affected. The floorplan check's variable was renamed, and the proof
reads the global placement again.
