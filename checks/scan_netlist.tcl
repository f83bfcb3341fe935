# ----------------------------------------------------------------------------
# scan_netlist.tcl
# Netlist and traced scan chains of a layout
# ----------------------------------------------------------------------------

# Runs in openroad. CHECK_LEFS lists the technology LEF first.

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup  environment variable $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  setup  cannot read $path"
    exit 2
  }
  return $path
}

# ============================================================================
# Layout and netlist
# ============================================================================

foreach lef [need_env CHECK_LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [need_env SCAN_DEF]]
set block [ord::get_db_block]

write_verilog [need_env SCAN_NETLIST]

# ============================================================================
# Chain trace
# ============================================================================

# Driver of a net: {pin ITERM}, {port NAME} or ""
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc buffer_kind {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inverter
  }
  return ""
}

# Input port behind a net, through buffers and inverters, or ""
proc source_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver $net] kind source
    if {$kind ne "pin"} {
      return $source
    }
    set inst [$source getInst]
    if {[buffer_kind [[$inst getMaster] getName]] eq ""} {
      return ""
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return ""
}

# Walks back from a scan output port to the scan input that feeds it.
# Returns {scan_in_port flops inversions first_flop last_flop} or an error.
# A spare flop on the way is passed and listed with its chain.
proc trace_chain {bterm index} {
  global on_chain chained_spares
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set first ""
  set last ""
  set seen {}
  while {1} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      error "net [expr {$net eq {NULL} ? {none} : [$net getName]}] has no driver"
    }
    if {$kind eq "port"} {
      set port $source
      if {![string match {scan_in\[*\]} $port]} {
        error "reaches port $port"
      }
      return [list $port $flops $inversions $first $last]
    }

    set inst [$source getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      error "loops at $name"
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]

    if {[string match SDF* $master]} {
      if {[[$source getMTerm] getName] ne "QN"} {
        error "taken from pin [[$source getMTerm] getName] of $name"
      }
      incr flops
      incr inversions
      dict incr on_chain $name
      if {[string match spare_* $name]} {
        lappend chained_spares [list $index $name]
      }
      if {$last eq ""} {
        set last $name
      }
      set first $name
      set net [[$inst findITerm SI] getNet]
      continue
    }

    set kind [buffer_kind $master]
    if {$kind ne ""} {
      if {$kind eq "inverter"} {
        incr inversions
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
      continue
    }

    # The output gate: follow the input that test_mode does not drive
    if {[string match AND2* $master] && $flops == 0} {
      set chain_inputs {}
      foreach iterm [signal_inputs $inst] {
        if {[source_port [$iterm getNet]] ne "test_mode"} {
          lappend chain_inputs $iterm
        }
      }
      if {[llength $chain_inputs] != 1} {
        error "output gate $name is not gated by test_mode"
      }
      set net [[lindex $chain_inputs 0] getNet]
      continue
    }

    error "passes $name ($master)"
  }
}

proc port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    lappend outputs [list [port_index [$bterm getName]] $bterm]
  }
}
if {[llength $outputs] == 0} {
  puts "FAIL  setup  the layout has no scan_out ports"
  exit 2
}

set on_chain {}
set chained_spares {}
set table [open [need_env SCAN_CHAINS] w]
foreach item [lsort -integer -index 0 $outputs] {
  lassign $item index bterm
  if {[catch {trace_chain $bterm $index} result]} {
    puts $table "broken $index {$result}"
  } else {
    lassign $result port flops inversions first last
    puts $table [format "chain %d %d %d %d %s %s" $index [port_index $port] $flops \
                   [expr {$inversions % 2}] $first $last]
  }
}

# Every scan flop must sit on exactly one chain, and no spare on any
set scan_flops 0
set spare_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
  if {$count != 1} {
    lappend unchained [list $count [$inst getName]]
  }
}
puts $table "flops $scan_flops [llength $unchained]"
foreach item [lrange $unchained 0 9] {
  puts $table "unchained [lindex $item 0] [lindex $item 1]"
}
puts $table "spares $spare_flops [llength $chained_spares]"
foreach item $chained_spares {
  puts $table "spare [lindex $item 0] [lindex $item 1]"
}
close $table
puts "traced [llength $outputs] scan outputs over $scan_flops scan flops and $spare_flops spare scan flops"
