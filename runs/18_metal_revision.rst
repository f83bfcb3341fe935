=====================================
Run 18: metal-only revision 1.2.1
=====================================

The change request of release 1.2.1 was made on build B of run 17, release
1.2's candidate layout, as a script on its final database (specification,
section 14).

1 Patch
=======

The patched RTL (``eco/rtl.patch``) synthesized to 57,585 cells and was
proved equal to its RTL. The hold terms of the two counts were found in
release 1.2's netlist by tracing the fan-in cones of each count's flops and
keeping the cells that feed no other logic: the input count's enable
signals enter them only at ``u_input_buffer/_1416_`` (inputs A and B) and
the output count's only at ``u_output_buffer/_04646_`` (input A). The patch
ORs the full count into those three inputs with 16 spare gates and moves
four revision bits to the other tie cell of their pair.

::

   metal eco: gates on spares 16, revision bits moved 4
   metal eco: nets routed 68 (0 keep wires above M5), 825.712 um of wire on them, nets held 71292
   metal eco: router violations none

The revision's layout, with its scan chains, was proved equal to the
patched RTL (``make eco-equivalence-layout``, EQUIVALENT, exit 0). The
stage took under two minutes and its GDS 90 seconds.

2 Layout checks
===============

``make check-metal-eco`` found every cell in place and nothing changed on
M6 and above, and the rerouted nets were the nets whose connections
changed:

::

   PASS  components  356,081 cells, of which 0 added, removed, moved, turned or resized
   PASS  upper_layers  0 nets changed on M6 and above or in vias from M5 up
   PASS  rerouted  68 nets rerouted and 68 with changed connections

The flow's timing after the revision is that of release 1.2's final
layout, since the patch's paths have slack to spare. The closest setup path
through a spare, from the output FIFO's drop logic through the new inverter
and NAND2 into ``output_drops[15]``, has 125 ps at SS, and the closest hold
path 119 ps at FF.

.. table:: Flow timing before and after the revision

   ==================  ===========  =============
   Check               Release 1.2  Release 1.2.1
   ==================  ===========  =============
   setup, func, SS     +20.3 ps     +20.3 ps
   setup, shift, SS    +555.0 ps    +555.0 ps
   hold, func, FF      +16.8 ps     +16.8 ps
   hold, shift, FF     +16.8 ps     +16.8 ps
   ==================  ===========  =============

3 Testbench
===========

The patched testbench ran in Verilator through the sign-off command with
all 12 runs passing on the patched RTL. The saturation run took 1.5 s
there, and the bench check as a whole 43 s against 36 s before. On release
1.2's final netlist, with ``+revision=1``, the eleven old runs passed and
the saturation run failed on the DROPS check alone (``make
check-bench-release-1-2``, 22 s for the saturation run):

::

   [65540.700 ns] FAIL DROPS input count fell from 65499 to 33 instead of stopping at 65535
   [66660.700 ns] FAIL DROPS output count fell from 65512 to 45 instead of stopping at 65535
   [72790.700 ns] FAIL DROPS reads 17f01cac after 72420 core cycles of traffic, expected FFFFFFFF

The memory BIST passed on the revision's netlist with the patched
testbench (``make check-mbist-metal-eco``, 9 s).

4 Sign-off
==========

The revision's own configuration (``signoff/dfe_engine_metal_eco.toml``)
ran in full on this layout, with ``--record``, and passed every check:

::

   PASS  frozen       12 of 12 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 1377 s
   PASS  routing      6 of 6 items passed, 1721 s
   SIGNOFF PASS dfe_engine_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of the revision

   ===========================  ==============================
   Figure                       Value
   ===========================  ==============================
   setup slack, SS              +28.8 ps
   hold slack, FF               +16.2 ps
   workload power, TT           53.34 mW
   worst drop at workload       1.39%
   nets rerouted                68 (goal: at most 68)
   cells added, moved, resized  0
   router violations            0
   ===========================  ==============================

The frozen check gives ``cells_removed`` 4: the tie cells that left the
four revision bits keep their places but now drive no load. The base
layers, which the table keeps, passed. The whole run took 31 minutes.

The project's own checks of the revision's layout then ran on the same
build, after release 1.2's release run had ended:

::

   pass  check-slvt-metal-eco          6368 of 66544 cells are SLVT, 9.6%, limit 35.0%
   pass  check-hold-cells-metal-eco    3117 <= 10150, 2091 spare cells not counted
   pass  check-scan-metal-eco          44 chains, 11213 flops, 41 spare scan flops, none on a chain
   pass  check-ir-rails-metal-eco      VDD 1.389% (1.736% at 1.25 times), VSS 1.232% (1.540%)
   pass  check-ir-rails-metal-eco-fault
   pass  check-metal-eco-fault
   pass  check-release-defs-fault
   pass  handoff-metal-eco, check-handoff-metal-eco

The skew check, run on its three corners side by side with the same
script that ``check-skew-metal-eco`` calls, gave 14.9, 11.8 and 10.3 ps at
SS, TT and FF over 10,878 sinks, against 15.0, 12.0 and 10.4 ps on release
1.2's final layout.

``eco-source-fault`` first failed there, because the rule took the damaged
patch's absolute path as relative to the checkout when the build folder
lies outside it. The rule was mended and the fault then passed.

Not run here: the revision's own release run from a clean checkout, which
rebuilds release 1.2, compares its DEFs with ``runs/release_1_2.sha256`` and
applies the patch. The patch's timing was read from the flow's extraction
and from the sign-off run, and no own check of the revision's layout other
than those named above was run on this build.
