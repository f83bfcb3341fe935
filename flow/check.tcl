# ----------------------------------------------------------------------------
# check.tcl
# Constraint, macro, supply and chain checks after placement
# ----------------------------------------------------------------------------

set from_stage 3_global_place
source [file join [file dirname [info script]] setup.tcl]

set block    [ord::get_db_block]
set failures 0
set report   [open $results_dir/$from_stage.check w]

proc verdict {name ok detail} {
  global failures report
  set line [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The constraints are read again with every object query watched
set empty_queries {}
proc note_empty {command code result op} {
  if {$code == 0 && [llength $result] == 0} {
    lappend ::empty_queries $command
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace add execution $command leave note_empty
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace remove execution $command leave note_empty
}
verdict sdc_matches [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 4]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set lines [lsearch -all -inline -not -exact [split $text \n] ""]
set count 0
set listed {}
set unparsed {}
foreach line $lines {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } else {
    lappend unparsed $line
  }
}
verdict check_setup_output [expr {[llength $unparsed] == 0 && [llength $listed] == $count}] \
  "[llength $unparsed] unparsed lines [lrange $unparsed 0 2]"
verdict unconstrained [expr {$count == 0}] "$count unconstrained endpoints [lrange $listed 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach area $keepout {
    if {[overlap $box $area]} {
      lappend faults "$name on a placement blockage"
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] supply pins off their net [lrange $open_pins 0 4]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]}]
  verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl

# Next scan input or scan output port behind a net, looking through buffers,
# inverters and the output gates that repair or stitching put in between
proc next_link {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        switch [$pin getIoType] {
          INPUT  { incr inputs }
          OUTPUT { lappend outputs [$pin getNet] }
        }
      }
      if {$inputs == 1 || [string match scan_out_gate_* [$inst getName]]} {
        lappend queue {*}$outputs
      }
    }
  }
  return {open ""}
}

set domain_of {}
dict for {clock edges} [scan::domains] {
  foreach inst [concat [dict get $edges rise] [dict get $edges fall]] {
    dict set domain_of $inst $clock
  }
}
set chained 0
set longest 0
set faults {}
foreach bterm [scan::ports scan_in] {
  set net [$bterm getNet]
  set clocks {}
  set length 0
  while {1} {
    lassign [next_link $net] kind object
    if {$kind ne "flop" || $length > $scan::max_chain_length} break
    incr length
    set clock [expr {[dict exists $domain_of $object] ? [dict get $domain_of $object] : "none"}]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {$kind ne "port" || $length > $scan::max_chain_length || [llength $clocks] != 1} {
    lappend faults "[$bterm getName] $length flops, ends $kind, clocks $clocks"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm QN] ne "NULL"} {
    incr scan_flops
  }
}
verdict chains [expr {[llength $faults] == 0 && $chained == $scan_flops}] \
  "[llength [scan::ports scan_in]] chains, $chained of $scan_flops scan flops, longest $longest [lrange $faults 0 2]"

close $report
if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
