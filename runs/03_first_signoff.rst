=====================================
Run 3: first routed layout, sign-off
=====================================

The placed design of run 2 was taken through the clock trees, routing,
fill and GDS (``make gds``), and the sign-off command was run in full on
it, in both modes at every corner, with the power-virus workload for power
and IR drop. A first whole run on an earlier routed layout found five
failing checks; after the fixes below, the second whole run
(``signoff run signoff/dfe_engine.toml --record``) failed on IR drop alone.

Four faults came from the flow and the configuration.

* Sign-off found 281 ports, and later ``dig_rst_n`` and ``tap_trst_n``,
  meeting logic with no buffer. The flow now buffers every port after
  global placement and again after each repair, since repair removed some
  of the buffers.
* 488 nets of the ``scan_en`` buffer tree had no parasitics, because each
  net carried its buffer's name and the SPEF reader took the net's nodes for
  the buffer's pins. The tree's nets are now named apart.
* Shift-mode hold missed by 46 ps on two scan inputs of the ``dig_clk``
  chain, since only the functional mode was repaired. The hold repairs after
  the tree and at global route now load both modes at the slow and fast
  corners.
* 5,175 crossings had no entry. They are now listed by scheme in the
  sign-off configuration. The core reset's scan bypass, which synthesis
  folds into every register's reset gate, and the input macros' write port
  behind the clock switch are listed as "other" with their reasons, and
  the tool prints them as not verified.

.. table:: Before and after

   =======================  ========================  ==========================
   Check                    First whole run           Second whole run
   =======================  ========================  ==========================
   electrical               2 ports without a buffer  pass
   parasitics               488 nets not annotated    pass
   slack, shift hold at SS  -45.8 ps                  +24.9 ps
   crossings                5,175 unlisted            pass, 4 entries unverified
   structure                8 unread inputs unlisted  pass, listed
   ir                       VDD 3.13%, VSS 3.03%      VDD 3.13%, VSS 3.03%
   checks passed            24                        27
   =======================  ========================  ==========================

The second run gives setup slack of +22.1 ps at SS and hold slack of +7.0 ps
at FF in ``func`` (shift: +760 ps and +8.8 ps), clock skew of 18 ps and
latency of 225 ps, no router violation, and clean DRC and LVS. The register
files have a typical view only, so their paths are estimates.

IR drop fails on both rails at the workload's 96.1 mW. The worst VDD point
is the output macro at (159, 91), east of the last VDD bump column, and the
worst VSS point is the input macro next to the keep-out at (24, 26). Of the
96.1 mW, 63.7 mW is the register files: the specification's 2.5 mW each
(20 mW) plus about 5.4 mW each from the placeholder pin energies in the
platform's Liberty. That is taken up in run 4. The maps of both rails are
``doc/ir_VDD_before_eco.png`` and ``doc/ir_VSS_before_eco.png``.
