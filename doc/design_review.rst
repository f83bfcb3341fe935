==============================
dfe_engine design review table
==============================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second set of cases was later worked
through the plan by reading alone. The plan for release 1.2's spare cells
and revision fields, and for release 1.2.1's metal-only change, was reviewed
the same way against the design as signed off in release 1.1 (findings 15
to 21). Each finding below gives the failing case,
its severity, the fix in the specification, and the bench run or flow run
that covers it. A finding stays open until that run exists and passes; the
status column says where each one stands.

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
     - saturation (patched testbench)
     - passes on the patched RTL and on the revision's netlist (run 18)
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

2 Status
========

A status of "passes" means that the named testbench runs passed in the
sign-off command's bench and gate-level checks, or that the named own check
or sign-off check passed. The release run of release 1.2.1 (run 20) ran
all of them again from a clean checkout, on the routed, final and revision
layouts, and each passed there.

3 Planted faults
================

Each serious finding is also planted as a fault in a copy of the project,
and the sign-off's faults check requires that the run covering it fails
there. The patches are in ``tests/cases/faults/`` and the entries in
``signoff/dfe_engine_faults.toml``. The table lists the fault of each
finding and the testbench run or check that caught it, first in run 9 and
last in the release run of release 1.2.1 (run 20). The fault of finding 9 needs
the floorplan and global placement, so it runs only in a release run.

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
