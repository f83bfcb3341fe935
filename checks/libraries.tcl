# ----------------------------------------------------------------------------
# libraries.tcl
# Kit views that the layout checks read
# ----------------------------------------------------------------------------

# The sourcing check defines need_env and need_file, which end it on a
# missing variable or file.

source [need_file [file join [need_env CHECK_FLOW] kit.tcl]]

set corner_tags {slow SS typical TT fast FF}

# Cell views of one corner. The register files have one typical view, which
# serves every corner.
proc corner_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  return [concat [string map [list _SS_ _${tag}_] $::cell_libs] $::macro_libs]
}

# A single corner is read without a name, as the session's only one.
proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty [need_file $lib]
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner [need_file $lib]
    }
  }
}

proc read_lefs {} {
  read_lef [need_file $::tech_lef]
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef [need_file $lef]
  }
}
