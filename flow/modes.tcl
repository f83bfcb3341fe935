# ----------------------------------------------------------------------------
# modes.tcl
# Functional and shift scenes of the timer
# ----------------------------------------------------------------------------

# Functional and shift modes, once the tree stands. Hold repair then covers
# the shift paths too, which the functional constraints leave untimed where a
# chain runs in dig_clk, reg_clk or tap_tck. The functional scenes keep the
# corner names, so reports by corner stay functional.
proc read_modes {} {
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner $::analysis_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
