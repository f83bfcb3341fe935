# ----------------------------------------------------------------------------
# metal_eco.tcl
# Metal-only ECO on the spare cells of the final layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set from_stage       7_ir_eco
set analysis_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_modes
set block [ord::get_db_block]

proc microns {value} { format %.3f [ord::dbu_to_microns $value] }

# ============================================================================
# Patch
# ============================================================================

# The patch sets two lists. metal_gates holds four fields a gate: its name,
# which its new output net takes, the spare kind, its input pins each with a
# source, and the load pins moved onto its output. A source is an existing
# net, a pin INSTANCE/PIN (its net), an earlier gate, or 0 or 1 for the
# nearest spare tie cell. Inputs left out stay tied. metal_ties holds two
# fields a revision bit: the tie cell that leaves the bit's net and the one
# of the other value that takes it.
if {![info exists ::env(METAL_PATCH)] || ![file readable $::env(METAL_PATCH)]} {
  error "metal_eco: METAL_PATCH names no readable patch"
}
source $::env(METAL_PATCH)
foreach list {metal_gates metal_ties} {
  if {![info exists $list]} {
    error "metal_eco: the patch sets no $list"
  }
}
if {[llength $metal_gates] % 4 || [llength $metal_ties] % 2} {
  error "metal_eco: a gate takes four fields and a tie move two"
}

# ============================================================================
# Spares
# ============================================================================

# Kinds come from the names, as spare_g03_nand4_2 or spare_g03_tielo_0.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    dict lappend spares $kind $inst
  }
}
if {![dict size $spares]} {
  error "metal_eco: the layout has no spare cells"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_eco: [$inst getName] has no output pin"
}

# A spare is free while its output is open and every input hangs on a spare
# tie cell.
proc is_free {inst} {
  if {[[output_of $inst] getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^spare_g[0-9]+_tie(lo|hi)_} [[$other getInst] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

proc find_pin {spec} {
  set at [string last / $spec]
  set inst [$::block findInst [string range $spec 0 [expr {$at - 1}]]]
  if {$at < 1 || $inst eq "NULL"} {
    error "metal_eco: no cell for pin $spec"
  }
  set iterm [$inst findITerm [string range $spec [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $spec"
  }
  return $iterm
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

proc cell_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net is joined where it is driven.
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "metal_eco: net [$net getName] has no driver"
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Net of the spare tie cell of a value nearest to a place
proc tie_net {value place} {
  set kind [expr {$value ? "tiehi" : "tielo"}]
  if {![dict exists $::spares $kind]} {
    error "metal_eco: no spare $kind cell for a tied input"
  }
  set best ""
  foreach inst [dict get $::spares $kind] {
    set span [distance [cell_place $inst] $place]
    if {$best eq "" || $span < $best} {
      set best $span
      set tie $inst
    }
  }
  set output [output_of $tie]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $::block [$tie getName]_net]
  }
  $output getNet
}

# ============================================================================
# Edits
# ============================================================================

# Nets whose pins change are routed, and no others.
set changed [dict create]
proc mark {net} {
  dict set ::changed [$net getName] $net
}

set taken {}
set gate_nets [dict create]
set gate_places [dict create]
set gate_pins [dict create]
set used {}
foreach {gate kind inputs loads} $metal_gates {
  if {![dict exists $spares $kind]} {
    error "metal_eco: gate $gate asks for kind $kind, of which there is no spare"
  }
  if {[$block findNet $gate] ne "NULL" || [dict exists $gate_nets $gate]} {
    error "metal_eco: gate $gate takes the name of an existing net"
  }
  if {[llength $inputs] % 2} {
    error "metal_eco: gate $gate has an input without a source"
  }

  # Sources, loads and the places that the gate joins
  set places {}
  set sources {}
  foreach {pin source} $inputs {
    if {$source in {0 1}} {
      lappend sources $pin $source
      continue
    }
    if {[dict exists $gate_nets $source]} {
      set net [dict get $gate_nets $source]
      lappend places [dict get $gate_places $source]
    } elseif {[set net [$block findNet $source]] ne "NULL"} {
      lappend places [net_place $net]
    } else {
      set iterm [find_pin $source]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal_eco: source $source of gate $gate is on no net"
      }
      lappend places [pin_place $iterm]
    }
    lappend sources $pin $net
  }
  set load_pins {}
  foreach load $loads {
    set iterm [find_pin $load]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      error "metal_eco: load $load of gate $gate is no connected input"
    }
    lappend load_pins $iterm
    lappend places [pin_place $iterm]
  }
  if {![llength $places]} {
    error "metal_eco: gate $gate joins no existing logic"
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set centre [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]

  # Nearest free spare of the kind
  set spare ""
  foreach inst [dict get $spares $kind] {
    if {$inst in $taken || ![is_free $inst]} continue
    set span [distance [cell_place $inst] $centre]
    if {$spare eq "" || $span < $best} {
      set spare $inst
      set best $span
    }
  }
  if {$spare eq ""} {
    error "metal_eco: no free spare of kind $kind is left for gate $gate"
  }
  lappend taken $spare

  # Connections. Spares, their tie nets and the revision ties are dont_touch
  # against repair, which also bars any change of their connections, so the
  # mark is lifted for the edit and set again after it.
  $spare setDoNotTouch 0
  set output [odb::dbNet_create $block $gate]
  [output_of $spare] connect $output
  mark $output
  foreach {pin net} $sources {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "metal_eco: [[$spare getMaster] getName] has no input $pin for gate $gate"
    }
    if {$net in {0 1}} {
      set net [tie_net $net [cell_place $spare]]
    }
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      mark $old
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    $iterm connect $net
    mark $net
  }
  foreach iterm $load_pins {
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  $spare setDoNotTouch 1
  dict set gate_nets $gate $output
  dict set gate_places $gate [cell_place $spare]
  dict set gate_pins $gate [$spare getName]/[[[output_of $spare] getMTerm] getName]
  lassign [$spare getLocation] spare_x spare_y
  lappend used [list $gate $kind [$spare getName] [[$spare getMaster] getName] \
    [microns $spare_x] [microns $spare_y] [microns $best] [llength $load_pins]]
}

set moves {}
foreach {from to} $metal_ties {
  set from_inst [$block findInst $from]
  set to_inst [$block findInst $to]
  if {$from_inst eq "NULL" || $to_inst eq "NULL"} {
    error "metal_eco: tie move $from to $to names a missing cell"
  }
  set from_master [[$from_inst getMaster] getName]
  set to_master [[$to_inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $from_master -> from_value] || ![regexp {^TIE(HI|LO)} $to_master -> to_value]
      || $from_value eq $to_value} {
    error "metal_eco: tie move $from to $to joins no pair of opposite tie cells"
  }
  # The cell that takes the bit may drive a net of its own with no load.
  set net [[output_of $from_inst] getNet]
  set lone [[output_of $to_inst] getNet]
  foreach object [list $from_inst $to_inst $net $lone] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {$lone ne "NULL" && [$lone getITermCount] + [$lone getBTermCount] == 1 && [$lone getWire] eq "NULL"} {
    [output_of $to_inst] disconnect
    odb::dbNet_destroy $lone
    set lone NULL
  }
  if {$net eq "NULL" || $lone ne "NULL"} {
    error "metal_eco: tie move $from to $to finds the bit's net on the wrong cell"
  }
  [output_of $from_inst] disconnect
  [output_of $to_inst] connect $net
  foreach object [list $from_inst $to_inst $net] {
    $object setDoNotTouch 1
  }
  mark $net
  lappend moves [list [$net getName] $from $to]
}

# ============================================================================
# Route of the changed nets
# ============================================================================

# The changed nets keep their wires, so that the router only trims the
# branches to pins that left and adds those to new pins. The router also
# moves the wires of other nets and clock trunks to make way, whatever their
# wire type or dont_touch, so each route holds every other routed net as a
# special net whose wire lies in special wires. Its own wire is detached
# meanwhile, since the router reads both and the two copies meet as cut
# shorts. The wires go back unchanged after the route.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

# Changed nets of the other group are hidden, held without their wires.
proc hold_nets {routed {hidden {}}} {
  global block shape iterator
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $hidden [$net getName]]} {
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $net setSpecial
    if {$wire ne "NULL"} {
      $wire detach
    }
    lappend held [list $net $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Wires and vias of a net above M5
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
proc upper_shapes {net} {
  global shape iterator top_level
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
        lappend shapes "[$via getName] [$shape getViaXY]"
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  lsort $shapes
}

proc wire_length {net} {
  global shape iterator
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $length
}

proc drc_nets {file routed} {
  set nets {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name]} {
        dict set nets $name 1
      }
    }
  }
  close $in
  dict keys $nets
}

# Changed nets with wires above M5 keep them. They are routed first, with
# the top layer left at M7, since with M5 as the top the router would route
# them anew, and with the other changed nets hidden: those still reach pins
# that they lost. The other changed nets follow under M6, around them.
set lower [dict create]
set upper [dict create]
set upper_before [dict create]
dict for {name net} $changed {
  set shapes [upper_shapes $net]
  if {[llength $shapes]} {
    dict set upper $name $net
    dict set upper_before $name $shapes
  } else {
    dict set lower $name $net
  }
}
puts "metal eco: [dict size $upper] changed nets with wires above M5, [dict size $lower] under M6"

set drc_report $results_dir/8_metal_eco_drc.rpt
set violations 0
if {[dict size $upper]} {
  set held [hold_nets $upper $lower]
  detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7
  incr violations [file size $drc_report]
  release_nets $held
}

set held [hold_nets $lower]
detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer M2 -top_routing_layer M5
for {set round 1} {$round <= 2} {incr round} {
  set nets [drc_nets $drc_report $lower]
  if {![llength $nets]} break
  foreach name $nets {
    set wire [[dict get $lower $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "metal eco: round $round routes [llength $nets] nets again: [join $nets {, }]"
  detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer M2 -top_routing_layer M5 -or_seed $round
}
incr violations [file size $drc_report]
set held_count [llength $held]
release_nets $held

# Every changed net is connected, and its wires above M5 are those it had.
set length 0
set moved {}
set unrouted {}
dict for {name net} $changed {
  set before {}
  if {[dict exists $upper $name]} {
    set before [dict get $upper_before $name]
  }
  if {[upper_shapes $net] ne $before} {
    lappend moved $name
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
  incr length [wire_length $net]
}
if {[llength $moved]} {
  error "metal_eco: wires above M5 changed on [join $moved {, }]"
}
if {[llength $unrouted]} {
  error "metal_eco: nets left unrouted: [join $unrouted {, }]"
}
check_antennas

save_stage 8_metal_eco

# ============================================================================
# Reports on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_metal_eco.spef
read_spef $results_dir/8_metal_eco.spef

set report $results_dir/8_metal_eco.rpt
set out [open $report w]
puts $out "metal eco: gates on spares [llength $used], revision bits moved [llength $moves]"
puts $out "metal eco: nets routed [dict size $changed] ([dict size $upper] keep wires above M5), [microns $length] um of wire on them, nets held [format %d $held_count]"
puts $out "metal eco: router violations [expr {$violations ? "left, see [file tail $drc_report]" : "none"}]"
puts $out ""
puts $out [format "%-24s %-7s %-28s %-26s %9s %9s %11s %6s" gate kind spare master "x um" "y um" "distance um" loads]
foreach row $used {
  puts $out [format "%-24s %-7s %-28s %-26s %9s %9s %11s %6s" {*}$row]
}
puts $out ""
puts $out [format "%-32s %-28s %-28s" "revision net" "from" "to"]
foreach move $moves {
  puts $out [format "%-32s %-28s %-28s" {*}$move]
}
puts $out ""
puts $out "nets routed again: [join [lsort [dict keys $changed]] { }]"
puts $out ""
puts $out [format "%-22s %-6s %-6s %10s %10s" check mode corner "slack ps" "tns ps"]
foreach {check side mode scene} {setup -max func slow setup -max shift shift_slow hold -min func fast hold -min shift shift_fast} {
  set corner [string map {shift_ ""} $scene]
  puts $out [format "%-22s %-6s %-6s %10.1f %10.1f" $check $mode $corner \
    [sta::worst_slack $side -scene $scene] [sta::total_negative_slack $side -scene $scene]]
}
close $out

# Worst paths through each gate
dict for {gate pin} $gate_pins {
  set out [open $report a]
  puts $out "\npaths through gate $gate ($pin)"
  close $out
  report_checks -through [get_pins $pin] -path_delay max -scenes slow -format end -digits 1 >> $report
  report_checks -through [get_pins $pin] -path_delay min -scenes fast -format end -digits 1 >> $report
}
