=================================
Run 5: whole sign-off, both modes
=================================

The whole sign-off command was run once more on the layout of runs 3 and
4, with the register files counted as in run 4 (``signoff run
signoff/dfe_engine.toml --record``, 24 minutes on 15 cores). It ended in
SIGNOFF PASS, and its main figures are recorded in ``runs/signoff.csv``.
The own checks passed on the same layout: core skew 29.0 ps at SS, 22.9 ps
at TT and 20.3 ps at FF (``make check-skew``), 6.8% SLVT cells (``make
check-slvt``), the scan shift simulation through all 44 chains of the
routed netlist (``make check-scan-final``), the floorplan check and the
four-state reset check.

These lines are taken from the run's report:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  crossings    15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=53.545 period_ns=1 setup_slack_ns=0.022149 hold_slack_ns=0.007028 ...
   SIGNOFF PASS dfe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What this run leaves unchecked is printed in its notes and repeated here.
The register files have a typical timing view only and a specified rather
than characterized power, so their paths, the power and the IR drop are
estimates. The crossings of the input macros' switched write port, the
core reset's folded scan bypass and the BIST fail flags are listed with
reasons and not verified by the tool. The rtl check rests on random cycles
for 1,890 of 35,219 compare points. Two mutants survive (the BIST's address
end and compare reset). The layout was built by make from the committed
files in the working tree; ``make signoff`` from a clean checkout has not
yet been run end to end, and no IR ECO has been made.
