# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

namespace eval scan {
  variable max_chain_length 270
  variable enable_fanout    24
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Scan twin of a flop master, or "" where the kit has none
proc scan::twin {master_name} {
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge rest]} {
    return ""
  }
  set twin SDF$edge$rest
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan::driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  return ""
}

# Driver of a net, looking back through buffers and inverters
proc scan::origin {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver $net]
    if {$driver eq "" || $driver eq "port"} {
      return $driver
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [scan::twin [[$inst getMaster] getName]] ne ""
        || [$inst isBlock]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $driver
}

proc scan::data_net {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Spare flops stay out of every chain, and so out of every list of flops here
proc scan::spare {inst} {
  string match spare_* [$inst getName]
}

# Register instances that all_registers gives for the options, spares left out
proc scan::registers {args} {
  set result {}
  foreach cell [all_registers {*}$args -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![spare $inst]} {
      lappend result $inst
    }
  }
  return $result
}

# Register instances by clock and edge: {clock {rise {...} fall {...}}}
proc scan::domains {} {
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      dict set result $name $edge [registers -${edge}_clock $clock -edge_triggered]
    }
  }
  return $result
}

# Reset synchronizers: the flops with asynchronous pins and the two stages behind them
proc scan::reset_sync_flops {} {
  set found {}
  foreach pin [all_registers -async_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![spare $inst]} {
      dict set found $inst 1
    }
  }
  set registers [registers -edge_triggered]
  for {set stage 0} {$stage < 2} {incr stage} {
    set added {}
    foreach inst $registers {
      if {[dict exists $found $inst]} continue
      set source [origin [data_net $inst]]
      if {$source ne "" && $source ne "port" && [dict exists $found [$source getInst]]} {
        lappend added $inst
      }
    }
    foreach inst $added {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# Flops that join the chains
proc scan::candidates {} {
  set excluded {}
  foreach inst [reset_sync_flops] {
    dict set excluded $inst 1
  }
  set result {}
  foreach inst [registers -edge_triggered] {
    if {[dict exists $excluded $inst] || [$inst isBlock]} continue
    set master [$inst getMaster]
    if {[twin [$master getName]] eq "" && ![string match SDF* [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    lappend result $inst
  }
  return $result
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan::swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [candidates] {
    set twin [twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    incr count
  }
  global_connect
  puts "scan: swapped $count flops"
  return $count
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over horizontal bands, west to east and back, of cells
# by their centres or of other items by the points given. A band height of
# sqrt(3 A / n) makes the mean step along x and across the band alike for n
# items spread over an area A.
proc scan::serpentine {items {points {}}} {
  if {[llength $items] < 2} {
    return $items
  }
  if {![llength $points]} {
    set points [lmap inst $items { centre $inst }]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $items])))}]
  set keyed {}
  foreach item $items x $xs y $ys {
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan::partition {items count} {
  set total [llength $items]
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# First synchronizer stages: registers that another clock's paths end at
proc scan::first_stages {} {
  set found {}
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} continue
      foreach path [find_timing_paths -from $from -to $to -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$pin ne "NULL" && ![spare [$pin getInst]]} {
          dict set found [$pin getInst] 1
        }
      }
    }
  }
  return $found
}

proc scan::ports {prefix} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  lmap item [lsort -integer -index 0 $ports] { lindex $item 1 }
}

proc scan::port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc scan::new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Chains by domain, stitched in placement order; returns {domain chains ...}
proc scan::stitch_chains {} {
  variable max_chain_length
  set block [ord::get_db_block]
  set db [ord::get_db]

  set members {}
  foreach inst [candidates] {
    dict set members $inst 1
  }
  set first_stages [first_stages]
  set domain_of {}
  set plan {}
  dict for {clock edges} [domains] {
    set rise {}
    set fall {}
    foreach edge {rise fall} {
      foreach inst [dict get $edges $edge] {
        if {[dict exists $members $inst]} {
          lappend $edge $inst
        }
      }
    }
    foreach inst [concat $rise $fall] {
      if {[dict exists $domain_of $inst]} {
        error "scan: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
      }
      dict set domain_of $inst $clock
    }
    set count [llength [concat $rise $fall]]
    if {$count == 0} continue
    set chain_count [expr {($count + $max_chain_length - 1) / $max_chain_length}]
    # Falling-edge flops lead each chain, so no bit is lost where the edges meet
    set fall_parts [partition [serpentine $fall] $chain_count]
    set rise_parts [partition [serpentine $rise] $chain_count]
    set chains {}
    foreach fall_part $fall_parts rise_part $rise_parts {
      lappend chains [concat $fall_part $rise_part]
    }
    dict set plan $clock $chains
  }

  set unclocked [expr {[dict size $members] - [dict size $domain_of]}]
  if {$unclocked} {
    error "scan: $unclocked scan flops have no clock domain"
  }

  set scan_in  [ports scan_in]
  set scan_out [ports scan_out]
  set needed [tcl::mathop::+ {*}[lmap {clock chains} $plan { llength $chains }]]
  if {$needed != [llength $scan_in] || $needed != [llength $scan_out]} {
    set counts [lmap {clock chains} $plan { format "%s %d" $clock [llength $chains] }]
    error "scan: [join $counts {, }] chains need $needed scan ports, the netlist has [llength $scan_in] in and [llength $scan_out] out"
  }

  set scan_enable [port_net [$block findBTerm scan_en]]
  set test_mode   [port_net [$block findBTerm test_mode]]
  set and_cell    [$db findMaster $::and_master]

  set index 0
  dict for {clock chains} $plan {
    foreach chain $chains {
      # A chain never ends on a synchronizer's first stage
      set last [expr {[llength $chain] - 1}]
      for {set position $last} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stages [lindex $chain $position]]} break
      }
      if {$position < 0} {
        error "scan: chain $index of $clock holds only first synchronizer stages"
      }
      set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

      set previous [port_net [lindex $scan_in $index]]
      set position 0
      foreach inst $chain {
        incr position
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [new_net scan_chain_${index}_$position]
          $output connect $previous
        }
      }

      # Output gated by test_mode
      set port [lindex $scan_out $index]
      set port_net [port_net $port]
      # The netlist ties the port low; its driver goes
      foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach other [$driver getITerms] {
          if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {!$driving} {
          odb::dbInst_destroy $driver
        }
      }
      set gate [odb::dbInst_create $block $and_cell scan_out_gate_$index]
      [$gate findITerm A] connect $test_mode
      [$gate findITerm B] connect $previous
      [$gate findITerm Y] connect $port_net
      lassign [centre $inst] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED

      puts [format "scan: chain %2d  %-8s %4d flops" $index $clock [llength $chain]]
      incr index
    }
  }
  global_connect
  return $plan
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Buffers in levels over the scan enable pins, each driving a local group
proc scan::enable_tree {} {
  variable enable_fanout
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::buffer_master]
  foreach mterm [$buffer getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set [string tolower [$mterm getIoType]] [$mterm getName]
  }

  set root [[$block findBTerm scan_en] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set level 0
  set buffers {}
  while {[llength $sinks] > $enable_fanout} {
    set insts [lmap iterm $sinks { $iterm getInst }]
    set by_inst {}
    foreach iterm $sinks {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set groups [partition [serpentine [lsort -unique $insts]] \
                  [expr {([llength $sinks] + $enable_fanout - 1) / $enable_fanout}]]
    set next {}
    foreach group $groups {
      # The net is named apart from its buffer. With one name for both, the
      # SPEF name map gave them one index, the reader took the net's nodes
      # for the buffer's pins, and the net stayed unannotated.
      set name scan_en_tree_${level}_[llength $next]
      set cell [odb::dbInst_create $block $buffer $name]
      set net [new_net ${name}_net]
      [$cell findITerm $output] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
      [$cell findITerm $input] connect $root
      lappend next [$cell findITerm $input]
      lappend buffers $cell
    }
    set sinks $next
    incr level
  }
  global_connect
  puts "scan: scan_en tree of [llength $buffers] buffers in $level levels"
  return $buffers
}

# ----------------------------------------------------------------------------
# Stitch again behind the clock tree
# ----------------------------------------------------------------------------

# Scan pins and gate inputs that a net reaches through buffers and
# inverters, clock inverters included, which placement's repair may have put
# on a link. The cells passed are kept in link_buffers.
proc scan::link_loads {net} {
  variable link_buffers
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && ![spare $inst]) || [string match scan_out_gate_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        dict set link_buffers [$inst getName] 1
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Chains as stitched: {input_net gate flops} for each pair of scan ports
proc scan::read_chains {} {
  set chains {}
  foreach port [ports scan_in] {
    set flops {}
    set gate ""
    set input_net ""
    set net [$port getNet]
    while {$gate eq ""} {
      set loads [link_loads $net]
      if {[llength $loads] != 1} {
        error "scan: chain from [$port getName] reaches [llength $loads] scan pins after [llength $flops] flops"
      }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      if {[string match scan_out_gate_* [$inst getName]]} {
        set gate $inst
        break
      }
      if {$input_net eq ""} {
        set input_net [$iterm getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan: [$inst getName] in a chain has no output net"
      }
    }
    lappend chains [list $input_net $gate $flops]
  }
  return $chains
}

# Flops in serpentine order of their leaf clock nets, and each leaf's own
# flops in serpentine order, so that chain neighbours share a leaf
proc scan::leaf_order {insts} {
  set groups {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set names [dict keys $groups]
  set centres {}
  foreach name $names {
    set sum_x 0
    set sum_y 0
    set members [dict get $groups $name]
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  foreach name [serpentine $names $centres] {
    lappend order {*}[serpentine [dict get $groups $name]]
  }
  return [list $order [dict size $groups]]
}

# Buffers and inverters of the old links left without loads once their
# scan pins have gone
proc scan::remove_dead_buffers {} {
  variable link_buffers
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $link_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Each domain's chains keep their ports and lengths; their flops are
# ordered again by leaf clock net
proc scan::restitch_by_leaf {} {
  variable link_buffers {}
  set first_stages [first_stages]
  set chains [read_chains]

  set domain_of {}
  dict for {clock edges} [domains] {
    foreach edge {rise fall} {
      foreach inst [dict get $edges $edge] {
        dict set domain_of $inst [list $clock $edge]
      }
    }
  }

  # Chains by domain
  set by_domain {}
  set index 0
  foreach chain $chains {
    lassign $chain input_net gate flops
    set clock [lindex [dict get $domain_of [lindex $flops 0]] 0]
    foreach inst $flops {
      if {[lindex [dict get $domain_of $inst] 0] ne $clock} {
        error "scan: chain $index mixes $clock with [dict get $domain_of $inst]"
      }
    }
    dict lappend by_domain $clock $index
    incr index
  }

  # Every scan pin of the chains goes
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      [$inst findITerm SI] disconnect
    }
    [[lindex $chain 1] findITerm B] disconnect
  }

  set same_leaf 0
  set links 0
  dict for {clock indices} $by_domain {
    set rise {}
    set fall {}
    foreach index $indices {
      foreach inst [lindex $chains $index 2] {
        lappend [lindex [dict get $domain_of $inst] 1] $inst
      }
    }
    set count [llength $indices]
    lassign [leaf_order $fall] fall_order fall_leaves
    lassign [leaf_order $rise] rise_order rise_leaves
    set fall_parts [partition $fall_order $count]
    set rise_parts [partition $rise_order $count]

    foreach index $indices fall_part $fall_parts rise_part $rise_parts {
      lassign [lindex $chains $index] input_net gate
      set chain [concat $fall_part $rise_part]

      # A chain never ends on a synchronizer's first stage
      set last [expr {[llength $chain] - 1}]
      for {set position $last} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stages [lindex $chain $position]]} break
      }
      if {$position < 0} {
        error "scan: chain $index of $clock holds only first synchronizer stages"
      }
      set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

      set previous $input_net
      set previous_leaf ""
      set position 0
      foreach inst $chain {
        incr position
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$position > 1} {
          incr links
          if {$leaf eq $previous_leaf} {
            incr same_leaf
          }
        }
        set previous_leaf $leaf
        set output [$inst findITerm QN]
        set previous [$output getNet]
      }
      [$gate findITerm B] connect $previous
      lassign [centre [lindex $chain end]] x y
      $gate setLocation $x $y
      puts [format "scan: chain %2d  %-8s %4d flops, restitched" $index $clock [llength $chain]]
    }
  }
  set removed [remove_dead_buffers]
  global_connect
  puts "scan: $same_leaf of $links links within one leaf clock net, $removed buffers removed"
}
