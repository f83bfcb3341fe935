==========================================
Run 1: first synthesis and the tap count
==========================================

The complete RTL was synthesized once for each allowed value of
``SPECULATED_TAPS`` with the project's synthesis script (slow corner, RVT and
LVT, registers kept, before scan), to set the parameter by the sizing rule of
the specification, section 2.1.

.. table:: Cells and flops by value

   =  ======  ======  ======  =====  ======  ==========  ==================
   N  Total   CTLE    DFE     LMS    Flops   Core flops  Estimate at layout
   =  ======  ======  ======  =====  ======  ==========  ==================
   3  58,694  32,859  7,672   2,583  11,233  10,824      107 ps short
   4  65,091  32,677  12,892  3,923  12,439  12,030      58 ps short
   5  79,956  32,211  25,412  6,592  14,797  14,388      55 ps short
   =  ======  ======  ======  =====  ======  ==========  ==================

No value reaches the plan's 47,000 cells. The CTLE is 32,000 cells on its
own against 18,000 planned, because each of its 80 multipliers takes a 16-bit
value and a 10-bit power. N = 3 lies nearest and was chosen. The scan chain
count follows from it: the core domain keeps 10,820 flops in chains (the four
reset-synchronizer flops stay out), which needs 41 chains of at most 270, and
each other domain needs one, so the block has 44 chains.

The synthesis timing estimate is only a guide. Its worst path at N = 3 runs
through the CTLE's second prefix level, and 26 high-fanout nets (the
threshold broadcast among them) are left to layout. Placement decides
whether the pipeline holds, so the RTL was not changed on this estimate.
