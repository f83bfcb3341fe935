# ----------------------------------------------------------------------------
# dfe_engine_faults.toml
# Planted faults for the serious review findings
# ----------------------------------------------------------------------------

# Numbers are those of the findings in the design review table. RTL faults
# need no build, because the bench compiles the patched RTL itself.

# ============================================================================
# Coefficient banks
# ============================================================================

# Finding 1. The DFE reads its banks by the parity of a word three stages
# upstream, so words 126 and 127 of a block meet the next block's
# thresholds. Adaptation changes the taps every block, so their equalized
# samples differ from the model's.
[[fault]]
name  = "threshold_bank_early"
patch = "tests/cases/faults/01_threshold_bank_early.patch"
fails = "bench:run/test=adaptation"

# Finding 6. b0 and b1 change in the middle of a block. The coefficients run
# replays every block with the set that its state word names, so the words
# after the write differ from the model's.
[[fault]]
name  = "ctle_gain_no_switch_point"
patch = "tests/cases/faults/06_ctle_gain_no_switch_point.patch"
fails = "bench:run/test=coefficients"

# Finding 14. A written set reaches the core with the old b0 and b1. The
# state word then names a set that was never written, which the
# coefficients run rejects.
[[fault]]
name  = "ctle_set_split"
patch = "tests/cases/faults/14_ctle_set_split.patch"
fails = "bench:run/test=coefficients"

# ============================================================================
# Read pacing
# ============================================================================

# Finding 3. A second idle cycle after every state slot gives 130 cycles a
# block. The throughput run measures 15.754 UI per cycle against the
# specification's 15.8, and the input FIFO overflows. The goal
# bench_ui_per_cycle is not named, because a failed run reports no figure.
[[fault]]
name  = "state_slot_gap"
patch = "tests/cases/faults/03_state_slot_gap.patch"
fails = "bench:run/test=throughput"

# ============================================================================
# Output FIFO and link
# ============================================================================

# Finding 2. With the port register loaded on the registered mem_ready, the
# word on the link changes while it waits, which the backpressure run's
# single-cycle drops show at once.
[[fault]]
name  = "registered_ready"
patch = "tests/cases/faults/02_registered_ready.patch"
fails = "bench:run/test=backpressure"

# Finding 4. A state word that finds the FIFO full is lost. Once the
# backpressure run fills the FIFO, a state word is missing with a lost count
# of 0 and the next block's words arrive under the wrong block.
[[fault]]
name  = "state_word_dropped"
patch = "tests/cases/faults/04_state_word_dropped.patch"
fails = "bench:run/test=backpressure"

# Finding 12. With one holding register, the stall of more than three
# blocks loses state words with a lost count of 0.
[[fault]]
name  = "single_holding_register"
patch = "tests/cases/faults/12_single_holding_register.patch"
fails = "bench:run/test=backpressure"

# ============================================================================
# Resets
# ============================================================================

# Finding 5. The digitizer reset clears the write pointer, so the core side
# sees the pointer jump back and reads words again.
[[fault]]
name  = "pointer_digitizer_reset"
patch = "tests/cases/faults/05_pointer_digitizer_reset.patch"
fails = "bench:run/test=reset_dig"

# Finding 13. Without the two plain flops, a digitizer reset takes effect
# two dig_clk edges early and ends two edges early. The reset_dig run finds
# a word lost before the reset and another accepted while the reset should
# still be in effect.
[[fault]]
name  = "reset_level_asynchronous"
patch = "tests/cases/faults/13_reset_level_asynchronous.patch"
fails = "bench:run/test=reset_dig"

# ============================================================================
# Supply bumps
# ============================================================================

# Finding 9. The floorplan check derives every rail's bump sites from the
# die and requires each one to be fed, so the lost east VSS column fails its
# bumps_VSS item. The build only brings the floorplan and the placement up
# to date, which are what the check reads.
[[fault]]
name    = "east_vss_column_lost"
patch   = "tests/cases/faults/09_east_vss_column_lost.patch"
build   = "make build/pnr/1_floorplan.odb build/pnr/4_place.odb"
command = "make check-floorplan"
says    = "FAIL  bumps_VSS"
needs   = ["build/syn/dfe_engine.v",
           "build/pnr/1_floorplan.odb", "build/pnr/1_floorplan.def",
           "build/pnr/2_power_grid.odb",
           "build/pnr/3_global_place.odb", "build/pnr/3_global_place.def",
           "build/pnr/4_place.odb", "build/pnr/4_place.def"]
release = true
