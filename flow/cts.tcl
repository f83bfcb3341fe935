# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clock pins and timing repair
# ----------------------------------------------------------------------------

set from_stage       4_place
set analysis_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set_thread_count 8

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# ----------------------------------------------------------------------------
# Macro clock pins off the core tree
# ----------------------------------------------------------------------------

# The tree builder puts the register files on a tree of their own, clocked
# well ahead of the registers. Their pins are taken off here and hung on the
# register tree once it stands.
set core_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] != 13} {
  error "cts: expected 13 macro clock pins on clk, found [llength $macro_pins]"
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Half the skew target, since routing, the macro pins and the clock switch
# add their own. The switch's BIST gate is a gated branch of clk, which the
# builder balances against the registers, so the input macros' write pins
# land near the core latency in BIST without a tap of their own.
set tree_buffer BUFx12f_ASAP7_75t_L
set max_skew    40.0

estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -max_skew $max_skew -apply_ndr none

# A clock of ten registers or fewer is left without a tree, which sign-off
# fails, so its port gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $tree_buffer \
        -buffer_name ${port}_root -net_name ${port}_root_net
      puts "cts: $port had no tree and got one buffer"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

# Chains were stitched in placement order before the tree, so neighbours can
# hang on different leaf buffers, and each such link needs hold cells for
# the skew between them. Each domain's flops are ordered again by leaf.
scan::restitch_by_leaf

# ----------------------------------------------------------------------------
# Core tree
# ----------------------------------------------------------------------------

# Nets of the ungated core tree, from the port down through the tree's own
# buffers. Gated branches start below it.
set tree_nets {}
set pending [list $core_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Leaf buffers: tree buffers that drive register clock pins. A buffer that
# feeds only clock gates sits a level or two above the registers, since the
# gated branches start early, so it is no leaf here.
set leaf_buffers {}
foreach net $tree_nets {
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      set clocked 1
    }
  }
  if {$clocked && $driver ne ""} {
    lappend leaf_buffers $driver
  }
}
if {![llength $leaf_buffers]} {
  error "cts: the core tree has no leaf buffers"
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro pin gets a buffer of the nearest leaf's size, fed from that
# leaf's own input net, so it sits at the depth of the registers beside it.
# Leaves behind clock gates are never used, as they would gate the macro.
set index 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set master [$nearest getMaster]

  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the macro edge that holds the pin
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [um 2.0] - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + [um 2.0]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rules
# ----------------------------------------------------------------------------

# Nets of the core tree that drive only tree buffers get double width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_count 0
foreach net $tree_nets {
  set loads 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffered
    }
  }
  if {$loads && $loads == $buffered} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets on clock_trunk, $index macro clock buffers"

# ----------------------------------------------------------------------------
# Constraints of the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, and the write clocks
# behind the clock switch exist only now, so the constraints are read again,
# with the shift mode beside the functional one.
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup at both corners of both modes. Hold waits for global routes: in
# run 9 a repair to 15 ps past zero here still read -7 ps there, since the
# placement's estimate of short wires misses by that much.
set setup_margin 5.0

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

source $flow_dir/spare_clocks.tcl

save_stage 5_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $results_dir/5_cts.rpt
estimate_parasitics -placement
report_design_area > $report
foreach corner $analysis_corners {
  set out [open $report a]
  puts $out "\ncorner $corner"
  close $out
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -digits 1 >> $report
