# ----------------------------------------------------------------------------
# floorplan_check.tcl
# Holds a placed layout to the floorplan and scan targets
# ----------------------------------------------------------------------------

# Run in openroad with these environment variables:
#   CHECK_LEFS        technology LEF first, then cell and macro LEFs
#   CHECK_DEF         the layout to check
#   CHECK_STAGE       floorplan (after the flop swap) or placed (chains stitched)
#   CHECK_SIGNOFF     sign-off configuration holding power.sources
#   CHECK_FLOW        folder of the flow scripts

# ============================================================================
# Targets
# ============================================================================

set aspect_target      1.4
set aspect_tolerance   0.02
set utilization_target 52.0
set utilization_window 1.5
set keepout_um         20.0
set chain_planned      270
set chain_limit        300
set sync_first_pattern *u_sync_*.stage*
set bump_pitch_um      50.0
set pad_um             16.0
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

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

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline
# ============================================================================

foreach lef [need_env CHECK_LEFS] {
  read_lef [need_file $lef]
}
set stage [need_env CHECK_STAGE]
if {$stage ni {floorplan placed}} {
  puts "FAIL  setup  CHECK_STAGE must be floorplan or placed"
  exit 2
}
read_def [need_file [need_env CHECK_DEF]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect     [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, ratio %.3f, target %.2f" $die_width $die_height $aspect $aspect_target]

# Utilization after the flop swap, judged at the floorplan only
if {$stage eq "floorplan"} {
  set core_area  [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type   [$master getType]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0} {
    puts "FAIL  setup  core area is zero"
    exit 2
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_window}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.1f%%" \
      $utilization $core_area $cell_area $macro_area $utilization_target]
}

set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# ============================================================================
# Keep-out
# ============================================================================

set keep_x1 [expr {$die_x0 + round($keepout_um * $dbu)}]
set keep_y1 [expr {$die_y0 + round($keepout_um * $dbu)}]

proc overlaps_keepout {x0 y0 x1 y1} {
  return [expr {$x0 < $::keep_x1 && $x1 > $::die_x0 && $y0 < $::keep_y1 && $y1 > $::die_y0}]
}

proc covers_keepout {box} {
  return [expr {[$box xMin] <= $::die_x0 && [$box yMin] <= $::die_y0 \
                  && [$box xMax] >= $::keep_x1 && [$box yMax] >= $::keep_y1}]
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set hard_blockage 1
  }
}
verdict keepout_placement $hard_blockage "hard placement blockage over the ${keepout_um} um corner"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $signal_layers {
  if {[lsearch -exact $covered $layer] < 0} {
    lappend missing $layer
  }
}
verdict keepout_routing [expr {[llength $missing] == 0}] "routing blockages missing on: [expr {$missing eq {} ? {none} : $missing}]"

set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances over the keep-out [lrange $intruders 0 4]"

set supply_intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [lsearch -exact $signal_layers [$layer getName]] < 0} {
        continue
      }
      if {[overlaps_keepout [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
        incr supply_intruders
      }
    }
  }
}
verdict keepout_grid [expr {$supply_intruders == 0}] "$supply_intruders supply shapes on M1 to M7 over the keep-out"

# ============================================================================
# Pins
# ============================================================================

proc expected_side {name} {
  if {[string match dig_clk $name] || [string match dig_rst_n $name]} {
    return north
  }
  if {[string match dig_* $name]} {
    return west
  }
  if {[string match mem_* $name]} {
    return east
  }
  return north
}

set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [expected_side $name]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr placed
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west  { set ok [expr {[$box xMin] == $die_x0 && [lsearch -exact {M4 M6} $layer] >= 0}] }
        east  { set ok [expr {[$box xMax] == $die_x1 && [lsearch -exact {M4 M6} $layer] >= 0}] }
        north { set ok [expr {[$box yMax] == $die_y1 && [lsearch -exact {M5 M7} $layer] >= 0}] }
      }
      if {!$ok} {
        lappend pin_faults "$name ($layer at [um $cx], [um $cy], wanted $side)"
      }
    }
  }
  if {$placed == 0} {
    lappend pin_faults "$name (not placed)"
  }
  incr pin_count
}
verdict pin_sides [expr {[llength $pin_faults] == 0 && $pin_count > 0}] \
  "$pin_count ports, [llength $pin_faults] off their edge or layer [lrange $pin_faults 0 4]"

# ============================================================================
# Macros
# ============================================================================

set macro_faults {}
set input_macros 0
set output_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set cx     [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$master eq "fakeregfile_64x64"} {
    incr input_macros
    if {$orient ne "MY" || $cx > $die_x0 + ($die_x1 - $die_x0) / 3.0} {
      lappend macro_faults "[$inst getName] $orient at x [um $cx]"
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    incr output_macros
    if {$orient ne "R0" || $cx < $die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0} {
      lappend macro_faults "[$inst getName] $orient at x [um $cx]"
    }
  }
}
verdict macros [expr {$input_macros == 3 && $output_macros == 5 && [llength $macro_faults] == 0}] \
  "$input_macros input macros (MY, west third), $output_macros output macros (R0, east third); faults: [expr {$macro_faults eq {} ? {none} : $macro_faults}]"

# ============================================================================
# Scan chains
# ============================================================================

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock root of a flop: walk back through buffers and clock gates to a port
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return "?"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "?"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "?"
    }
    set gate   [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return "logic:$master"
    }
  }
  return "?"
}

# Next stops of a chain: the scan inputs and scan output ports that a net
# reaches through buffers, inverters and the output gates. Placement's
# repair can put a link deep in the buffer tree of a wide net: 16 levels
# were seen, so the search goes to 32.
proc chain_successors {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} {
        continue
      }
      lappend seen $current
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|INV|CKINV|HB|AND2)} $master]} {
          lappend next_frontier [output_net $inst]
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

# Follow a chain from its scan input port to a scan output port
proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  for {set step 0} {$step < 2000} {incr step} {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      return [list $flops "[llength $successors] successors"]
    }
    lassign [lindex $successors 0] kind object
    if {$kind eq "port"} {
      return [list $flops [$object getName]]
    }
    lappend flops $object
    set net [output_net $object]
  }
  return [list $flops "too long"]
}

if {$stage eq "placed"} {
  set chains 0
  set chained 0
  set longest 0
  set chain_faults {}
  set chained_spares {}
  set sync_first_ends {}
  array set domain_chains {}
  array set domain_flops {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    incr chains
    lassign [trace_chain $bterm] flops end
    set length [llength $flops]
    set spares [lmap flop $flops { if {![is_spare $flop]} continue; $flop getName }]
    foreach name $spares {
      lappend chained_spares "$name on [$bterm getName]"
    }
    set functional [expr {$length - [llength $spares]}]
    incr chained $functional
    set longest [expr {max($longest, $length)}]
    set roots {}
    foreach flop $flops {
      set root [clock_root $flop]
      if {[lsearch -exact $roots $root] < 0} {
        lappend roots $root
      }
    }
    if {![string match scan_out* $end] || $length == 0 || $length > $chain_planned || [llength $roots] != 1} {
      lappend chain_faults "[$bterm getName]: $length flops, ends $end, clocks $roots"
    } else {
      incr domain_chains($roots)
      incr domain_flops($roots) $functional
    }
    if {$length > 0 && [string match $sync_first_pattern [[lindex $flops end] getName]]} {
      lappend sync_first_ends [$bterm getName]
    }
  }

  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[is_spare $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }

  # Each domain gets ceil(flops / 270) chains
  set split_faults {}
  foreach domain [lsort [array names domain_chains]] {
    set wanted [expr {int(ceil($domain_flops($domain) / double($chain_planned)))}]
    puts "INFO  chains  $domain: $domain_chains($domain) chains, $domain_flops($domain) flops, wanted $wanted"
    if {$domain_chains($domain) != $wanted} {
      lappend split_faults "$domain has $domain_chains($domain) chains, wanted $wanted"
    }
  }
  set faults [concat [lrange $chain_faults 0 4] $split_faults]
  verdict chains [expr {$chains > 0 && [llength $chain_faults] == 0 && [llength $split_faults] == 0 && $chained == $scan_flops}] \
    "$chains chains, longest $longest (planned $chain_planned, limit $chain_limit), $chained of $scan_flops scan flops chained; faults: [expr {$faults eq {} ? {none} : $faults}]"
  verdict chain_ends [expr {[llength $sync_first_ends] == 0}] \
    "chains ending on a synchronizer's first stage: [expr {$sync_first_ends eq {} ? {none} : $sync_first_ends}]"

  # Spare flops stay off the chains, so that an ECO can take them.
  if {[llength $chained_spares]} {
    verdict spares 0 "[llength [lsort -unique [lmap item $chained_spares { lindex $item 0 }]]] of $spare_flops\
      spare scan flops on a chain: [join [lrange $chained_spares 0 4] {, }]"
  } else {
    puts "INFO  spares  $spare_flops spare scan flops, none on a chain"
  }
}

# ============================================================================
# Layers
# ============================================================================

set flow_dir [need_env CHECK_FLOW]
set layer_setting ""
foreach script [glob -nocomplain -directory $flow_dir *.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)} $line -> range]} {
      lappend layer_setting $range
    }
  }
  close $handle
}
set layer_faults [lsearch -all -inline -not -regexp $layer_setting {^M[12]-M7$}]
verdict routing_layers [expr {[llength $layer_setting] > 0 && [llength $layer_faults] == 0}] \
  "signal layer settings in the flow: [expr {$layer_setting eq {} ? {none found} : $layer_setting}]"

set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in $supply_layers} {
        incr high_signal
      }
    }
  }
}
verdict supply_layers [expr {$high_signal == 0}] "$high_signal signal shapes on M8 or M9"

# ============================================================================
# Bumps
# ============================================================================

# Each rail's sites, kept when the whole pad lies in the die and off the keep-out
proc bump_sites {x0 y0} {
  set sites {}
  set half [expr {$::pad_um / 2.0}]
  set width  [um [expr {$::die_x1 - $::die_x0}]]
  set height [um [expr {$::die_y1 - $::die_y0}]]
  for {set x $x0} {$x + $half <= $width} {set x [expr {$x + $::bump_pitch_um}]} {
    for {set y $y0} {$y + $half <= $height} {set y [expr {$y + $::bump_pitch_um}]} {
      if {$x - $half < 0 || $y - $half < 0} {
        continue
      }
      if {$x - $half < $::keepout_um && $y - $half < $::keepout_um} {
        continue
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

set vdd_sites [bump_sites 25.0 25.0]
set vss_sites [bump_sites 50.0 50.0]
puts "INFO  bumps  VDD sites: $vdd_sites"
puts "INFO  bumps  VSS sites: $vss_sites"

set handle [open [need_file [need_env CHECK_SIGNOFF]]]
set config [read $handle]
close $handle

foreach rail {VDD VSS} sites [list $vdd_sites $vss_sites] {
  if {![regexp "sources\\.$rail\\s*=\\s*(\\\[\[^\\n\]*)" $config -> list]} {
    verdict bumps_$rail 0 "no power.sources.$rail in the sign-off configuration"
    continue
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
  set fed {}
  set strays 0
  foreach {match x y} $points {
    set site_found ""
    foreach site $sites {
      lassign $site sx sy
      if {abs($x - $sx) <= $pad_um / 2.0 && abs($y - $sy) <= $pad_um / 2.0} {
        set site_found $site
      }
    }
    if {$site_found eq ""} {
      incr strays
    } elseif {[lsearch -exact $fed $site_found] < 0} {
      lappend fed $site_found
    }
  }
  verdict bumps_$rail [expr {[llength $points] > 0 && $strays == 0 && [llength $fed] == [llength $sites]}] \
    "[llength $sites] sites, [llength $fed] fed, [expr {[llength $points] / 3}] feed points, $strays off any pad"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
