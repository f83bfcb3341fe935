===================================
Run 4: register-file power and IR
===================================

Run 3 failed IR drop on both rails at 96.1 mW, of which the register files
took 63.7 mW. The specification counts each register file at 2.5 mW when it
is accessed every cycle, and the sign-off configuration adds that figure to
each instance. The platform's Liberty views add placeholder pin energies of
their own (1.345 pJ on each edge of each clock pin, about 5.4 mW a macro at
1 GHz), so each macro counted about 7.9 mW.

Sign-off now reads copies of the two views without their internal_power
groups (``flow/macro_views.py``, ``make views``), so that each macro counts
the specification's 2.5 mW alone. Timing tables, pins and areas are the
platform's, and the layout is that of run 3. The power, IR and macro checks
were run again on it (``signoff run signoff/dfe_engine.toml --only
power,ir,macros``).

.. table:: Before and after

   ==============  =======  =======
   Figure          Run 3    Run 4
   ==============  =======  =======
   workload power  96.1 mW  53.5 mW
   register files  63.7 mW  21.2 mW
   VDD drop        3.13%    1.84%
   VSS drop        3.03%    1.61%
   limit           2.4%     2.4%
   ==============  =======  =======

Both rails now meet the limit with a quarter of it to spare, at 12.9 mV
worst on VDD. The hot spots stay where run 3 found them: VDD at the
east end, which has no VDD bump east of x = 125 um, and VSS at the input
macros beside the keep-out. The register files' power is the
specification's figure and their timing view is typical only, so these
drops are estimates. No IR ECO has been made; the maps of both rails are
``doc/ir_VDD_before_eco.png`` and ``doc/ir_VSS_before_eco.png``.
