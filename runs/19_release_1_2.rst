===================================
Run 19: release 1.2, clean checkout
===================================

Release 1.2 is commit 9ec6f3c. The release run cloned it into a fresh
folder with an empty ``build/`` and an empty home folder, and ran ``make
signoff SIGNOFF_FLAGS=--release`` alone on the machine. It synthesized the
RTL, built the layout from the floorplan through the drop ECO and both GDS
files, ran the sign-off command under the release bars on both
configurations, and then the own checks on both layouts.

The run began at 08:30 and ended at 10:51, 141 minutes in all. The
layout took 8 minutes, the two sign-off runs 53 minutes, and the own checks
the rest, most of it the skew check's six corners. Its routed and final
DEFs equal those of build B of run 17, byte for byte, and their SHA-256 are
recorded in ``runs/release_1_2.sha256`` for the revision's release run:

::

   sha256 build/pnr/6_final.def   9e5b20c9ff12ea0b...  (run 17, build B: the same)
   sha256 build/pnr/7_ir_eco.def  c0063cc1a434a0e2...  (run 17, build B: the same)

Both configurations passed under the release bars. The lock check had
nothing to compare in the clone's folder, and is listed as not applicable,
as in the earlier release runs.

::

   sign-off command on dfe_engine, exit 0: SIGNOFF PASS dfe_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   sign-off command on dfe_engine_ir_eco, exit 0: SIGNOFF PASS dfe_engine_ir_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  faults       10 of 10 items passed, 158 s
   PASS  record       17 of 17 items passed, 0 s

All 26 own checks passed on both layouts, among them these:

::

   pass  check-floorplan-spare-fault
   pass  check-scan-final
   pass  check-scan-spare-fault
   pass  check-spares-fault
   pass  check-skew
   pass  check-slvt
   pass  check-ir-rails
   pass  check-hold-cells-routed
   pass  leakage
   pass  check-handoff
   pass  check-mbist-final
   pass  stimulus

The skew check gave 15.0, 12.0 and 10.4 ps at SS, TT and FF on the final
layout (13.2, 10.8 and 9.6 ps on the routed one), over 10,878 sinks with the
41 spare flops. The drop check read VDD 1.630% before the drop ECO and
1.388% after it (1.736% at 1.25 times the power), and VSS 1.404% and 1.232%
(1.540%). The hold-cell count was 3,117, with the 2,091 spares on a line of
their own, and the leakage at SS 1.538 mW, 1.536 mW without the spares, of
which 1.031 mW are the register files' estimate from their typical view.

.. table:: Release 1.2 against release 1.1

   ========================  ==================  =======================  ============
   Figure                    Release 1.1         Release 1.2              Source
   ========================  ==================  =======================  ============
   placed standard cells     64,500              64,453 and 2,091 spares  runs 14, 19
   hold cells                3,093               3,117                    runs 14, 19
   cell area                 9,738 um2           9,935 um2                runs 14, 19
   workload power at TT      53.5 mW             53.3 mW                  runs 14, 19
   leakage at SS, one copy   1.51 mW             1.54 mW                  make leakage
   setup at SS, func         +27.1 ps            +28.8 ps                 runs 14, 19
   hold at FF, both modes    +14.7 ps            +16.2 ps                 runs 14, 19
   core skew, SS / TT / FF   22.9 / 18.0 / 15.9  15.0 / 12.0 / 10.4       check-skew
   SLVT share                8.5%                9.6%                     check-slvt
   VDD drop, routed / final  1.83% / 1.42%       1.63% / 1.39%            runs 14, 19
   VSS drop, routed / final  1.50% / 1.34%       1.40% / 1.23%            runs 14, 19
   ========================  ==================  =======================  ============

After the release run, two DRC seed runs (``signoff run
signoff/dfe_engine_ir_eco.toml --only drc --seed N -j 4``, seeds 16 and
52, each with its own ``--out``) ran on the release run's final layout, and
both passed. With the release run's plain draw they drew 115 of the die's
247 windows, read from the window layouts that each run wrote. The other
132 windows of release 1.2's final layout were not checked by the deck.

::

   PASS  drc          3 of 3 items passed, 1137 s     (seed 16)
   PASS  drc          3 of 3 items passed, 1090 s     (seed 52)

Not run: further seeds on release 1.2's layout, any seed on the revision's
layout beyond its own run's plain draw, and the metal-only revision's
release run, whose steps were added to ``make signoff`` after this commit.
