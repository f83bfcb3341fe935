==============================
dfe_engine design review table
==============================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second set of cases was later worked
through the plan by reading alone. The plan for release 1.2's spare cells
and revision fields, and for release 1.2.1's metal-only change, was reviewed
the same way against the design as signed off in release 1.1 (findings 15
to 21). The plan for a new base that carries release 1.2.1's change and for
a 1.1 GHz grade was reviewed against release 1.2.1 (findings 22 to 28). It
was then split: the new base is release 1.3, and findings 22 and 26 to 28
belong to the grade, which follows on release 1.3's testbench. Each finding
below gives the failing case, its severity, the fix in the specification,
and the bench run or flow run that covers it. A finding stays open until
that run exists and passes; the status column says where each one stands.

1 Findings
==========

The table lists every finding in the order in which it was raised. Runs named
in lower case are runs of the top-level testbench (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 34 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Word 127 of a block is equalized three cycles after word 0 of the next block switched the thresholds, so the last words of every block use the next block's thresholds.
     - serious
     - Every block-constant coefficient is held in two banks, selected by a block parity that travels with each word. The standby bank is written only after the old block has left its last reading stage (specification, sections 3.4 and 4.3).
     - adaptation, coefficients
     - passes
   * - 2
     - A registered ``mem_ready`` loses or repeats a word when ready drops for one edge.
     - serious
     - ``mem_ready`` drives the port register's load enable directly, and a registered copy paces FIFO reads through a three-entry ring, since read data arrive two cycles after the read.
     - backpressure
     - passes
   * - 3
     - A sustained 16 UI per cycle is impossible, since every block's state word takes one of 129 link slots.
     - serious
     - The datapath takes 16 UI on every cycle that carries a word. The goal is at least 15.8 UI per cycle, against a ceiling of 2048/129 = 15.88.
     - throughput
     - passes, 15.876
   * - 4
     - A state word that finds the output FIFO full is dropped, so the next block cannot be replayed.
     - serious
     - A state word waits in a holding register, and data words arriving meanwhile are dropped and counted (interface, section 3.3).
     - backpressure
     - passes
   * - 5
     - A digitizer reset alone sends a multi-bit Gray jump across the pointer synchronizer.
     - serious
     - Both pointers are cleared only by the core reset. The digitizer reset clears the capture register and blocks writes, and dropped words are counted.
     - reset_dig, reset_core
     - passes
   * - 6
     - CTLE coefficient writes near a block end take effect a block late, b0 and b1 have no switch point, and the state word does not carry them.
     - serious
     - a, b0 and b1 take effect together at a block boundary after the powers of a are ready, and the state word carries the set in force.
     - coefficients
     - passes
   * - 7
     - A Kogge-Stone prefix needs about 29,000 cells against the 18,000 estimate.
     - moderate
     - Sklansky prefix with 32 multiply-adds in four levels. The estimate is corrected from the first synthesis (specification, section 2.1).
     - first synthesis (run 1)
     - done (runs/01)
   * - 8
     - 32 scan chains cannot hold about 8,800 core flops at 300 each.
     - moderate
     - Each domain gets ceil(flops/270) chains, fixed at the first synthesis (44 in all).
     - floorplan check; scan shift simulation
     - passes at placement
   * - 9
     - VSS is weakest at the east end of a die under 158 um wide.
     - serious
     - Both rails are budgeted, and the floorplan check lists each rail's bump sites. The die is wider than 158 um, and the drop ECO adds M6 and M7 straps with via arrays at both ends and along the north and south edges (specification, section 8).
     - floorplan check; sign-off ir with maps before and after the ECO
     - passes, VSS 1.64% before the ECO (run 9)
   * - 10
     - The switched write clocks of the input macros arrive about 110 ps late in BIST.
     - moderate
     - The clock switch is fed from an early point of the core tree, and the skew script counts the three write pins.
     - skew script; mbist on the final netlist
     - passes, skew 17.9 ps at SS with the write pins (run 10)
   * - 11
     - An 8-bit equalized sample at the CTLE step clips a 180-step main cursor.
     - moderate
     - The equalized sample is reported at twice the CTLE sample's step, and the LMS uses the unrounded value.
     - adaptation
     - passes
   * - 12
     - A link stall of about three blocks finds the single holding register full, so a state word is lost and the next block cannot be replayed.
     - serious
     - Two holding registers keep the first and the newest state word with a lost count, and data resume only at a block start after every waiting state word is written.
     - backpressure (long stall)
     - passes
   * - 13
     - An asynchronous assertion of ``dig_rst_n`` near a ``dig_clk`` edge changes the write enable inside the pointer flops' setup window and can move some pointer bits.
     - serious
     - Every reset synchronizer adds two plain flops, so that all state, the write block included, sees a reset level that changes only on its own clock (specification, section 6).
     - reset_dig; sign-off crossings
     - passes
   * - 14
     - a, b0 and b1 written one at a time can meet a block boundary between writes, and a block then runs with an unintended gain.
     - serious
     - The set is one 32-bit register, so one write supplies it whole.
     - coefficients
     - passes
   * - 15
     - The one ``dig_clk`` drop counter feeds both DROPS bits 15:0 and the state word's bits 63:48, so a count saturated at its source also stops the state word's field, and "nothing else changes" cannot hold.
     - serious
     - The change request states that the state word's input drop field is the same count and stops with it. The patch brings the model and the interface's state-word table along. The count saturates in ``dig_clk`` with its hold term forced at 0xFFFF, so the Gray-coded crossing still changes one bit at a time.
     - saturation
     - passes on the patched RTL and on the revision's netlist (run 18), and in the base from release 1.3 on the RTL and the final netlist (run 23)
   * - 16
     - The scan checks count every scan flop that is not on one chain, and the floorplan check wants chained flops equal to scan flops, so the 41 spare flops off the chains fail them.
     - serious
     - The checks leave spares out by their name prefix, report them on a line of their own, and fail if a spare is on a chain or a functional flop is off one.
     - check-scan on the placed, routed, final and revision layouts; check-scan-spare-fault and check-floorplan-spare-fault
     - passes (run 17)
   * - 17
     - A dont_touch spare flop stops the tree builder (ODB-0370), so make stops at the tree stage.
     - serious
     - Only the spare gates, tie cells and hold buffers are dont_touch from placement on. Spare flops hang on their domain's clock port before the tree, become sinks on its leaves, and are made dont_touch once the trees are built and repaired (specification, section 13.4).
     - clean build through the trees and routing; check-spares-fault
     - passes (run 17)
   * - 18
     - Every run checks the ID register at start, so a patched testbench that expects 0x02 fails on release 1.2 at start-up, and a saturation run that never passes 0xFFFF would also seem to fail there.
     - serious
     - The expected revision is a plusarg (``+revision=1`` or 2), so on release 1.2's netlist every old run passes and only the saturation run fails, on the DROPS check.
     - check-bench-release-1-2
     - passes: 11 old runs pass, saturation fails on DROPS (run 18)
   * - 19
     - The ECO's frozen check compares the revision with whatever its checkout rebuilt, so a drift in that rebuild would not show, and the metal masks would no longer fit the released base layers.
     - moderate
     - The revision's release run compares the SHA-256 of the rebuilt routed and final DEFs with those recorded at release 1.2 (``runs/release_1_2.sha256``).
     - check-release-defs and its fault
     - passes: the revision's release run found both rebuilt DEFs equal to the record (run 20)
   * - 20
     - The sign-off command has no SLVT figure, its skew is not the core skew with the write pins, and its drop is at workload power, not 1.25 times, so some targets of the revision are the project's own.
     - minor
     - The revision's steps run the skew, SLVT, drop-per-rail, hold-cell, scan and BIST checks on its layout too.
     - check-skew-metal-eco, check-slvt-metal-eco, check-ir-rails-metal-eco, check-hold-cells-metal-eco, check-scan-metal-eco, check-mbist-metal-eco
     - passes, within ``make signoff`` (run 20)
   * - 21
     - Passing 0xFFFF on both counts one after the other takes about 135,000 cycles, several times the workload run, and gate-level runs and mutants repeat it.
     - minor
     - Both counts pass 0xFFFF in one run of 66,290 core cycles, with the digitizer clock at twice the core's and ``mem_ready`` high one cycle in 129. The output count is the bound, at one lost word a cycle.
     - saturation; bench time in the run record
     - 1.5 s in the bench's simulator, 22 s on the gate-level netlist (run 18)
   * - 22
     - A spare NAND2 and inverter cost 31 ps beside the logic and about 3.7 ps/um. At 909 ps the input drop count and the register file's read data keep about 45 to 53 ps, so their reach falls to 4 to 6 um, and release 1.2.1's own gates for the input count, 2.4 to 13.5 um away, would miss the period.
     - serious
     - For the 1.1 GHz grade: the reach is derived for each register class at 909 ps, the group pitch is set from a named class within a stated area share, and each class is given the grade at which a metal fix can reach it, or a tighter flow target, or is stated as a base-layer fix.
     - the class slack table at 909 ps (run 21); ``make spare-reach`` at 909 ps on the grade's layout
     - open until the 1.1 GHz grade; the slack of each class at 909 ps is measured on release 1.3 (run 21)
   * - 23
     - Every run checks ``ID`` and the IDCODE with revision 2 by default, and the BIST run on the final netlist and the power-virus stimulus pass no revision, so on a base at revision 3 both fail and no stimulus is delivered. A ``+revision=3`` in the design file's run list would rename the runs that the planted faults name.
     - serious
     - The bench's expected revision is the define ``EXPECTED_REVISION`` of the design file's bench entry, which the sign-off command and every make run on a netlist pass to the simulator. ``+revision=N`` names an earlier release's netlist. Run names are unchanged.
     - RUN lines of ``make stimulus`` and ``make check-mbist-final`` on the base's netlist; ``check-revision-fault``; faults 10 of 10 in the release run
     - passes: on release 1.4 both runs read revision 4 and pass, and the run told to expect revision 3 fails on ``ID`` and the IDCODE (runs 24 and 25)
   * - 24
     - The digitizer period is 1.0667 ns in every run but throughput and saturation, and ``+period_ns`` sets the core clock alone, so a workload at 0.909 ns carries words on 85% of core cycles instead of 93.75%, and the grade's power is about 4% low.
     - moderate
     - The bench takes ``+dig_period_ns`` with the 1.0667 ns default. Throughput and saturation keep their own rule.
     - workload at both grades' clocks, with power (run 21)
     - passes: both workloads pass, and power rises from 33.95 to 37.19 mW at TT without the register files (run 21)
   * - 25
     - With the patches merged, ``make eco-source`` stops at "no patch in eco/", and the metal patch names release 1.2's synthesized cells, which a new synthesis renames.
     - moderate
     - The patches, the metal patch and the metal-only configuration leave the base with the change. The generic stage and its checks stay, idle, and ``make signoff`` no longer calls them or the DEF check of release 1.2 (specification, section 14.2).
     - the README's status and the release 1.3 run, which does not call the stage
     - passes (run 23)
   * - 26
     - The limits of the fast grade keep 2.4% at workload power, which gives the block the whole 3% at 1.25 times and leaves the chip path nothing.
     - moderate
     - None to the limits. The bumps over the block are its only feed points and the block is the only on-die level between them and the cells, so the requirement's 3% at 1.25 times is the block's. The integration notes keep the measured headroom for the chip team.
     - ``check-ir-rails`` at 1.25 times the 1.1 GHz grade's power
     - open until the 1.1 GHz grade
   * - 27
     - The shared configuration bounds cell area at 10,470 um2 and power at 54.9 mW, release 1.1's recovery goals. The 1.1 GHz grade's workload power is about 58.6 mW, and a layout closed at 1.1 GHz takes more area.
     - moderate
     - For the 1.1 GHz grade: goals per grade, with the speed trade's budgets in place of release 1.1's goals and the reason, and the grade's power reported and bounded by its drop.
     - ``signoff validate`` on every configuration and each configuration's goals in the grade's release run
     - open until the 1.1 GHz grade; the power at both grades is measured on release 1.3 (run 21)
   * - 28
     - 41 clk chains of at most 270 flops leave room for about 250 flops. Retiming two prefix levels adds about 256, and the scan stage would then ask for 45 scan ports against the 44 on the fixed pin list.
     - minor
     - For the 1.1 GHz grade: clk chains may grow to the requirement's 300 flops (12,300 flops on 41 chains), and retiming is bounded by it.
     - the scan stage and ``check-scan`` on every retimed run
     - open until the 1.1 GHz grade

2 Status
========

A status of "passes" means that the named testbench runs passed in the
sign-off command's bench and gate-level checks, or that the named own check
or sign-off check passed. The release run of release 1.4 (run 25) ran the
testbench runs and own checks of the base again from a clean checkout, on
the routed and final layouts, and each passed there. The steps that concern
release 1.2.1's revision layout (findings 15 to 21: its layout checks, the
DEF check and the patched testbench on release 1.2) were last run in the
release run of release 1.2.1 (run 20) and are not part of releases 1.3
and 1.4.

3 Planted faults
================

Each serious finding is also planted as a fault in a copy of the project,
and the sign-off's faults check requires that the run covering it fails
there. The patches are in ``tests/cases/faults/`` and the entries in
``signoff/dfe_engine_faults.toml``. The table lists the fault of each
finding and the testbench run or check that caught it, first in run 9 and
last in the release run of release 1.4 (run 25). The fault of finding 9 needs
the floorplan and placement, so it runs only in a release run.

.. table:: Planted faults

   =======  ================================  ==========================================
   Finding  Fault                             Caught by
   =======  ================================  ==========================================
   1        DFE banks chosen three stages     ``adaptation``
            early
   2        port register loads on the        ``backpressure``
            registered ``mem_ready``
   3        a second idle cycle after every   ``throughput`` (15.754 UI per cycle)
            state slot
   4        a state word that finds the FIFO  ``backpressure``
            full is dropped
   5        the digitizer reset also clears   ``reset_dig``
            the write pointer
   6        b0 and b1 change in the middle    ``coefficients``
            of a block
   9        the VSS bump column at x = 150    floorplan check (``bumps_VSS``), release
            is lost                           runs only
   12       a single holding register         ``backpressure`` (long stall)
   13       the reset level taken from the    ``reset_dig``
            synchronizer's second stage
   14       b0 and b1 reach the core one      ``coefficients``
            cycle after a
   =======  ================================  ==========================================

The fault of finding 6 plants only the missing switch point, and that of
finding 14 a late b0 and b1 in place of writes one at a time, since the set
is one register. The fault of finding 13 is caught by the ``reset_dig`` run;
whether the sign-off's crossings check also sees it was not tried.
