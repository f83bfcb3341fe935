=========================================
Run 22: release 1.3's layout and figures
=========================================

Release 1.3 carries release 1.2.1's change in the RTL. Both ``DROPS``
counts stop at 0xFFFF, the state word's input drop field stops with the
input count, and ``ID`` bits 7:0 and the IDCODE's version read 0x03 and 3
from the tie-cell pairs of the revision fields. The testbench took the
bench patch whole, the expected revision from the define
``EXPECTED_REVISION`` in ``design.json``, and the digitizer period from
``+dig_period_ns``. The functional SDC takes both fast periods from
variables. The spares, the fence, the floorplan, the grid and every flow
setting are those of release 1.2. This run built the layout from the new
synthesis and recorded its sign-off figures before the release run.

1 Layout
========

``make gds THREADS=8`` built synthesis, the layout through the drop ECO and
both GDS files in 8 minutes 44 seconds. Synthesis gave 57,638 cells and
11,233 flops (57,630 cells in the sign-off command's count, 57,346 in
release 1.2). The route stage's own figures after extraction and the drop
ECO's report read:

::

   detailed route, extracted
   Design area 12145 um^2 55% utilization.
   worst slack max 27.4
   worst slack min 12.3
   ir eco: 78 of 86 clock buffers moved, 107 nets routed again
   ir eco: 282 strap pieces added (M7 1130.0 um, 56% of its tracks, M6 2094.5 um, 36% of its tracks)

The layout was then built a second time in another folder, after the scan
inputs' functional input delay had been changed from a fixed 400 ps to 40%
of the core period, the same value at 1.0 GHz (run 21). Both routed and
both final DEFs are equal byte for byte:

::

   b43f3f631cb88807...  6_final.def   (both builds)
   3284207a6fef0bca...  7_ir_eco.def  (both builds)

2 Sign-off figures
==================

The figures of the run record (``runs/signoff.csv``) were written by runs
of the sign-off command with ``--record`` on the checks that measure them
(bench, size, placement, routing, power, slack, sdc, constrained,
exceptions and goals), one for each configuration. Every check that ran
passed, except the drop ECO configuration's goals check, which could not
read its drop goal because the ir check was left out of that run. The
release run judges every check.

.. table:: Sign-off figures of release 1.3's layouts against release 1.2's

   ========================  ================  ================  ================
   Figure                    Release 1.2,      Release 1.3,      Release 1.3,
                             final (run 19)    routed            final
   ========================  ================  ================  ================
   setup slack, SS           +28.8 ps          +34.7 ps          +34.7 ps
   hold slack, FF            +16.2 ps          +11.7 ps          +10.1 ps
   cell area                 9,935.2 um2       9,924.9 um2       9,924.9 um2
   workload power, TT        53.34 mW          53.53 mW          53.55 mW
   wire length               356,124 um        358,288 um        358,430 um
   exceptions, endpoints     57, 2,729         57, 2,729         57, 2,729
   ========================  ================  ================  ================

The final layout's hold slack at FF is 0.1 ps above the goal of 10 ps. The
drop ECO moves 78 clock buffers off one-sided row ends, and the worst hold
path of the routed layout loses 1.6 ps with them. The plan for this release
keeps every flow setting, so the hold margin of the repair was not raised.

3 Own checks and gate-level runs
================================

The checks below ran on this build. The release run repeats all of them.

::

   RUN test=mbist seed=1 revision=3 clk_period=1.0000 ns dig_period=1.0667 ns
   [3677.300 ns] memory BIST done, status 001, seen 1340.0 ns after the start
   BENCH PASS
   RUN test=mbist seed=1 revision=2 clk_period=1.0000 ns dig_period=1.0667 ns
   [160.700 ns] FAIL register ID reads dfe00303, expected dfe00302
   [1597.300 ns] FAIL IDCODE after tap_trst_n reads 3dfe0001, expected 2dfe0001
   gate-level run caught the previous revision expected
   RUN test=workload seed=1 revision=3 clk_period=1.0000 ns dig_period=1.0667 ns
   BENCH PASS
   PASS  hold_breakdown  2560 hold cells, every table adds up, 52 s

The sign-off command's lock, design, bench, coverage and mutants checks
passed on the new sources, the mutants in 422 s. The hold breakdown now
reads both modes through the flow's own procedure (``flow/modes.tcl``).
The layout holds 2,560 hold cells, against 3,117 in release 1.2, 718 of
them on scan SI pins and 1,198 on flop data pins.

4 Keep-out at global placement
==============================

A continuous-integration run on a fresh clone of this build's sources failed
the floorplan check on the global placement, and with it the check's
planted fault, which then found three failures instead of two:

::

   FAIL  keepout_cells  3 instances over the keep-out {u_equalizer/u_ctle/b1\[113\]$_DFF_P_} {u_equalizer/u_ctle/b1\[117\]$_DFF_P_} {u_equalizer/u_ctle/b1\[121\]$_DFF_P_}

The three coefficient flops stood at x = 19.88 to 19.98 um, so their left
edges lay up to 0.12 um inside the keep-out's east edge at x = 20 um. The
global placer does not legalize, and the detailed placement moved them out:
the same check on ``4_place.def`` passed every item, with 0 instances over
the keep-out. The placed floorplan and scan targets are therefore read after
detailed placement, which the continuous integration now builds too, and
the planted fault of finding 9 builds the placement before its check. A run
of that fault by hand on a copy of this build printed ``FAIL  bumps_VSS  6
sites, 4 fed, 36 feed points`` as before. Release 1.2's global placement had
no cell over the edge, so the earlier releases passed the same check.

5 Idle metal-only steps
=======================

The fault of ``make eco-source`` now damages the first context line of the
first patch in ``eco/``, since release 1.2.1's RTL patch, which it used to
edit, has left the base. With no patch in ``eco/`` it stops at "no patch in
eco/". It was run on a copy of release 1.2.1's checkout with the new rule,
where it refused the damaged ``bench.patch`` (``Hunk #1 FAILED at 89``) and
the undamaged patches still applied. The other metal-only steps were not
run in this release.
