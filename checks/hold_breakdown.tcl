# ----------------------------------------------------------------------------
# hold_breakdown.tcl
# Hold cells of a routed layout by what they serve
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
  say "FAIL  hold_breakdown  $message"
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

set report_file [need_env HOLD_REPORT]
set db_file     [file normalize [need_file [need_env HOLD_DB]]]
set spef_file   [need_file [need_env HOLD_SPEF]]
need_file [need_env SDC]
need_file [need_env SHIFT_SDC]
if {[file extension $db_file] ne ".odb"} {
  fail "HOLD_DB is no .odb file: $db_file"
}

# ============================================================================
# Layout, corners and modes
# ============================================================================

set analysis_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set_thread_count 4
read_libraries $analysis_corners
read_db $db_file

# Both modes as the flow reads them once the tree stands, by its own
# procedure. The functional scenes keep the corner names.
set ::clock_tree_built 1
set ::corner_libs {}
foreach corner $analysis_corners {
  dict set ::corner_libs $corner [corner_libraries $corner]
}
source [need_file [file join [need_env CHECK_FLOW] modes.tcl]]
read_modes

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set scenes {}
foreach corner $analysis_corners {
  dict set scenes $corner "func $corner"
}
foreach corner $analysis_corners {
  dict set scenes shift_$corner "shift $corner"
}

# read_spef -corner takes a scene, so the shift scenes need reads of their
# own, or they keep the tool's estimate of the routes. One extraction serves
# both corners.
foreach scene [dict keys $scenes] {
  if {[catch {set_scene $scene} message]} {
    fail "no scene $scene: $message"
  }
  if {[catch {read_spef -corner $scene $spef_file} message]} {
    fail "scene $scene: read_spef: $message"
  }
}

# Every driver that has loads must carry wires. The count is not kept per
# scene, and every scene reads the same file, so one count covers them all.
# Drivers without loads, such as a full adder's unused carry, have none.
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
# Cell classes
# ============================================================================

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc leaf {name} {
  lindex [split $name /] end
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Kind of each master from its Liberty view: pass (buffer or inverter),
# sequential, clock gate, tie or other
set master_kinds {}
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::master_kinds $name]} {
    return [dict get $::master_kinds $name]
  }
  set kind other
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind block
  } elseif {$cell eq ""} {
    set kind none
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind sequential
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind pass
  } elseif {[string match TIE* $name]} {
    set kind tie
  }
  dict set ::master_kinds $name $kind
  return $kind
}

# Name classes of cells that layout adds, with what each repairs
set added_classes {
  rebuffer      {^rebuffer\d+$}     {setup: buffers of timing repair}
  remap         {^remap\d+$}        {setup: logic cones rebuilt by timing repair}
  split         {^split\d+$}        {setup: loads split off a critical net}
  clone         {^clone\d+$}        {setup: cloned gates}
  max_cap       {^max_cap\d+$}      {design: capacitance}
  max_length    {^max_length\d+$}   {design: wire length}
  load_slew     {^load_slew\d+$}    {design: slew at the loads}
  wire          {^wire\d+$}         {design: long wires}
  fanout        {^fanout\d+$}       {design: fanout}
  tie           {}                  {design: tie cells copied for fanout and wire}
  input         {^input\d+$}        {port buffering of inputs (buffer_ports)}
  output        {^output\d+$}       {port buffering of outputs (buffer_ports)}
  port          {_port\d*$}         {port buffering of bare ports (flow)}
  scan_en_tree  {^scan_en_tree_}    {scan enable tree (scan insertion)}
  scan_out_gate {^scan_out_gate_}   {scan outputs gated by test_mode (scan insertion)}
}

# Copies of a tie cell keep its name with a number added.
proc tie_copy {inst} {
  if {![regexp {^(.+)_\d+$} [$inst getName] -> base]} {
    return 0
  }
  expr {[$::block findInst $base] ne "NULL"}
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    return fill
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  set name [leaf [$inst getName]]
  if {[regexp {^hold\d+$} $name]} {
    return hold
  }
  if {[regexp {^(clkbuf_|clkload|macro_clock_buffer_)|^[a-z_]+_root\d*$} $name]} {
    return clock
  }
  foreach {class pattern purpose} $::added_classes {
    if {$class eq "tie"} {
      if {[master_kind $master] eq "tie" && [tie_copy $inst]} {
        return added:tie
      }
    } elseif {[regexp $pattern $name]} {
      return added:$class
    }
  }
  # A name that the tool generated, of a class that is not listed
  if {[regexp {^([A-Za-z_]+)\d+$} $name -> stem]} {
    return added:$stem*
  }
  return netlist
}

set hold_cells {}
set counts {}
set added_area {}
set spare_holds 0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class eq "hold"} {
    lappend hold_cells $inst
  } elseif {$class eq "spare"} {
    if {[regexp {^HB\d} [[$inst getMaster] getName]]} {
      incr spare_holds
    }
  } elseif {[string match added:* $class]} {
    dict set added_area $class [expr {[value_or $added_area $class 0.0] + [area [$inst getMaster]]}]
  }
}
set hold_count [llength $hold_cells]
if {$hold_count == 0} {
  fail "no hold cell (hold<N>) in $db_file"
}

# ============================================================================
# Endpoints served
# ============================================================================

# Timer name of a pin or port from the database's escaped one
proc key_of {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

proc passes {inst} {
  if {[master_kind [$inst getMaster]] ne "pass" && ![regexp {^hold\d+$} [leaf [$inst getName]]]} {
    return 0
  }
  expr {[signal_input $inst] ne "" && [signal_output $inst] ne ""}
}

# Endpoint classes in the fixed order that a cell serving several takes
set class_order {scan flop macro port other}
set class_titles {
  scan  "scan SI pin"
  flop  "flop data pin"
  macro "macro input"
  port  "output port"
  other "other"
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [master_kind [$inst getMaster]] {
    block {
      return {macro {}}
    }
    gate {
      return {other "clock gate enable"}
    }
    sequential {
      if {[$iterm isClocked]} {
        return {other "flop clock pin"}
      }
      switch $pin {
        SI {return {scan {}}}
        SE {return {other "scan enable"}}
        RESET - SET {return {other "set or reset pin"}}
      }
      return {flop {}}
    }
  }
  return {other "logic input"}
}

# {key class detail} of every endpoint reached from a net
set reach_memo {}
proc reached {net} {
  set id [$net getId]
  if {[dict exists $::reach_memo $id]} {
    return [dict get $::reach_memo $id]
  }
  dict set ::reach_memo $id {}
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set next [[signal_output $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[reached $next]
      }
      continue
    }
    lassign [endpoint_class $iterm] class detail
    lappend found [list [key_of $iterm] $class $detail]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list [string map {\\ {}} [$bterm getName]] port {}]
    }
  }
  set found [lsort -unique $found]
  dict set ::reach_memo $id $found
  return $found
}

set served {}
set endpoint_info {}
foreach inst $hold_cells {
  set output [signal_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    fail "hold cell [$inst getName] drives no net"
  }
  set endpoints [reached [$output getNet]]
  if {![llength $endpoints]} {
    fail "hold cell [$inst getName] reaches no endpoint"
  }
  dict set served $inst $endpoints
  foreach endpoint $endpoints {
    lassign $endpoint key class detail
    dict set endpoint_info $key [list $class $detail]
  }
}

# ============================================================================
# Hold slack of every endpoint, by scene
# ============================================================================

# {key {scene {slack clock requirement}}} from the worst hold path to each
# timed endpoint, in ps
set timing {}
foreach scene [dict keys $scenes] {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "scene $scene: no hold path found"
  }
  foreach end $ends {
    set key [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $timing $key $scene] && [lindex [dict get $timing $key $scene] 0] <= $slack} continue
    set clock [get_property $end endpoint_clock]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    dict set timing $key $scene [list $slack $clock_name [expr {[$end margin] * 1e12}]]
  }
}

# Pins inside a path, such as a gate input, take the worst path through them.
foreach key [dict keys $endpoint_info] {
  if {[dict exists $timing $key]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $key]]
  if {$pin eq ""} continue
  foreach scene [dict keys $scenes] {
    set ends [find_timing_paths -through $pin -path_delay min -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
      dict set timing $key $scene [list [get_property $end slack] $clock_name [expr {[$end margin] * 1e12}]]
    }
  }
}

# Worst scene of an endpoint, with the scenes that tie with it: {label slack clock requirement}
set tie_ps 0.005
proc binding {key} {
  if {![dict exists $::timing $key]} {
    return {"no hold check" "" none ""}
  }
  set by_scene [dict get $::timing $key]
  set worst ""
  dict for {scene values} $by_scene {
    if {$worst eq "" || [lindex $values 0] < [lindex $worst 1]} {
      set worst [list $scene {*}$values]
    }
  }
  set tied {}
  foreach scene [dict keys $::scenes] {
    if {[dict exists $by_scene $scene] && [lindex [dict get $by_scene $scene] 0] - [lindex $worst 1] <= $::tie_ps} {
      lappend tied [dict get $::scenes $scene]
    }
  }
  list [join $tied " = "] {*}[lrange $worst 1 end]
}

set endpoint_binding {}
foreach key [dict keys $endpoint_info] {
  dict set endpoint_binding $key [binding $key]
}

# ============================================================================
# One endpoint for each hold cell
# ============================================================================

# A cell serving several endpoints counts at the first class of the order,
# and within it at the worst slack.
proc rank {endpoint} {
  lassign $endpoint key class
  set slack [lindex [dict get $::endpoint_binding $key] 1]
  list [lsearch $::class_order $class] [expr {$slack eq "" ? 1e9 : $slack}] $key
}

set primary {}
set cells_at {}
set several_endpoints 0
set several_classes 0
foreach inst $hold_cells {
  set endpoints [dict get $served $inst]
  set ranked [lmap endpoint $endpoints { rank $endpoint }]
  set ranked [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]]
  set key [lindex $ranked 0 2]
  dict set primary $inst $key
  dict lappend cells_at $key $inst
  if {[llength $endpoints] > 1} {
    incr several_endpoints
  }
  if {[llength [lsort -unique [lmap endpoint $endpoints { lindex $endpoint 1 }]]] > 1} {
    incr several_classes
  }
}

# ============================================================================
# Tables
# ============================================================================

proc check_total {table total} {
  if {$total != $::hold_count} {
    fail "table $table: total $total is not the $::hold_count hold cells found"
  }
}

proc rule {} {
  say "   [string repeat - 76]"
}

proc percent {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

say "HOLD BREAKDOWN  [file tail $db_file] with [file tail $spef_file]"
say "  layout       $db_file"
say "  wires        $spef_file, read for each scene"
say "  scenes       [join [dict values $scenes] {, }]"
say "  hold cells   $hold_count, serving [dict size $endpoint_info] endpoints"
say "  spare cells  [value_or $counts spare 0], $spare_holds of them hold buffers, left out of every table"
say ""

# ----------------------------------------------------------------------------
# 1 By endpoint class
# ----------------------------------------------------------------------------

set class_cells {}
set class_area {}
set class_counted {}
set other_details {}
dict for {inst key} $primary {
  lassign [dict get $endpoint_info $key] class detail
  dict incr class_cells $class
  dict set class_area $class [expr {[value_or $class_area $class 0.0] + [area [$inst getMaster]]}]
  dict set class_counted $class $key 1
  if {$class eq "other"} {
    dict set other_details $detail $key 1
  }
}
set class_served {}
set other_served {}
dict for {key info} $endpoint_info {
  lassign $info class detail
  dict incr class_served $class
  if {$class eq "other"} {
    dict incr other_served $detail
  }
}

say "1  Hold cells by the class of endpoint that they serve"
say [format "   %-22s %8s %6s %10s %10s %10s" class cells % "area um2" served "counted at"]
rule
set total 0
set total_area 0.0
set total_counted 0
foreach class $class_order {
  set cells [value_or $class_cells $class 0]
  set cell_area [value_or $class_area $class 0.0]
  set counted [dict size [value_or $class_counted $class {}]]
  say [format "   %-22s %8d %6.1f %10.2f %10d %10d" [dict get $class_titles $class] $cells \
    [percent $cells $hold_count] $cell_area [value_or $class_served $class 0] $counted]
  incr total $cells
  incr total_counted $counted
  set total_area [expr {$total_area + $cell_area}]
}
rule
say [format "   %-22s %8d %6.1f %10.2f %10d %10d" total $total [percent $total $hold_count] $total_area \
  [dict size $endpoint_info] $total_counted]
check_total 1 $total
say "   served: endpoints that hold cells reach; counted at: those where a cell is counted"
say "   $several_endpoints cells reach more than one endpoint, $several_classes reach more than one class"
if {[dict size $other_served]} {
  say "   other, served: [join [lmap {detail count} $other_served { format "%d %s" $count $detail }] {, }]"
  set counted [lmap {detail keys} $other_details { format "%d %s" [dict size $keys] $detail }]
  say "   other, counted at: [join $counted {, }]"
}
say ""

# ----------------------------------------------------------------------------
# 2 By capturing clock
# ----------------------------------------------------------------------------

set clock_cells {}
set clock_counted {}
dict for {inst key} $primary {
  set clock [lindex [dict get $endpoint_binding $key] 2]
  dict incr clock_cells $clock
  dict incr clock_cells $clock:[lindex [dict get $endpoint_info $key] 0]
  dict set clock_counted $clock $key 1
}
set columns [concat {clock cells % "counted at"} $class_order]
say "2  Hold cells by the clock that captures at their endpoint (worst scene), and by class"
say [format "   %-16s %8s %6s %10s %7s %7s %7s %7s %7s" {*}$columns]
rule
set total 0
set total_counted 0
foreach clock [lsort [lmap key [dict keys $clock_cells] { if {[string match *:* $key]} continue; set key }]] {
  set cells [dict get $clock_cells $clock]
  set counted [dict size [dict get $clock_counted $clock]]
  set by_class [lmap class $class_order { value_or $clock_cells $clock:$class 0 }]
  say [format "   %-16s %8d %6.1f %10d %7d %7d %7d %7d %7d" $clock $cells [percent $cells $hold_count] $counted \
    {*}$by_class]
  incr total $cells
  incr total_counted $counted
}
rule
set by_class [lmap class $class_order { value_or $class_cells $class 0 }]
say [format "   %-16s %8d %6.1f %10d %7d %7d %7d %7d %7d" total $total [percent $total $hold_count] $total_counted \
  {*}$by_class]
check_total 2 $total
say ""

# ----------------------------------------------------------------------------
# 3 By binding scene, and slack there
# ----------------------------------------------------------------------------

set scene_cells {}
set scene_counted {}
dict for {inst key} $primary {
  set label [lindex [dict get $endpoint_binding $key] 0]
  dict incr scene_cells $label
  dict set scene_counted $label $key 1
}
say "3  Hold cells by the scene that binds their endpoint (scenes within $tie_ps ps share a row)"
say [format "   %-34s %8s %6s %10s" scene cells % "counted at"]
rule
set total 0
set total_counted 0
foreach label [lsort [dict keys $scene_cells]] {
  set cells [dict get $scene_cells $label]
  set counted [dict size [dict get $scene_counted $label]]
  say [format "   %-34s %8d %6.1f %10d" $label $cells [percent $cells $hold_count] $counted]
  incr total $cells
  incr total_counted $counted
}
rule
say [format "   %-34s %8d %6.1f %10d" total $total [percent $total $hold_count] $total_counted]
check_total 3 $total
say ""

set bins {{"below 0" -1e9 0} {"0 to 5" 0 5} {"5 to 10" 5 10} {"10 to 15" 10 15} {"15 to 20" 15 20}
          {"20 to 25" 20 25} {"25 to 30" 25 30} {"30 and more" 30 1e9}}
proc bin_of {value bins} {
  if {$value eq ""} {
    return "no hold check"
  }
  foreach bin $bins {
    lassign $bin label low high
    if {$value >= $low && $value < $high} {
      return $label
    }
  }
  return "no hold check"
}

set slack_served {}
set slack_cells {}
dict for {key info} $endpoint_info {
  dict incr slack_served [bin_of [lindex [dict get $endpoint_binding $key] 1] $bins]
}
dict for {inst key} $primary {
  dict incr slack_cells [bin_of [lindex [dict get $endpoint_binding $key] 1] $bins]
}
say "3b Hold slack of the endpoints served, in their binding scene (ps)"
say [format "   %-22s %10s %8s %6s" slack served cells %]
rule
set total 0
set total_served 0
foreach label [concat [lmap bin $bins { lindex $bin 0 }] [list "no hold check"]] {
  set cells [value_or $slack_cells $label 0]
  set count [value_or $slack_served $label 0]
  if {$label eq "no hold check" && !$count} continue
  say [format "   %-22s %10d %8d %6.1f" $label $count $cells [percent $cells $hold_count]]
  incr total $cells
  incr total_served $count
}
rule
say [format "   %-22s %10d %8d %6.1f" total $total_served $total [percent $total $hold_count]]
check_total 3b $total
set slacks [lsort -real [lmap key [dict keys $endpoint_info] {
  set slack [lindex [dict get $endpoint_binding $key] 1]
  if {$slack eq ""} continue
  set slack
}]]
if {![llength $slacks]} {
  fail "no endpoint served by a hold cell has a hold check"
}
say [format "   worst %.1f ps, median %.1f ps over %d timed endpoints" [lindex $slacks 0] \
  [lindex $slacks [expr {[llength $slacks] / 2}]] [llength $slacks]]
set untimed [lmap key [dict keys $endpoint_info] {
  if {[lindex [dict get $endpoint_binding $key] 1] ne ""} continue
  set key
}]
if {[llength $untimed]} {
  say "   no hold check in any scene: [join [lrange $untimed 0 4] {, }]"
}
say ""

# ----------------------------------------------------------------------------
# 4 Cells per endpoint, and masters
# ----------------------------------------------------------------------------

set length_endpoints {}
set length_cells {}
set longest 0
dict for {key insts} $cells_at {
  set length [llength $insts]
  set longest [expr {max($longest, $length)}]
  set label [expr {$length >= 5 ? "5 and more" : $length}]
  dict incr length_endpoints $label
  dict incr length_cells $label $length
}
say "4  Hold cells counted at each endpoint"
say [format "   %-22s %10s %8s %6s" "cells per endpoint" endpoints cells %]
rule
set total 0
set total_endpoints 0
foreach label {1 2 3 4 "5 and more"} {
  set cells [value_or $length_cells $label 0]
  set count [value_or $length_endpoints $label 0]
  say [format "   %-22s %10d %8d %6.1f" $label $count $cells [percent $cells $hold_count]]
  incr total $cells
  incr total_endpoints $count
}
rule
say [format "   %-22s %10d %8d %6.1f" total $total_endpoints $total [percent $total $hold_count]]
check_total 4 $total
say "   longest: $longest cells at one endpoint"
say ""

set master_cells {}
foreach inst $hold_cells {
  dict incr master_cells [[$inst getMaster] getName]
}
say "4b Hold cells by master"
say [format "   %-22s %8s %6s %10s" master cells % "area um2"]
rule
set total 0
set total_area 0.0
foreach {name cells} [lsort -stride 2 -index 1 -integer -decreasing $master_cells] {
  set cell_area [expr {$cells * [area [[ord::get_db] findMaster $name]]}]
  say [format "   %-22s %8d %6.1f %10.2f" $name $cells [percent $cells $hold_count] $cell_area]
  incr total $cells
  set total_area [expr {$total_area + $cell_area}]
}
rule
say [format "   %-22s %8d %6.1f %10.2f" total $total [percent $total $hold_count] $total_area]
check_total 4b $total
say ""

# ----------------------------------------------------------------------------
# 5 Scan links
# ----------------------------------------------------------------------------

# Latency of each register's active edge at its clock pin, midway between
# early and late arrival, in ps
proc latencies {scene} {
  set_scene $scene
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [$clock waveform]
    foreach edge {rise fall} mark {^ v} index {0 1} {
      set edge_time [expr {[lindex $waveform $index] * 1e12}]
      foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        foreach line [split $text "\n"] {
          if {![regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] \
                  -> line_clock line_mark rise_early rise_late fall_early fall_late]} continue
          if {$line_clock ne $name || $line_mark ne $mark} continue
          foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
              dict set found [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge_time}]
              break
            }
          }
        }
      }
    }
  }
  return $found
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return ""
}

# Driver of a scan input, back through buffers, inverters and hold cells:
# {kind instance hold_cells}, kind flop, port or logic
proc scan_source {net} {
  set holds {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port "" $holds]
      }
      return [list none "" $holds]
    }
    if {[regexp {^hold\d+$} [leaf [$driver getName]]]} {
      lappend holds $driver
    }
    if {[passes $driver]} {
      set net [[signal_input $driver] getNet]
      if {$net eq "NULL"} {
        return [list none "" $holds]
      }
      continue
    }
    if {[master_kind [$driver getMaster]] eq "sequential"} {
      return [list flop $driver $holds]
    }
    return [list logic $driver $holds]
  }
  return [list none "" $holds]
}

set skew_corner [lindex $analysis_corners end]
set skew_scene shift_$skew_corner
set latency [latencies $skew_scene]
if {![dict size $latency]} {
  fail "scene $skew_scene: no register clock latency found"
}

set links {}
set sources {}
set scan_holds {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL" || [master_kind [$inst getMaster]] ne "sequential"} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [scan_source [$si getNet]] kind source holds
  dict incr sources $kind
  foreach hold $holds {
    dict set scan_holds $hold 1
  }
  if {$kind ne "flop"} continue
  set launch_pin [clock_iterm $source]
  set capture_pin [clock_iterm $inst]
  if {$launch_pin eq "" || $capture_pin eq ""} {
    fail "scan link [$source getName] to [$inst getName]: a flop has no clock pin"
  }
  set launch_key [key_of $launch_pin]
  set capture_key [key_of $capture_pin]
  if {![dict exists $latency $launch_key] || ![dict exists $latency $capture_key]} {
    fail "scan link [$source getName] to [$inst getName]: no clock latency in $skew_scene"
  }
  set skew [expr {[dict get $latency $capture_key] - [dict get $latency $launch_key]}]
  set same [expr {[$launch_pin getNet] eq [$capture_pin getNet]}]
  lappend links [list $skew $same [llength $holds] [lindex [binding [key_of $si]] 1]]
}
if {![llength $links]} {
  fail "no scan link from a flop to the next flop's SI pin"
}

set skew_bins {{"below -20" -1e9 -20} {"-20 to -10" -20 -10} {"-10 to -5" -10 -5} {"-5 to 0" -5 0}
               {"0 to 5" 0 5} {"5 to 10" 5 10} {"10 to 20" 10 20} {"20 and more" 20 1e9}}
set bin_links {}
set bin_loaded {}
set bin_cells {}
foreach link $links {
  lassign $link skew same holds
  set label [bin_of $skew $skew_bins]
  dict incr bin_links $label
  dict incr bin_cells $label $holds
  if {$holds} {
    dict incr bin_loaded $label
  }
}
say "5  Scan links from a flop to the next flop's SI pin, by clock skew"
say "   (capture minus launch latency in ps, shift mode at the $skew_corner corner)"
say [format "   %-22s %8s %14s %10s" skew links "with hold cells" "hold cells"]
rule
set total_links 0
set total_loaded 0
set total_cells 0
foreach label [lmap bin $skew_bins { lindex $bin 0 }] {
  set count [value_or $bin_links $label 0]
  set loaded [value_or $bin_loaded $label 0]
  set cells [value_or $bin_cells $label 0]
  say [format "   %-22s %8d %14d %10d" $label $count $loaded $cells]
  incr total_links $count
  incr total_loaded $loaded
  incr total_cells $cells
}
rule
say [format "   %-22s %8d %14d %10d" total $total_links $total_loaded $total_cells]
say ""

set split {}
foreach link $links {
  lassign $link skew same holds
  set label [expr {$same ? "same leaf net" : "different leaf nets"}]
  dict incr split $label:links
  dict incr split $label:cells $holds
  dict lappend split $label:skews $skew
  if {$holds} {
    dict incr split $label:loaded
  }
}
say "5b Scan links by the leaf clock nets of launch and capture flop"
say [format "   %-22s %8s %14s %10s %10s %20s" "clock pins on" links "with hold cells" "hold cells" cells/link \
  "mean |skew|, range"]
rule
foreach label {"same leaf net" "different leaf nets"} {
  set count [value_or $split $label:links 0]
  set cells [value_or $split $label:cells 0]
  set skews [value_or $split $label:skews {}]
  if {![llength $skews]} {
    set skews 0.0
  }
  set sizes [lmap skew $skews { expr {abs($skew)} }]
  set spread [format "%.1f, %.1f to %.1f" [expr {[tcl::mathop::+ {*}$sizes] / [llength $sizes]}] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  say [format "   %-22s %8d %14d %10d %10.2f %20s" $label $count [value_or $split $label:loaded 0] \
    $cells [expr {$count ? double($cells) / $count : 0.0}] $spread]
}
rule
say [format "   %-22s %8d %14d %10d %10.2f" total $total_links $total_loaded $total_cells \
  [expr {double($total_cells) / $total_links}]]
proc median {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return "-"
  }
  format %.1f [lindex $values [expr {[llength $values] / 2}]]
}
set bare_slacks {}
set padded_slacks {}
foreach link $links {
  lassign $link skew same holds slack
  if {$slack eq ""} continue
  lappend [expr {$holds ? "padded_slacks" : "bare_slacks"}] $slack
}
say "   median hold slack at the SI pin: [median $bare_slacks] ps on links without hold cells,\
  [median $padded_slacks] ps on links with them"
say "   SI pins driven from: [join [lmap {kind count} $sources { format "%s %d" $kind $count }] {, }]"

# Each hold cell that reaches an SI pin lies behind exactly one driver.
set scan_served 0
foreach inst $hold_cells {
  if {"scan" in [lmap endpoint [dict get $served $inst] { lindex $endpoint 1 }]} {
    incr scan_served
  }
}
say "   hold cells behind SI pins: [dict size $scan_holds], on flop links $total_cells"
if {[dict size $scan_holds] != $scan_served} {
  fail "table 5: [dict size $scan_holds] hold cells lie behind SI pins, $scan_served reach one"
}
if {[value_or $class_cells scan 0] != $scan_served} {
  fail "table 5: $scan_served hold cells reach SI pins, table 1 counts [value_or $class_cells scan 0] there"
}
say ""

# ----------------------------------------------------------------------------
# 6 Other cells that layout adds
# ----------------------------------------------------------------------------

say "6  Cells that layout adds, other than hold cells and clock tree cells"
say [format "   %-16s %8s %10s   %s" class cells "area um2" repairs]
rule
set total 0
set total_area 0.0
set absent {}
set purposes {}
foreach {class pattern purpose} $added_classes {
  dict set purposes added:$class $purpose
}
set listed [lmap {class pattern purpose} $added_classes { string cat added: $class }]
set unlisted [lsort [lmap key [dict keys $counts] {
  if {![regexp {^added:.*\*$} $key]} continue
  set key
}]]
foreach class [concat $listed $unlisted] {
  set count [value_or $counts $class 0]
  if {!$count} {
    lappend absent [string range $class 6 end]
    continue
  }
  set cell_area [dict get $added_area $class]
  say [format "   %-16s %8d %10.2f   %s" [string range $class 6 end] $count $cell_area \
    [value_or $purposes $class "not known: a generated name of no listed class"]]
  incr total $count
  set total_area [expr {$total_area + $cell_area}]
}
rule
say [format "   %-16s %8d %10.2f" total $total $total_area]
if {[llength $absent]} {
  say "   no cells of the classes [join $absent {, }]"
}
set netlist [value_or $counts netlist 0]
set clock_count [value_or $counts clock 0]
set placed [expr {$netlist + $hold_count + $clock_count + $total}]
say ""
say "6b Placed standard cells"
say [format "   %-34s %8s" class cells]
rule
say [format "   %-34s %8d" "netlist cells (names kept)" $netlist]
say [format "   %-34s %8d" "hold cells" $hold_count]
say [format "   %-34s %8d" "clock tree cells" $clock_count]
say [format "   %-34s %8d" "other added cells (table 6)" $total]
rule
say [format "   %-34s %8d" total $placed]
say "   not counted: [value_or $counts spare 0] spare cells, [value_or $counts fill 0] fill, tap and end cap cells,\
  [value_or $counts macro 0] macros"
if {$placed + [value_or $counts spare 0] + [value_or $counts fill 0] + [value_or $counts macro 0]
    != [llength [$block getInsts]]} {
  fail "table 6b: the classes do not add up to the [llength [$block getInsts]] instances"
}
say ""

# ----------------------------------------------------------------------------
# 7 Macro inputs
# ----------------------------------------------------------------------------

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [master_kind [[$iterm getInst] getMaster]] eq "tie"} {
      return 1
    }
  }
  return 0
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  set low [format %.1f [tcl::mathfunc::min {*}$values]]
  set high [format %.1f [tcl::mathfunc::max {*}$values]]
  expr {$low eq $high ? $low : "$low to $high"}
}

set groups {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
    incr macro_pins
    set group "[[$inst getMaster] getName] [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]"
    set key [key_of $iterm]
    set net [$iterm getNet]
    dict incr groups $group:pins
    if {$net eq "NULL"} {
      dict incr groups $group:open
      continue
    }
    if {[driven_by_tie $net]} {
      dict incr groups $group:tied
    }
    if {[dict exists $timing $key]} {
      dict incr groups $group:timed
      lassign [binding $key] label slack clock requirement
      dict lappend groups $group:slacks $slack
      dict lappend groups $group:requirements $requirement
    }
    if {[dict exists $cells_at $key]} {
      dict incr groups $group:served
      dict incr groups $group:cells [llength [dict get $cells_at $key]]
    }
  }
}
if {!$macro_pins} {
  fail "no register-file input pin found"
}

say "7  Register-file inputs (clock pins left out)"
say [format "   %-30s %5s %5s %5s %6s %6s %6s %8s %12s" "macro and pin" pins tied timed served cells \
  cells/ "worst" "library"]
say [format "   %-30s %5s %5s %5s %6s %6s %6s %8s %12s" "" "" "" "" pins "" pin "slack" "hold time"]
rule
set names [lsort -unique [lmap key [dict keys $groups] { lindex [split $key :] 0 }]]
foreach field {pins tied timed served cells} {
  set sum($field) 0
}
set all_slacks {}
set all_requirements {}
foreach group $names {
  foreach field {pins tied timed served cells} {
    set value($field) [value_or $groups $group:$field 0]
    incr sum($field) $value($field)
  }
  set slacks [value_or $groups $group:slacks {}]
  set requirements [value_or $groups $group:requirements {}]
  lappend all_slacks {*}$slacks
  lappend all_requirements {*}$requirements
  say [format "   %-30s %5d %5d %5d %6d %6d %6s %8s %12s" $group $value(pins) $value(tied) $value(timed) \
    $value(served) $value(cells) \
    [expr {$value(served) ? [format %.1f [expr {double($value(cells)) / $value(served)}]] : "-"}] \
    [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
    [spread $requirements]]
}
rule
say [format "   %-30s %5d %5d %5d %6d %6d %6s %8s %12s" total $sum(pins) $sum(tied) $sum(timed) $sum(served) \
  $sum(cells) [expr {$sum(served) ? [format %.1f [expr {double($sum(cells)) / $sum(served)}]] : "-"}] \
  [expr {[llength $all_slacks] ? [format %.1f [tcl::mathfunc::min {*}$all_slacks]] : "-"}] \
  [spread $all_requirements]]
say "   slack and hold time in the scene that binds each pin, ps"
if {$sum(cells) != [value_or $class_cells macro 0]} {
  fail "table 7: $sum(cells) hold cells at macro inputs, table 1 counts [value_or $class_cells macro 0]"
}
say ""

say [format "PASS  hold_breakdown  %d hold cells, every table adds up, %d s" $hold_count \
  [expr {[clock seconds] - $started}]]
write_report
