=============================
Run 2: first placement at N=3
=============================

The complete RTL at three speculated taps was synthesized, floorplanned at
52% utilization, scan-swapped, placed, stitched into 44 chains and
repaired for setup at SS (``make place``, then ``make check-floorplan`` and
``make check-scan-placed``).

The first attempt stopped at the flow's own checks. With the functional
constraints as first written, ``flow-ci`` reported the head of every chain
as unconstrained:

::

   FAIL  unconstrained          44 unconstrained endpoints {u_equalizer/ctle_delayed[146]$_DFF_P_/SI} ...

Functional mode holds ``scan_en`` at 0, but the SI pins are still timing
endpoints, and the scan inputs had no delay in that mode. They now take the
shift mode's 40% share of the clk period, and the check passes. The run then
went through detailed placement without a change to the RTL.

.. table:: Before and after

   ==============================  =============  ===========================
   Item                            First attempt  After the fix
   ==============================  =============  ===========================
   unconstrained endpoints         44             0
   setup WNS at SS, func           not reached    +29.9 ps, TNS 0
   die                             180.4 x 129.1  180.4 x 129.1 um
   utilization (floorplan, place)  51.9%          51.9%, 53%
   SLVT cells                      not reached    5,361 of 61,646 (8.7%)
   chains                          44             44, 263 to 264 flops in clk
   global-route overflow           not reached    2 tracks on 2 edges
   ==============================  =============  ===========================

The worst setup paths run through the CTLE's prefix multiply-adds. No clock
tree exists yet, so the figures rest on ideal clocks and include no hold
repair, and the register files' timing comes from their typical-only view
with a 10% derate, so macro paths are estimates. The placed netlist was
proved equal to the RTL (``make eqcheck-placed``, 53 s), the scan shift
simulation passed on all 44 chains, and the floorplan check passed, with
its planted fault caught. The outline gives VDD only five bump sites
(specification, section 8), which the IR analysis after routing must judge.
