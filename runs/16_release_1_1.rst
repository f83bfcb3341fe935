===================================
Run 16: release 1.1, clean checkout
===================================

Release 1.1 is commit 795ea12. The release run cloned it into a fresh
folder with an empty ``build/`` and an empty home folder, and ran ``make
signoff SIGNOFF_FLAGS=--release``. It synthesized the frozen RTL, built the
layout from the floorplan through the drop ECO and both GDS files, ran the
sign-off command under the release bars on both configurations, and then
the own checks on both layouts.

The run began at 01:43 and ended at 03:37, 113 minutes in all. Its
routed and final DEFs equal those of run 14, which were built once before
from the floorplan, byte for byte. Its GDS of the final layout holds the
same cells and shapes as run 14's by KLayout's layout comparison, and
differs only in the dates that each cell records.

::

   sha256 build/pnr/6_final.def   5ccc1b36ae58612a...  (run 14: the same)
   sha256 build/pnr/7_ir_eco.def  abb536dfab82a301...  (run 14: the same)

The ECO configuration passed under the release bars. The block
configuration failed on its routing check alone, which did not finish.
The kernel had stopped one of that check's router processes for want of
memory, while seven DRC runs of run 15 were running beside the release
run:

::

   ERROR routing      5 of 6 items passed, 578 s
           error rules: openroad exited with -9: ...
   SIGNOFF FAIL dfe_engine (not signed off): 28 passed; failed: routing; ...
   kernel: Out of memory: Killed process 13607 (openroad.bin) ... anon-rss:10292204kB

The DRC runs were stopped, and the block configuration ran again alone,
under the release bars, on the same clean build and with its own output
folder, since the own checks of the first run were still reading the
first one's drop analysis.

::

   signoff run signoff/dfe_engine.toml --release --out build/signoff/dfe_engine_rerun
   PASS  routing      6 of 6 items passed
   PASS  faults       10 of 10 items passed, 170 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dfe_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   signoff run signoff/dfe_engine_ir_eco.toml --release
   SIGNOFF PASS dfe_engine_ir_eco: 30 passed; not applicable: lock, antenna, levels, faults

Both verdicts are SIGNOFF PASS, and their figures equal run 14's within the
record check's bounds: cell area 9,737.7 um2, workload power 53.47 and
53.49 mW, setup +28.4 and +27.1 ps, hold +15.3 and +14.7 ps. The lock
check is not applicable in a clone that has no locked folder beside it;
the continuous integration compares the lock. The sign-off notes that the
SI pins' functional hold false path needs the project's proof: it is the
equivalence of the placed netlist with ``scan_en`` held at 0 against the
RTL, which has no chains (``make eqcheck-placed``, in every CI run), and
the sign-off's own equivalence check, which compares with ``scan_en`` at 0
too.

All 23 own checks of ``make signoff`` passed: floorplan, four-state reset,
scan shift on both layouts, skew on both with its fault, SLVT share on
both, the drop per rail with its fault, hold cells with their fault, the
hold-cell breakdown (3,093 cells), leakage at SS on both layouts (1.513
mW), the hand-off views with their check and its fault, the memory BIST on
the final netlist with its two faults, and the stimulus.

Not run in this release run: the DRC deck beyond its plain draw of 50
windows (run 15).
