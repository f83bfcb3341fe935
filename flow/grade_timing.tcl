# ----------------------------------------------------------------------------
# grade_timing.tcl
# Routed layout timed at a speed grade's periods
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
  say "FAIL  grade_timing  $message"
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

set report_file    [need_env GRADE_REPORT]
set db_file        [file normalize [need_file [need_env GRADE_DB]]]
set spef_file      [need_file [need_env GRADE_SPEF]]
set clk_period     [need_number GRADE_CLK_PS]
set dig_clk_period [need_number GRADE_DIG_PS]
need_file [need_env SDC]
need_file [need_env SHIFT_SDC]
if {[file extension $db_file] ne ".odb"} {
  fail "GRADE_DB is no .odb file: $db_file"
}
set grade [format "%.1f/%.1f" $clk_period $dig_clk_period]

# ============================================================================
# Layout, corners and modes
# ============================================================================

set analysis_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] .. checks libraries.tcl]
set_thread_count 4
read_libraries $analysis_corners
read_db $db_file

# Periods of the grade for the functional constraints
set ::clk_period_ps     $clk_period
set ::dig_clk_period_ps $dig_clk_period

set ::clock_tree_built 1
set ::corner_libs {}
foreach corner $analysis_corners {
  dict set ::corner_libs $corner [corner_libraries $corner]
}
source [need_file [file join [need_env CHECK_FLOW] modes.tcl]]
read_modes

foreach {name period} [list clk $clk_period dig_clk $dig_clk_period] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "the functional constraints define no clock $name"
  }
  set found [get_property $clock period]
  if {abs($found - $period) > 0.05} {
    fail "clock $name has a period of $found ps, not the grade's $period ps"
  }
}

set scenes {slow fast shift_slow shift_fast}

# read_spef -corner takes a scene, so the shift scenes need reads of their
# own, or they keep the tool's estimate of the routes.
foreach scene $scenes {
  if {[catch {set_scene $scene} message]} {
    fail "no scene $scene: $message"
  }
  if {[catch {read_spef -corner $scene $spef_file} message]} {
    fail "scene $scene: read_spef: $message"
  }
}
set_mode func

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
    if {[llength $missing] >= 1000} break
  }
}
if {[llength $missing]} {
  set count [expr {[llength $missing] < 1000 ? [llength $missing] : "1000 or more"}]
  fail "$count loaded drivers have no wires from $spef_file, first [lindex $missing 0]"
}

# ============================================================================
# Names, units and stages
# ============================================================================

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc rule {} {
  say "   [string repeat - 96]"
}

proc ps {value} {
  format %.1f $value
}

# {instance pin} of a pin, or {"" port} of a port
proc split_pin {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list "" $name]
  }
  set cut [string last / $name]
  list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]
}

proc unit_of {instance} {
  if {$instance eq ""} {
    return top
  }
  if {[regexp {^(u_equalizer/u_[a-z_]+)/} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)[/.]} $instance -> unit]} {
    return $unit
  }
  return top
}

# Register name without its bit and the synthesis suffix: {base index}
proc register_base {instance} {
  if {![regexp {^(.+?)(?:\[(\d+)\])?(?:\$_[A-Z0-9_]+_)?$} $instance -> base index]} {
    fail "cannot read the register name $instance"
  }
  return [list $base $index]
}

# A register takes the cycle of the pipeline table (specification, section
# 3.5) at whose end it is loaded. The flat bit index of a delay line or a
# word flag gives its cycle.
set stage_rules {
  {^u_equalizer/u_control/stage_(valid|state|parity|first|last)$}                 flag
  {^u_equalizer/u_control/(state_slot|started|word_count|block_number)$}          0
  {^u_input_buffer/(read_bin|read_gray|in_empty|macro_ren_d1)$}                   0
  {^u_input_buffer/in_word$}                                                      1
  {^u_input_buffer/u_word_gate\.}                                                 1
  {^u_equalizer/u_ctle/(b0|b1)$}                                                  1
  {^u_equalizer/u_ctle/(value_s3|previous_sample|state_sample)$}                  2
  {^u_equalizer/u_ctle/g_level\[(\d)\]\.(power|source)$}                          level
  {^u_equalizer/u_ctle/prefix_value$}                                             prefix
  {^u_equalizer/u_ctle/state_power$}                                              6
  {^u_equalizer/u_ctle/(ctle_last|ctle_last_copy|projection_s8|value_s8)$}        7
  {^u_equalizer/u_ctle/(ctle_sample|slicer|state_ctle)$}                          8
  {^u_equalizer/marker$}                                                          marker
  {^u_equalizer/ctle_delayed$}                                                    delayed
  {^u_equalizer/u_dfe/(compare_s10|slicer_s10)$}                                  9
  {^u_equalizer/u_dfe/(segment_s11|slicer_s11)$}                                  10
  {^u_equalizer/u_dfe/(candidate_s12|slicer_s12)$}                                11
  {^u_equalizer/u_dfe/(group_history|decision_s13|history_s13|slicer_s13|state_history)$} 12
  {^u_equalizer/u_dfe/(equalized_s14|decision_s14|history_s14)$}                  13
  {^u_equalizer/u_dfe/(equalized_sample_s15|decision_s15|history_s15)$}           14
  {^u_equalizer/u_lms/error_sign$}                                                14
  {^u_equalizer/u_dfe/(equalized_sample|decision)$}                               15
  {^u_equalizer/u_lms/agree$}                                                     15
  {^u_equalizer/pack_word$}                                                       16
  {^u_equalizer/u_lms/(total|update|update_parity)$}                              16
  {^u_output_buffer/(hold_first|hold_second|hold_first_valid|hold_second_valid|dropping|drops_open|output_drops|last_data_cycle|fifo_count|full|empty|write_address|last_flags)$} 17
  {^u_output_buffer/u_(first|second)_gate\.}                                     17
  {^u_equalizer/u_lms/}                                                           "LMS block update"
  {^u_equalizer/u_control/}                                                       "coefficient sets and counters"
  {^u_output_buffer/}                                                             "output FIFO read and link"
  {^u_input_buffer/(u_sync_write_pointer|u_sync_drop_count|input_drops)}          "input FIFO synchronizers"
  {^u_input_buffer/}                                                              "digitizer side"
  {^(u_register_file|u_register_port|u_test_access_port|u_memory_bist|u_reset_|u_clock_switch|spare_)} "control, test and resets"
}

proc cycle {number} {
  format "cycle %02d" $number
}

proc stage_of {instance pin} {
  if {$instance eq ""} {
    if {[regexp {^(mem_data|mem_last|mem_valid)} $pin]} {
      return "output FIFO read and link"
    }
    return "control, test and resets"
  }
  if {[regexp {^(u_input_buffer|u_output_buffer)/g_macro\[\d\]\.u_sram/} $instance -> side]} {
    set write [regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} $pin]
    if {$side eq "u_input_buffer"} {
      return [expr {$write ? "digitizer side" : [cycle 0]}]
    }
    return [expr {$write ? [cycle 17] : "output FIFO read and link"}]
  }
  lassign [register_base $instance] base index
  foreach {pattern stage} $::stage_rules {
    if {![regexp $pattern $base -> first]} continue
    switch $stage {
      flag    { return [cycle [expr {$index - 1}]] }
      level   { return [cycle [expr {2 + $first}]] }
      prefix  { return [cycle [expr {2 + $index / 256}]] }
      marker  { return [cycle [expr {1 + $index / 32}]] }
      delayed { return [cycle [expr {8 + $index / 144}]] }
    }
    if {[string is integer -strict $stage]} {
      return [cycle $stage]
    }
    return $stage
  }
  fail "no pipeline stage for the endpoint $instance/$pin"
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return -
}

proc drive_of {master} {
  if {[regexp {(x[p0-9]+f?)_ASAP7} $master -> drive]} {
    return $drive
  }
  return -
}

# ============================================================================
# Paths
# ============================================================================

# {slack endpoint} of every endpoint at or below slack_max, its worst path
# only, and the path end itself for the caller's reading. Path ends live
# only until the next search, so each caller reads them before another.
proc endpoint_ends {side scene slack_max args} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max $slack_max \
              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "scene $scene: a path end has no slack: $slack"
    }
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $end]
    }
  }
  return $worst
}

# Path end as plain data, each point {name arrival driver instance master}
proc path_record {end} {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set driver [expr {[get_property $pin direction] eq "input"}]
      set instance ""
      set master ""
    } else {
      set driver [expr {[get_property $pin direction] eq "output"}]
      set instance [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
    }
    lappend points [list [get_full_name $pin] [get_property $point arrival] $driver $instance $master]
  }
  if {[llength $points] < 2} {
    fail "path to [get_full_name [get_property $end endpoint]] has fewer than two points"
  }
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] $points
}

proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {$found eq ""} {
    set found [get_ports -quiet $pattern]
  }
  if {$found eq ""} {
    fail "no pin or port $name"
  }
  return $found
}

# Launching register delay, clock network delays and reconvergence credit.
# The path points begin at the register's output, and a bound under
# -ignore_clock_latency starts at the ideal edge, so these are read from the
# path report. Each is "" where the path has none.
proc path_clocks {record scene side} {
  lassign $record start finish slack points
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -through [pin_or_port $start] -to [pin_or_port $finish] \
      -format full -digits 3 -no_line_splits
  }
  set launch ""
  set networks {}
  set reconvergence ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
      lappend networks $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set reconvergence $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time name]
              && $name eq $start} {
      set launch $delay
      set found 1
    }
  }
  if {!$found} {
    fail "no line of $start in the path report to $finish"
  }
  if {[lindex $points 0 3] eq ""} {
    set launch ""
  }
  list $launch [lindex $networks 0] [lindex $networks 1] $reconvergence
}

# Data delay, wire delay and cells of a path
proc path_detail {record scene side} {
  lassign $record start finish slack points
  set cells {}
  set wire 0.0
  set data 0.0
  lassign [path_clocks $record $scene $side] launch launch_network capture_network reconvergence
  if {$launch ne ""} {
    lassign [lindex $points 0] name arrival driver instance master
    lappend cells [list $instance $master [flavour_of $master] [drive_of $master] $launch]
    set data $launch
  }
  set previous ""
  foreach point $points {
    lassign $point name arrival driver instance master
    if {$previous ne ""} {
      lassign $previous previous_driver previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set data [expr {$data + $step}]
      if {$previous_driver} {
        set wire [expr {$wire + $step}]
      } else {
        lappend cells [list $instance $master [flavour_of $master] [drive_of $master] $step]
      }
    }
    set previous [list $driver $arrival]
  }
  list $data $wire $cells [list $launch_network $capture_network $reconvergence]
}

proc say_path {title record scene side} {
  lassign $record start finish slack
  lassign [path_detail $record $scene $side] data wire cells clocks
  lassign $clocks launch_network capture_network reconvergence
  set credit [expr {$reconvergence eq "" ? 0.0 : abs($reconvergence)}]
  set clock_loss -
  if {$launch_network ne "" && $capture_network ne ""} {
    set late [expr {$side eq "max" ? $launch_network - $capture_network : $capture_network - $launch_network}]
    set clock_loss [ps [expr {$late - $credit}]]
  }
  set counts {RVT 0 LVT 0 SLVT 0 - 0}
  set delays {RVT 0.0 LVT 0.0 SLVT 0.0 - 0.0}
  set drives {}
  foreach cell $cells {
    lassign $cell instance master flavour drive delay
    dict incr counts $flavour
    dict set delays $flavour [expr {[dict get $delays $flavour] + $delay}]
    dict incr drives $drive
  }
  set share [expr {$data > 0.0 ? 100.0 * $wire / $data : 0.0}]
  say "   $title"
  say "     from $start"
  say "     to   $finish"
  say [format "     slack %s ps, data path %s ps, wires %s ps (%.1f%%), %d cells" \
    [ps $slack] [ps $data] [ps $wire] $share [llength $cells]]
  say [format "     cells by flavour: RVT %d (%s ps), LVT %d (%s ps), SLVT %d (%s ps)" \
    [dict get $counts RVT] [ps [dict get $delays RVT]] [dict get $counts LVT] [ps [dict get $delays LVT]] \
    [dict get $counts SLVT] [ps [dict get $delays SLVT]]]
  say "     cells by drive: [join [lmap {drive count} [lsort -stride 2 $drives] { string cat $drive " " $count }] {, }]"
  if {$clock_loss ne "-"} {
    say [format "     clock network: launch %s ps, capture %s ps, reconvergence %s ps, slack lost there %s ps" \
      [ps $launch_network] [ps $capture_network] [ps $credit] $clock_loss]
  }
  foreach cell $cells {
    lassign $cell instance master flavour drive delay
    say [format "       %-30s %-5s %-5s %7s  %s" $master $flavour $drive [ps $delay] $instance]
  }
  return [list $data $wire $share [llength $cells] [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    $clock_loss]
}

# ============================================================================
# 1 Worst and total negative slack
# ============================================================================

say "GRADE TIMING  clk $clk_period ps, dig_clk $dig_clk_period ps"
say "  layout       $db_file"
say "  wires        $spef_file, read for each scene"
say "  scenes       func at slow and fast, shift at shift_slow and shift_fast"
say ""

set checks {
  func  setup slow       max
  shift setup shift_slow max
  func  hold  fast       min
  shift hold  shift_fast min
}

say "1  Worst and total negative slack (ps)"
say [format "   %-6s %-6s %-11s %10s %12s %10s" mode check scene WNS TNS failing]
rule
set failing {}
foreach {mode check scene side} $checks {
  set wns [worst_slack -$side -scene $scene]
  set tns [total_negative_slack -$side -scene $scene]
  set ends [endpoint_ends $side $scene 0.0]
  set count 0
  set sum 0.0
  dict for {name entry} $ends {
    set slack [lindex $entry 0]
    if {$slack < 0.0} {
      incr count
      set sum [expr {$sum + $slack}]
    }
  }
  if {abs($sum - $tns) > max(1.0, 0.001 * abs($tns))} {
    fail "$mode $check at $scene: the failing endpoints add up to [ps $sum] ps, the timer's TNS is [ps $tns] ps"
  }
  dict set failing $mode,$check $count
  say [format "   %-6s %-6s %-11s %10s %12s %10d" $mode $check $scene [ps $wns] [ps $tns] $count]
  puts [format "grade %s  %-5s %-5s at %-10s  WNS %8s ps  TNS %11s ps  %6d failing endpoints" \
    $grade $mode $check $scene [ps $wns] [ps $tns] $count]
}
say ""

# ============================================================================
# 2 Failing setup endpoints by unit and stage
# ============================================================================

proc group_table {title groups order} {
  say $title
  say [format "   %-34s %10s %10s %12s" group endpoints worst TNS]
  rule
  set total 0
  set total_tns 0.0
  foreach group $order {
    if {![dict exists $groups $group]} continue
    lassign [dict get $groups $group] count worst tns
    say [format "   %-34s %10d %10s %12s" $group $count [ps $worst] [ps $tns]]
    incr total $count
    set total_tns [expr {$total_tns + $tns}]
  }
  rule
  say [format "   %-34s %10d %10s %12s" total $total "" [ps $total_tns]]
  return $total
}

proc tally {groups group slack} {
  if {![dict exists $groups $group]} {
    return [dict set groups $group [list 1 $slack $slack]]
  }
  lassign [dict get $groups $group] count worst tns
  dict set groups $group [list [incr count] [expr {min($worst, $slack)}] [expr {$tns + $slack}]]
}

set setup_ends [endpoint_ends max slow -0.000001]
set by_unit {}
set by_stage {}
set unit_worst {}
set stage_worst {}
dict for {name entry} $setup_ends {
  lassign $entry slack end
  lassign [split_pin [get_property $end endpoint]] instance pin
  set unit [unit_of $instance]
  set stage [stage_of $instance $pin]
  set by_unit [tally $by_unit $unit $slack]
  set by_stage [tally $by_stage $stage $slack]
  if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $slack [path_record $end]]
  }
  if {![dict exists $stage_worst $stage] || $slack < [lindex [dict get $stage_worst $stage] 0]} {
    dict set stage_worst $stage [list $slack [path_record $end]]
  }
}

set unit_order [lsort [dict keys $by_unit]]
set stage_order [lsort [dict keys $by_stage]]
set counted [group_table "2  Failing setup endpoints at slow, func, by unit" $by_unit $unit_order]
if {$counted != [dict get $failing func,setup]} {
  fail "table 2: $counted endpoints by unit, table 1 counts [dict get $failing func,setup]"
}
say ""
set counted [group_table "2b Failing setup endpoints at slow, func, by pipeline stage" $by_stage $stage_order]
if {$counted != [dict get $failing func,setup]} {
  fail "table 2b: $counted endpoints by stage, table 1 counts [dict get $failing func,setup]"
}
say ""

# Worst slack of every stage and unit
set stage_all {}
set unit_all {}
dict for {name entry} [endpoint_ends max slow 1e9] {
  lassign $entry slack end
  lassign [split_pin [get_property $end endpoint]] instance pin
  set stage_all [tally $stage_all [stage_of $instance $pin] $slack]
  set unit_all [tally $unit_all [unit_of $instance] $slack]
}
say "2c Worst setup slack of every stage and unit at slow, func, over all their endpoints"
say [format "   %-34s %10s %10s %10s" group endpoints failing worst]
rule
foreach {groups all} [list $by_stage $stage_all $by_unit $unit_all] {
  foreach group [lsort [dict keys $all]] {
    lassign [dict get $all $group] count worst
    say [format "   %-34s %10d %10d %10s" $group $count [lindex [value_or $groups $group 0] 0] [ps $worst]]
    puts [format "grade %s  margin %-34s %6d endpoints  worst %8s ps" $grade $group $count [ps $worst]]
  }
  rule
}
say ""

# ============================================================================
# 3 Worst path of each group
# ============================================================================

# Master, flavour, drive, delay and instance of each cell
say "3  Worst setup path of each unit at slow, func"
foreach unit $unit_order {
  lassign [say_path $unit [lindex [dict get $unit_worst $unit] 1] slow max] data wire share cells rvt lvt slvt clock_loss
  puts [format "grade %s  unit  %-26s slack %8s ps  data %6s ps  wires %5.1f%%  %2d cells (RVT %d, LVT %d, SLVT %d)  clock network %s" \
    $grade $unit [ps [lindex [dict get $unit_worst $unit] 0]] [ps $data] $share $cells $rvt $lvt $slvt $clock_loss]
}
if {![llength $unit_order]} {
  say "   no failing endpoint"
}
say ""

say "3b Worst setup path of each pipeline stage at slow, func"
foreach stage $stage_order {
  lassign [say_path $stage [lindex [dict get $stage_worst $stage] 1] slow max] data wire share cells rvt lvt slvt clock_loss
  puts [format "grade %s  stage %-26s slack %8s ps  data %6s ps  wires %5.1f%%  %2d cells (RVT %d, LVT %d, SLVT %d)  clock network %s" \
    $grade $stage [ps [lindex [dict get $stage_worst $stage] 0]] [ps $data] $share $cells $rvt $lvt $slvt $clock_loss]
}
if {![llength $stage_order]} {
  say "   no failing endpoint"
}
say ""

# ============================================================================
# 4 Port paths
# ============================================================================

set port_groups {
  "dig_data and dig_valid in" -from {dig_data[*] dig_valid}
  "mem_ready in"              -from {mem_ready}
  "mem_data, mem_last, mem_valid out" -to {mem_data[*] mem_last mem_valid}
}

say "4  Port paths, setup at slow and hold at fast, func"
foreach {label direction ports} $port_groups {
  set port_list [get_ports -quiet $ports]
  if {[llength $port_list] == 0} {
    fail "no ports $ports"
  }
  foreach {check scene side} {setup slow max hold fast min} {
    set ends [endpoint_ends $side $scene 1e9 $direction $port_list]
    if {![dict size $ends]} {
      fail "$label: no timed $check path at $scene"
    }
    set worst ""
    set count 0
    dict for {name entry} $ends {
      lassign $entry slack end
      if {$slack < 0.0} {
        incr count
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $entry
      }
    }
    lassign [say_path "$label, $check at $scene: [dict size $ends] endpoints, $count failing" \
      [path_record [lindex $worst 1]] $scene $side] data wire share cells
    puts [format "grade %s  port  %-34s %-5s slack %8s ps  data %6s ps  wires %5.1f%%  %d of %d failing" \
      $grade $label $check [ps [lindex $worst 0]] [ps $data] $share $count [dict size $ends]]
  }
}
say ""

# ============================================================================
# 5 Register classes
# ============================================================================

# Classes of specification section 13.1 and their counts there
set register_classes {
  "input drop count"      80  {^u_input_buffer/(drop_bin|drop_gray|u_sync_drop_count/(stage|q)|input_drops)\[}
  "output write address"  7   {^u_output_buffer/write_address\[}
  "output read address"   7   {^u_output_buffer/read_address\[}
  "memory BIST"           302 {^u_memory_bist/}
  "core cycle count"      16  {^u_equalizer/u_control/cycle_count\[}
  "output FIFO count"     8   {^u_output_buffer/fifo_count\[}
  "block word count"      7   {^u_equalizer/u_control/word_count\[}
  "input FIFO pointers"   28  {^u_input_buffer/(write_bin|write_gray|read_bin|read_gray)\[}
  "register file"         85  {^u_register_file/}
}

set class_registers {}
set class_pins {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach {label expected pattern} $register_classes {
    if {[regexp $pattern $name]} {
      dict lappend class_registers $label $name
    }
  }
}
foreach pin [all_registers -data_pins] {
  lassign [split_pin $pin] instance
  foreach {label expected pattern} $register_classes {
    if {[regexp $pattern $instance]} {
      dict lappend class_pins $label $pin
    }
  }
}

say "5  Setup slack at slow, func, of the registers that metal fixes are likely to touch"
say [format "   %-22s %6s %14s %10s   %s" registers count specification "worst" "worst endpoint, from"]
rule
foreach {label expected pattern} $register_classes {
  set count [llength [value_or $class_registers $label {}]]
  if {!$count || ![dict exists $class_pins $label]} {
    fail "class $label: no register matches $pattern"
  }
  set ends [endpoint_ends max slow 1e9 -to [dict get $class_pins $label]]
  if {![dict size $ends]} {
    fail "class $label: no timed setup path at slow"
  }
  set worst ""
  dict for {name entry} $ends {
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
      set worst $entry
    }
  }
  lassign $worst slack end
  say [format "   %-22s %6d %14d %10s   %s, from %s" $label $count $expected [ps $slack] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  puts [format "grade %s  class %-22s %4d registers (specification %3d)  worst %8s ps" $grade $label \
    $count $expected [ps $slack]]
}
say ""

# ============================================================================
# 6 Failing hold endpoints
# ============================================================================

say "6  Failing hold endpoints at fast, both modes, by unit"
foreach {mode scene} {func fast shift shift_fast} {
  set ends [endpoint_ends min $scene -0.000001]
  set groups {}
  dict for {name entry} $ends {
    lassign $entry slack end
    lassign [split_pin [get_property $end endpoint]] instance
    set groups [tally $groups [unit_of $instance] $slack]
  }
  set counted [group_table "   $mode at $scene" $groups [lsort [dict keys $groups]]]
  if {$counted != [dict get $failing $mode,hold]} {
    fail "table 6: $counted $mode hold endpoints by unit, table 1 counts [dict get $failing $mode,hold]"
  }
}
say ""

say [format "grade %s  done in %d s, report %s" $grade [expr {[clock seconds] - $started}] $report_file]
write_report
