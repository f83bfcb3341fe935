======================================================
Run 14: whole sign-off of the routed and final layouts
======================================================

Trial C of run 13, built with the committed flow from the floorplan, went
through the whole sign-off of both configurations, each with ``--record``.
The routed layout is judged by the block's configuration and the drop ECO's
layout by its own, with the moved-cell list that the ECO stage wrote. Both
ended in SIGNOFF PASS, and the project's own checks passed on both layouts.

::

   signoff run signoff/dfe_engine.toml --record
   PASS  slack        42 of 42 items passed, 733 s
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=9737.7 wire_length_um=3.5774e+05 power_mw=53.468 period_ns=1
            setup_slack_ns=0.028435 hold_slack_ns=0.015339 timed_endpoints=46964 exceptions=57
            excepted_endpoints=2729 max_delays_ns=12.067
   SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   signoff run signoff/dfe_engine_ir_eco.toml --record
   PASS  rebuilt      ...
   PASS  frozen       ...
   PASS  ir           2 of 2 items passed, 1668 s
   figures: ... cell_area_um2=9737.7 wire_length_um=3.579e+05 power_mw=53.49 period_ns=1
            setup_slack_ns=0.027092 hold_slack_ns=0.014652 ...
   SIGNOFF PASS dfe_engine_ir_eco: 30 passed; not applicable: antenna, levels, faults, record

The goals of release 1.1 hold in both configurations: cell area 9,737.7
um2 against at most 10,470, workload power 53.47 and 53.49 mW against at
most 54.9, and hold at FF +15.3 and +14.7 ps in both modes against at least
10. Sign-off's extraction took 0.6 ps of hold from the flow's own on the
routed layout (+15.9 ps there). The exceptions grew by one, the SI pins'
functional hold false path of 135 endpoints, to 57 over 2,729 endpoints.

The table gives each layout's figures.

.. table:: Routed and final layout of release 1.1

   ==============================  ====================  ====================
   Figure                          Routed layout         Final layout
   ==============================  ====================  ====================
   setup at SS, func / shift       +28.4 / +427.1 ps     +27.1 / +426.0 ps
   hold at FF, func and shift      +15.3 ps              +14.7 ps
   core skew, SS / TT / FF         20.9 / 16.2 / 14.5    22.9 / 18.0 / 15.9
   SLVT share                      8.5%                  8.5%
   VDD drop, workload / 1.25 x     1.83% / 2.29%         1.42% / 1.77%
   VSS drop, workload / 1.25 x     1.50% / 1.87%         1.34% / 1.68%
   workload power at TT            53.47 mW              53.49 mW
   leakage at SS                   1.51 mW               1.51 mW
   hold cells                      3,093                 3,093
   ==============================  ====================  ====================

The drop ECO moved 83 of the 91 clock buffers that stood on one-sided row
ends, macro clock buffers among them, and laid 1,141 um of M7 and 2,134 um
of M6 straps. The routed layout's worst VDD point was a clock tree buffer
east of the northeast output macro (1.83%), above release 1.0's 1.78%, and
the ECO took it to 1.42%. The ECO configuration's goal, a worst drop below
release 1.0's routed 1.78%, holds.

The own checks on both layouts, in ``make signoff``'s order: floorplan,
four-state reset, scan shift through all 44 chains on both layouts, skew
on both layouts with its fault, SLVT share on both, the drop per rail with
its fault, hold cells with their fault, the hold-cell breakdown, leakage
on both layouts, the hand-off views with their check and its fault, the
memory BIST on the final netlist with its two faults, and the stimulus.
Each passed.

Not run here: the DRC deck beyond the plain draw of 50 windows (run 15).
The leakage and drop rest on the register files' typical-only views and
their specified 2.5 mW, and are estimates.
