=========================================
Run 20: release 1.2.1, clean checkout
=========================================

Release 1.2.1 is commit 0cf86a2. The release run cloned it into a fresh
folder with an empty ``build/`` and an empty home folder, and ran ``make
signoff SIGNOFF_FLAGS=--release`` alone on the machine. It synthesized the
RTL of release 1.2, built its layout from the floorplan through the drop
ECO, compared the routed and final DEFs with the SHA-256 recorded at
release 1.2, applied the metal-only patch, and streamed the three GDS
files. It then ran the sign-off command under the release bars on the
block, drop ECO and revision configurations, and the own checks on the
three layouts.

1 Rebuild of release 1.2
========================

The run began at 13:05 and ended at 16:16, 191 minutes in all. Synthesis
and the layout through the revision's GDS took 10 minutes, the three
sign-off runs 71 minutes, and the own checks 110 minutes, of which the
skew check's nine corners took about 90. The rebuilt DEFs equal release
1.2's, and the revision's layout was built on them:

::

   6_final.def: OK
   7_ir_eco.def: OK
   rebuilt routed and final DEFs equal the record in runs/release_1_2.sha256
   metal eco: gates on spares 16, revision bits moved 4
   metal eco: nets routed 68 (0 keep wires above M5), 825.712 um of wire on them, nets held 71292
   metal eco: router violations none

The revision's DEF has the SHA-256 ``0947118596ca4106...``.

2 Sign-off
==========

All three configurations ended in SIGNOFF PASS under the release bars.
The clone lay beside the project's usual checkout, so the lock check found
the locked files this time and passed, where the earlier release runs
listed it as not applicable.

::

   sign-off command on dfe_engine, exit 0: SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off command on dfe_engine_ir_eco, exit 0: SIGNOFF PASS dfe_engine_ir_eco: 31 passed; not applicable: antenna, levels, faults
   sign-off command on dfe_engine_metal_eco, exit 0: SIGNOFF PASS dfe_engine_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       10 of 10 items passed, 172 s                      (dfe_engine)
   PASS  frozen       12 of 12 items passed, 479 s                      (dfe_engine_metal_eco)
   PASS  goals        8 of 8 items passed, 0 s                          (dfe_engine_metal_eco)
   PASS  record       17 of 17 items passed, 0 s                        (each configuration)

The revision's frozen check held base layers, pins, outline and ports, and
found no change on M6 to M9 or on V5 to V8. Its goals include
``nets_rerouted`` at 68, against a bound of 68.

.. table:: Sign-off figures of the three layouts

   =========================  ==============  ==============  ==============
   Figure                     Routed (1.2)    Final (1.2)     Revision 1.2.1
   =========================  ==============  ==============  ==============
   setup slack, SS            +28.7 ps        +28.8 ps        +28.8 ps
   hold slack, FF             +16.2 ps        +16.2 ps        +16.2 ps
   workload power, TT         53.323 mW       53.343 mW       53.345 mW
   VDD drop at workload       1.63%           1.39%           1.39%
   VSS drop at workload       1.40%           1.23%           1.23%
   cell area                  9,935.2 um2     9,935.2 um2     9,935.2 um2
   wire length                356,050 um      356,120 um      356,740 um
   synthesized cells          57,346          57,346          57,577
   =========================  ==============  ==============  ==============

The revision's synthesized count is that of the patched RTL, which the
sign-off command proves equal to the revision's layout.

3 Own checks
============

All 41 own steps of ``make signoff`` passed. Those of the revision's layout
gave the same figures as release 1.2's final layout, except the skew,
which moved by 0.1 to 0.2 ps:

::

   pass  check-release-defs-fault
   pass  check-metal-eco            nets_rerouted 68, nets_reconnected 68, METAL ECO PASS
   pass  eco-equivalence-layout     Verdict: EQUIVALENT (exit 0)
   pass  check-scan-metal-eco       SCAN SHIFT PASS: 44 chains, 11213 flops, 424 cycles; 41 spare scan flops, none on a chain
   pass  check-skew-metal-eco       14.9 / 11.8 / 10.3 ps at SS / TT / FF over 10878 sinks
   pass  check-slvt-metal-eco       6368 of 66544 cells are SLVT, 9.6%, limit 35.0%
   pass  check-hold-cells-metal-eco 3117 <= 10150, 2091 spare cells not counted
   pass  check-ir-rails-metal-eco   VDD 1.389% (1.736% at 1.25 times), VSS 1.232% (1.540%)
   pass  handoff-metal-eco, check-handoff-metal-eco
   pass  check-mbist-metal-eco      memory BIST done, status 001, BENCH PASS
   pass  check-bench-release-1-2    fails as it must: saturation, on DROPS alone

The patched testbench's saturation run failed on release 1.2's final
netlist with the same three lines as in run 18, and the eleven old runs
passed there. Release 1.2's own checks repeated run 19's figures: skew
13.2 / 10.8 / 9.6 ps routed and 15.0 / 12.0 / 10.4 ps final, SLVT 9.6%,
3,117 hold cells, drop VDD 1.630% to 1.388% and VSS 1.404% to 1.232%, and
leakage at SS 1.538 mW, 1.536 mW without the spares.

.. table:: Release 1.2 against release 1.2.1, from this run

   ===============================  ==================  ==================
   Item                             Release 1.2         Release 1.2.1
   ===============================  ==================  ==================
   setup at SS, hold at FF          +28.8 / +16.2 ps    +28.8 / +16.2 ps
   core skew, SS / TT / FF          15.0 / 12.0 / 10.4  14.9 / 11.8 / 10.3
   drop at 1.25 times, VDD / VSS    1.736% / 1.540%     1.736% / 1.540%
   workload power at TT             53.343 mW           53.345 mW
   cells added, moved or resized    none                none
   nets routed again                none                68, on M1 to M5
   ===============================  ==================  ==================

The revision's spare picture (``doc/metal_eco_spares.png``) was drawn
again from this run's layout after the run, with a key wide enough for the
tie cells' names.

4 DRC windows
=============

The sign-off's DRC deck checks 50 of the die's 247 windows in each run,
and ``--seed`` draws others. After the release run, seed runs checked the
release run's layouts, each seed with its own ``--out``:

::

   signoff run signoff/dfe_engine_ir_eco.toml    --only drc --seed N -j 4 --out ...   (release 1.2, final layout)
   signoff run signoff/dfe_engine_metal_eco.toml --only drc --seed N -j 4 --out ...   (release 1.2.1)

A whole seed run took 16 to 24 minutes at three or four jobs, and the draw
itself is made in the first four, when the run writes its window layouts.
Seeds 1 to 60 were therefore first run only until their window layouts were
written, and the window of each layout was read as the one holding most of
its shapes. The seeds for the whole runs were then chosen greedily from
these 60 draws, each time the seed that added most unchecked windows. The
draw depends on the layout as well as the seed, but the plain draw and seeds
1 to 6 drew the same windows on both layouts, and so did every whole run on
the revision.

.. table:: Seed runs on the two layouts

   ==============  ===========================================  =======  ==========
   Layout          Seeds run in full                            Windows  Violations
   ==============  ===========================================  =======  ==========
   release 1.2     plain, 16, 52 (run 19), 9, 12, 33, 34, 26,   223      none
                   58, 13, 24
   release 1.2.1   plain (this run), 31, 7, 9, 12, 15, 13, 11,  224      none
                   48, 24, 34
   ==============  ===========================================  =======  ==========

Every seed run passed (``PASS  drc  3 of 3 items passed``), with the
stock rules' markers noted and not judged, as in the release run.

The 60 draws and the plain draw reached 237 windows. Ten were never drawn.
Columns count from the west edge and rows from the south, and each window
is about 9.5 x 9.9 um.

.. table:: Windows never drawn in 61 draws, by column and row

   ================================  ============================================
   Windows                           Content
   ================================  ============================================
   (0, 0), (0, 1), (1, 0), (1, 1)    the keep-out, with no cell
   (2, 3)                            over an input register file, no cell
   (2, 1), (2, 11)                   in the input register files' column, 1 and 19 cells
   (6, 0), (16, 0)                   on the south edge, 41 and 44 cells
   (14, 2)                           between the output register files, 29 cells
   ================================  ============================================

Not checked: the windows that the 60 draws reach but the seeds run did
not. On release 1.2 these are the 14 windows (0, 2), (0, 11), (2, 2), (2, 6),
(2, 7), (2, 9), (5, 10), (9, 6), (14, 3), (14, 11), (16, 3), (16, 4), (16, 8)
and (16, 10). On release 1.2.1 they are the 13 windows (0, 2), (0, 11),
(1, 9), (2, 2), (2, 7), (12, 9), (13, 12), (14, 3), (16, 4), (16, 5),
(16, 10), (17, 2) and (18, 12). The seeds left would add one to three
windows each, at about 20 minutes a run, and were not run. The five
windows with cells that no draw reached were not checked by the deck
either.
