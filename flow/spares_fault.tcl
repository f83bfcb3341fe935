# ----------------------------------------------------------------------------
# spares_fault.tcl
# Spare groups on a layout with cells out of reach
# ----------------------------------------------------------------------------

set ::write_clocks_before_tree 1
set from_stage 4_place
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# The placed layout's own groups go
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
set nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend nets $net
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $spares {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "spares fault: [llength $spares] spare cells and [llength $nets] nets removed"

# Planted fault: a 70 um blockage over the middle of the core takes the
# free sites from the cells under it, whose nearest group then lies beyond
# the reach. The spare script must stop on them.
set core [$block getCoreArea]
set half [ord::microns_to_dbu 35.0]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]

source $flow_dir/spares.tcl
