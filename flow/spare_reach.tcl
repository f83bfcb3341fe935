# ----------------------------------------------------------------------------
# spare_reach.tcl
# Delay that a spare gate pair adds with distance
# ----------------------------------------------------------------------------

# A session on the placed layout that saves nothing. At each distance a scan
# flop drives a spare NAND2 and inverter that far east, and the inverter
# drives a scan flop beside the first one. The cost is the setup slack that
# the pair loses at SS against a direct link, on the flow's wire estimates.
set ::write_clocks_before_tree 1
set from_stage 4_place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }

set distances {0 10 20 25 30 40 50 60}
set flavour   _ASAP7_75t_R
set core      [$block getCoreArea]
set start_x   [expr {[$core xMin] + [um 40.0]}]
set start_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]

proc probe_cell {cell name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell$::flavour] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc probe_net {name driver output load input} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$driver findITerm $output] connect $net
  [$load findITerm $input] connect $net
}

set high [odb::dbNet_create $block reach_high]
set low  [odb::dbNet_create $block reach_low]
[[probe_cell TIEHIx1 reach_tie_high $start_x $start_y] findITerm H] connect $high
[[probe_cell TIELOx1 reach_tie_low $start_x $start_y] findITerm L] connect $low

# Probes, four rows apart
set probes {}
foreach distance [concat direct $distances] {
  set y [expr {$start_y + [um 1.08] * [llength $probes]}]
  set launch  [probe_cell SDFHx1 reach_${distance}_launch $start_x $y]
  set capture [probe_cell SDFHx1 reach_${distance}_capture [expr {$start_x + [um 2.0]}] $y]
  foreach flop [list $launch $capture] {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $low
    [$flop findITerm SI] connect $low
  }
  if {$distance eq "direct"} {
    probe_net reach_${distance}_link $launch QN $capture D
  } else {
    set x [expr {$start_x + [um 2.0] + [um $distance]}]
    set nand [probe_cell NAND2x1 reach_${distance}_nand $x $y]
    set inv  [probe_cell INVx1 reach_${distance}_inv [expr {$x + [um 0.4]}] $y]
    [$nand findITerm B] connect $high
    probe_net reach_${distance}_in  $launch QN $nand A
    probe_net reach_${distance}_mid $nand Y $inv A
    probe_net reach_${distance}_out $inv Y $capture D
  }
  lappend probes $distance $capture
}

estimate_parasitics -placement
foreach {distance capture} $probes {
  set pin [get_pins [$capture getName]/D]
  set slack [get_property $pin slack_max]
  if {$distance eq "direct"} {
    set direct $slack
    puts [format "reach: direct link, slack %.1f ps" $slack]
  } else {
    puts [format "reach: %2d um  cost %6.1f ps  slew at the load %6.1f ps" $distance \
      [expr {$direct - $slack}] [get_property $pin slew_max]]
  }
}
