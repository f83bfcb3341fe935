# ----------------------------------------------------------------------------
# grade_power.tcl
# Workload power of the final layout at a speed grade
# ----------------------------------------------------------------------------

set started [clock seconds]
set report_lines {}

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc write_report {} {
  set out [open $::report_file w]
  puts $out [join $::report_lines "\n"]
  close $out
}

proc fail {message} {
  say "FAIL  grade_power  $message"
  if {[info exists ::report_file]} {
    write_report
  }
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

proc need_number {name} {
  set value [need_env $name]
  if {![string is double -strict $value] || $value <= 0.0} {
    fail "$name is no positive number: $value"
  }
  return $value
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

set report_file    [need_env GRADE_REPORT]
set db_file        [file normalize [need_file [need_env GRADE_DB]]]
set spef_file      [need_file [need_env GRADE_SPEF]]
set saif_file      [need_file [need_env GRADE_SAIF]]
set scope          [need_env GRADE_SCOPE]
set views          [lmap view [need_env GRADE_VIEWS] { need_file $view }]
set clk_period     [need_number GRADE_CLK_PS]
set dig_clk_period [need_number GRADE_DIG_PS]
need_file [need_env SDC]
set grade [format "%.1f/%.1f" $clk_period $dig_clk_period]

# Register-file power that sign-off adds to each instance, W
set macro_budget 2.5e-3

# ============================================================================
# Layout at the typical corner
# ============================================================================

source [need_file [file join [need_env CHECK_FLOW] kit.tcl]]
if {[llength $views] != [llength $macro_libs]} {
  fail "GRADE_VIEWS names [llength $views] views, the kit has [llength $macro_libs] register files"
}
foreach view $views {
  set handle [open $view]
  set head [read $handle 4096]
  close $handle
  if {![string match "*internal_power removed*" $head]} {
    fail "$view is no view of make views, whose register files carry no pin energy"
  }
}

set_thread_count 4
foreach lib [concat [string map {_SS_ _TT_} $cell_libs] $views] {
  read_liberty [need_file $lib]
}
read_db $db_file

set ::clk_period_ps     $clk_period
set ::dig_clk_period_ps $dig_clk_period
set ::clock_tree_built  1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {name period} [list clk $clk_period dig_clk $dig_clk_period] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "the functional constraints define no clock $name"
  }
  if {abs([get_property $clock period] - $period) > 0.05} {
    fail "clock $name has a period of [get_property $clock period] ps, not the grade's $period ps"
  }
}

if {[catch {read_spef $spef_file} message]} {
  fail "read_spef: $message"
}

# Wires on every loaded driver
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no annotation summary from report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers have no wires from $spef_file, first [lindex $missing 0]"
}

# ============================================================================
# Activity
# ============================================================================

set handle [open $saif_file]
set saif [read $handle]
close $handle

if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\s*\)} $saif -> scale unit]} {
  fail "no TIMESCALE in $saif_file"
}
if {![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $saif -> duration]} {
  fail "no DURATION in $saif_file"
}
set duration_ps [expr {$duration * $scale * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit]}]
if {$duration_ps <= 0.0} {
  fail "$saif_file lasts no time"
}

# Net block of the scope, before the register-file models
set nets_at [string first "(NET" $saif]
set instances_at [string first "(INSTANCE" $saif $nets_at]
if {$instances_at < 0} {
  set instances_at [string length $saif]
}
set path [lmap {match name} [regexp -all -inline {\(INSTANCE\s+([^\s()]+)} [string range $saif 0 $nets_at]] {
  set name
}]
if {$nets_at < 0 || [join $path /] ne $scope} {
  fail "$saif_file holds no nets under the scope $scope, but under [join $path /]"
}
foreach {match name} [regexp -all -inline {\(INSTANCE\s+([^\s()]+)} [string range $saif $instances_at end]] {
  set cell [string map {\\ {}} $name]
  if {[get_cells -quiet [string map {[ \\[ ] \\]} $cell]] eq ""} {
    fail "$saif_file holds an instance $cell below the scope, which the layout lacks"
  }
}
set saif [string range $saif $nets_at [expr {$instances_at - 1}]]

# Net entries: name, then T0, T1, TX and TC
set entries [regexp -all -inline \
  {\(\s*([^\s()]+)\s*\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*(?:\(TZ\s+\d+\)\s*)?\(TC\s+(\d+)\)} $saif]
set saif_nets [regexp -all {\(T0\s} $saif]
unset saif
if {[llength $entries] / 6 != $saif_nets || $saif_nets == 0} {
  fail "$saif_file: read [expr {[llength $entries] / 6}] of its $saif_nets net entries"
}

set activity {}
foreach {match name t0 t1 tx tc} $entries {
  dict set activity [string map {\\ {}} $name] [list [expr {double($tc) / $duration_ps}] \
    [expr {double($t1) / $duration}]]
}
unset entries

# The layout tool's SAIF reader matches a file's nets to the ports of the
# scope alone, and the flat netlist's nets to none. So the ports are read
# from the file, and every other net's pins take the activity of their net
# from the same entries. Densities are given per ps.
read_saif -scope $scope $saif_file

# Ports against the file
set checked 0
set clock_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $activity $name]} {
    fail "port $name has no entry in $saif_file"
  }
  lassign [get_property $port activity] density duty origin
  if {$origin ni {saif clock}} {
    fail "port $name took no activity from $saif_file: $origin"
  }
  set expected [expr {[lindex [dict get $activity $name] 0] * 1e12}]
  if {abs($density - $expected) > 0.01 * max($expected, 1e6)} {
    fail "port $name: the timer gives $density transitions/s ($origin), the file $expected"
  }
  if {$origin eq "clock"} {
    lappend clock_ports $name
  }
  incr checked
}

set annotated_nets 0
set annotated_pins 0
set absent {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set name [get_full_name $net]
  if {![dict exists $activity $name]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] && [llength $pins] > [llength $loads]} {
      lappend absent $name
    }
    continue
  }
  lassign [dict get $activity $name] density duty
  set_power_activity -pins $pins -density $density -duty [expr {min(1.0, $duty)}]
  if {![info exists sample] && $density > 0.0} {
    set sample [list [lindex $pins 0] $name]
  }
  incr annotated_nets
  incr annotated_pins [llength $pins]
}
if {[llength $absent]} {
  fail "[llength $absent] driven and loaded nets have no entry in $saif_file, first [lindex $absent 0]"
}
if {![info exists sample]} {
  fail "no net toggles in $saif_file"
}

# One pin read back, in transitions per second as the timer keeps them
lassign $sample pin net
lassign [get_property $pin activity] density duty origin
set expected [expr {[lindex [dict get $activity $net] 0] * 1e12}]
if {$origin ne "user" || abs($density - $expected) > 0.01 * max($expected, 1e6)} {
  fail "pin [get_full_name $pin] reads $density transitions/s ($origin), its net's entry $expected"
}

# Origin of each pin's activity
set origins {}
foreach pin [get_pins *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}

with_output_to_variable annotation_text { report_activity_annotation }
say "GRADE POWER  clk $clk_period ps, dig_clk $dig_clk_period ps, typical corner"
say "  layout       $db_file"
say "  wires        $spef_file"
say "  activity     $saif_file, [format %.1f [expr {$duration_ps / 1e3}]] ns, $saif_nets nets"
say "  annotated    $checked ports by the reader, $annotated_pins pins of $annotated_nets nets from the entries"
say "  clock ports  [join $clock_ports {, }] at two edges a period, as in the file"
say "  register files  views without pin energy, sign-off adds [mw $macro_budget] mW to each"
foreach line [split [string trim $annotation_text] "\n"] {
  say "  $line"
}
say "  pins by the origin of their activity: [join [lmap {origin count} $origins { string cat $origin " " $count }] {, }]"
say ""

# ============================================================================
# Power
# ============================================================================

with_output_to_variable power_text { report_power -digits 6 }
set groups {}
set number {[-+0-9.eE]+}
foreach line [split $power_text "\n"] {
  if {[regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $line -> group \
         internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    fail "report_power has no $group line"
  }
}

proc unit_of {instance} {
  if {[regexp {^(u_equalizer/u_[a-z_]+)/} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)[/.]} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^(clkbuf_|clkload|macro_clock_buffer_)|^[a-z_]+_root\d*$} $instance]} {
    return "top: clock trees"
  }
  if {[regexp {^hold\d+$} $instance]} {
    return "top: hold cells"
  }
  if {[regexp {^(input|output)\d+$|_port\d*$} $instance]} {
    return "top: port buffers"
  }
  if {[string match spare_* $instance]} {
    return "top: spare cells"
  }
  return "top: other"
}

# Power by the path prefix of each instance
set scene [sta::cmd_scene]
set has_liberty {}
set units {}
set macros {}
set summed 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $has_liberty $master]} {
    dict set has_liberty $master [expr {[get_lib_cells -quiet */$master] ne ""}]
  }
  if {![dict get $has_liberty $master]} continue
  set power [sta::instance_power $cell $scene]
  if {[llength $power] != 4 || ![string is double -strict [lindex $power 3]]} {
    fail "cannot read the power of [get_full_name $cell]: $power"
  }
  lassign $power cell_internal cell_switching cell_leakage cell_total
  set name [get_full_name $cell]
  set unit [unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit {0.0 0.0 0.0 0.0 0}
  }
  lassign [dict get $units $unit] unit_internal unit_switching unit_leakage unit_total cells
  dict set units $unit [list [expr {$unit_internal + $cell_internal}] [expr {$unit_switching + $cell_switching}] \
    [expr {$unit_leakage + $cell_leakage}] [expr {$unit_total + $cell_total}] [incr cells]]
  if {[string match fakeregfile_* $master]} {
    dict set macros $name $cell_total
  }
  set summed [expr {$summed + $cell_total}]
}

lassign [dict get $groups Total] internal switching leakage total
if {$total <= 0.0} {
  fail "the total power is zero"
}
if {abs($summed - $total) > 0.001 * $total} {
  fail "the instances add up to [mw $summed] mW, report_power gives [mw $total] mW"
}
if {[dict size $macros] != 8} {
  fail "[dict size $macros] register files found, not 8"
}

say "1  Power by group, report_power (mW)"
say [format "   %-16s %10s %10s %10s %10s %7s" group internal switching leakage total share]
say "   [string repeat - 68]"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} continue
  lassign [dict get $groups $group] part_internal part_switching part_leakage part_total
  say [format "   %-16s %10s %10s %10s %10s %6.1f%%" $group [mw $part_internal] [mw $part_switching] \
    [mw $part_leakage] [mw $part_total] [expr {100.0 * $part_total / $total}]]
}
say ""

say "2  Power by unit, the instance path prefix (mW)"
say [format "   %-28s %8s %10s %10s %10s %10s %7s" unit cells internal switching leakage total share]
say "   [string repeat - 90]"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] part_internal part_switching part_leakage part_total cells
  say [format "   %-28s %8d %10s %10s %10s %10s %6.1f%%" $unit $cells [mw $part_internal] [mw $part_switching] \
    [mw $part_leakage] [mw $part_total] [expr {100.0 * $part_total / $total}]]
  puts [format "power %s  unit %-28s %9s mW  %5.1f%%" $grade $unit [mw $part_total] [expr {100.0 * $part_total / $total}]]
}
say "   [string repeat - 90]"
say [format "   %-28s %8s %10s %10s %10s %10s" total "" [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
say ""

# Register files at the sign-off budget
set macro_views [tcl::mathop::+ {*}[dict values $macros]]
set with_budget [expr {$total + [dict size $macros] * $macro_budget}]
say "3  Register files"
say "   [dict size $macros] instances, [mw $macro_views] mW from their views (leakage and output switching)"
say "   with [mw $macro_budget] mW each added as sign-off does: [mw $with_budget] mW in all,\
  of which the register files [mw [expr {$macro_views + [dict size $macros] * $macro_budget}]] mW (estimate)"
say ""

puts [format "power %s  total %s mW from the layout tool, %s mW with the register files' budget (estimate)" \
  $grade [mw $total] [mw $with_budget]]
say [format "power %s  done in %d s, report %s" $grade [expr {[clock seconds] - $started}] $report_file]
write_report
