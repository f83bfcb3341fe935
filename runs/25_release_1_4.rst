===================================
Run 25: release 1.4, clean checkout
===================================

Release 1.4 is commit 2858e8c. The release run cloned it into a fresh
folder beside the project's usual checkout, with an empty ``build/`` and an
empty home folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. It
synthesized the RTL, built the layout from the floorplan through the drop
ECO and both GDS files, ran the sign-off command under the release bars on
the block and drop ECO configurations, and then the own checks on both
layouts. The commit differs from run 24's sources only in the name of the
release DEF record.

The run began at 16:58 and ended at 19:17, 139 minutes in all. The
layout took 7 minutes. For its first 40 minutes the last own checks of run
24 shared the machine. Its routed and final DEFs equal run 24's byte for
byte, and ``make record-release-defs`` wrote their SHA-256 into
``runs/release_1_4.sha256``, the start of any metal fix to release 1.4:

::

   aabb59d3682471edac6fe1d8bcb61d04ae53dedaf56106ed083761079c2c939e  6_final.def
   02313d02b417d4cf175fc3f0db2fea73b7ec39aa1ef7468a8d49772a70d0d7ab  7_ir_eco.def

Both configurations ended in **SIGNOFF PASS** under the release bars, and
the lock check found the locked files and passed:

::

   sign-off command on dfe_engine, exit 0: SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off command on dfe_engine_ir_eco, exit 0: SIGNOFF PASS dfe_engine_ir_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  faults       10 of 10 items passed, 177 s                      (dfe_engine)
   PASS  frozen       5 of 5 items passed, 471 s                        (dfe_engine_ir_eco)
   PASS  rebuilt      1 of 1 items passed, 0 s                          (dfe_engine_ir_eco)
   PASS  record       17 of 17 items passed, 0 s                        (each configuration)

The sign-off figures equal run 24's, since the layouts are the same.

All 27 own checks of ``make signoff`` passed on both layouts, with the
figures of run 24:

::

   PASS  skew  corner slow: skew 18.0 ps over 10879 sinks, mean latency 219.9 ps, limit 80.0 ps
   PASS  skew  corner typical: skew 16.6 ps over 10879 sinks, mean latency 163.0 ps, limit 80.0 ps
   PASS  skew  corner fast: skew 16.0 ps over 10879 sinks, mean latency 130.9 ps, limit 80.0 ps
   PASS  slvt_share  7694 of 66031 cells are SLVT, 11.7%, limit 35.0%
   PASS  hold_cells 2694 <= 10150
   VDD      2.065     1.485     10.39     1.856
   VSS      1.506     1.194      8.36     1.493
   leakage  total                      1.5831
   SCAN SHIFT PASS: 44 chains, 11213 flops, 424 cycles

The log of the run also holds the last lines of a first start of the same
commit in another folder, which was stopped after 20 seconds because that
folder did not lie beside the project's usual checkout; it had reached no
sign-off step.

DRC windows
===========

Seeds 16, 52 and 9, the first three of the seeds that run 23 used, ran on
run 24's final layout, whose DEF equals this run's, each by ``signoff run
signoff/dfe_engine_ir_eco.toml --only drc --seed N`` with its own
``--out``, while this run's own checks went on:

::

   seed 16: PASS  drc          3 of 3 items passed, 958 s
   seed 52: PASS  drc          3 of 3 items passed, 926 s
   seed 9: PASS  drc          3 of 3 items passed, 937 s

Each ran on 50 windows. Which windows the three seeds and the sign-off's
own draw cover together was not counted, and the other eight seeds of run
23 were not run.
