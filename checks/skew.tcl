# ----------------------------------------------------------------------------
# skew.tcl
# Core clock skew over registers and macro clock pins
# ----------------------------------------------------------------------------

# Run in openroad, once for each corner, with these environment variables:
#   SKEW_DEF        the routed layout
#   SKEW_SDC        functional constraints
#   SKEW_CORNER     slow, typical or fast
#   SKEW_LIMIT_PS   optional, default 80
#   CHECK_FLOW      folder of the flow scripts
#
# A generated clock's latency mixes corners when several are loaded, so each
# corner has a session of its own.

set limit_ps           80.0
set core_clock         clk
set bist_clock         write_clk_bist
set input_macro        fakeregfile_64x64
set output_macro       fakeregfile_128x64
set core_macro_pins    13
set switched_pins      3

proc fail {message} {
  puts "FAIL  skew  $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [file normalize [info script]]] libraries.tcl]

set corner [need_env SKEW_CORNER]
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner"
}
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} {
  set limit_ps $::env(SKEW_LIMIT_PS)
  if {![string is double -strict $limit_ps]} {
    fail "SKEW_LIMIT_PS is not a number: $limit_ps"
  }
}

read_libraries $corner
read_lefs
read_def [need_file [need_env SKEW_DEF]]

set ::clock_tree_built 1
read_sdc [need_file [need_env SKEW_SDC]]
set_propagated_clock [all_clocks]

# The routed wires are extracted here, and reach the timer only through a
# SPEF. Its net names hold the flat netlist's slashes, so the SPEF's divider
# becomes a bar before it is read back, or most nets are not found.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file $platform_dir/rcx_patterns.rules]
set spef_file [file join [need_env SKEW_WORK] skew_$corner.spef]
file delete -force $spef_file
write_spef $spef_file
if {![file exists $spef_file]} {
  fail "corner $corner: no net has extracted wires"
}
exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef_file
sta::set_path_divider |
read_spef $spef_file
sta::set_path_divider /
set parasitics "extracted"
sta::worst_slack_cmd max

# Every driver must carry its wires; a driver without loads has none to carry.
with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  }
}
set missing {}
foreach line [split $annotation_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "corner $corner: [llength $missing] loaded drivers have no extracted wires, first [lindex $missing 0]"
}

# ============================================================================
# Latency of one sink
# ============================================================================

# Midway between early and late arrival of the clock's active edge at the
# pin, in ps, from the paths that the timer keeps at its vertex. The pin
# transition must match the clock edge, since an inverted arrival is the
# other edge.
proc latency {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock] time $edge]
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> kind name clock_mark]} {
        continue
      }
      if {$name ne $clock || $clock_mark ne $mark} continue
      lappend [expr {$kind eq "min" ? "early" : "late"}] [expr {([$path arrival] - $edge_time) * 1e12}]
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    fail "no propagated arrival of $clock at [get_full_name $pin]"
  }
  expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}

# ============================================================================
# Sinks
# ============================================================================

set sinks {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $core_clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in [list $input_macro $output_macro]} continue
    lappend sinks [list register $pin $core_clock $edge]
  }
}
set register_count [llength $sinks]
if {$register_count == 0} {
  fail "no register is clocked by $core_clock"
}

set macro_count 0
set switched_count 0
foreach master [list $input_macro $output_macro] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach name {rclk wclk} {
      set pin [get_pins -of_objects $cell -filter "name == $name"]
      if {$master eq $input_macro && $name eq "wclk"} {
        lappend sinks [list switched $pin $bist_clock rise]
        incr switched_count
      } else {
        lappend sinks [list macro $pin $core_clock rise]
        incr macro_count
      }
    }
  }
}
if {$macro_count != $core_macro_pins || $switched_count != $switched_pins} {
  fail "expected $core_macro_pins macro clock pins and $switched_pins behind the switch, found $macro_count and $switched_count"
}

# Each macro clock pin hangs alone on a buffer of its own
foreach sink $sinks {
  lassign $sink kind pin
  if {$kind eq "register"} continue
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    fail "[get_full_name $pin] shares its clock net [get_full_name $net] with [expr {[llength $loads] - 1}] other loads"
  }
}

# ============================================================================
# Skew
# ============================================================================

set times {}
set earliest ""
set latest ""
foreach sink $sinks {
  lassign $sink kind pin clock edge
  set time [latency $pin $clock $edge]
  lappend times $time
  dict lappend by_kind $kind $time
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
}

set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "SKEW  corner %s, parasitics %s, %d registers, %d macro pins, %d switched pins" \
  $corner $parasitics $register_count $macro_count $switched_count]
foreach kind {register macro switched} {
  set values [dict get $by_kind $kind]
  puts [format "SKEW  %-9s latency %6.1f to %6.1f ps, mean %6.1f ps" $kind \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts [format "SKEW  earliest %6.1f ps at %s" {*}$earliest]
puts [format "SKEW  latest   %6.1f ps at %s" {*}$latest]

set detail [format "corner %s: skew %.1f ps over %d sinks, mean latency %.1f ps, limit %.1f ps" \
  $corner $skew [llength $times] $mean $limit_ps]
if {$skew > $limit_ps} {
  puts "FAIL  skew  $detail"
  exit 1
}
puts "PASS  skew  $detail"
