# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement with the scan chains stitched
# ----------------------------------------------------------------------------

# The input macros' write clocks stand before the tree too
set ::write_clocks_before_tree 1
set from_stage 2_power_grid
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { ord::microns_to_dbu $value }

# ----------------------------------------------------------------------------
# Last-flag array of the output FIFO
# ----------------------------------------------------------------------------

# The 128 last flags, their write decode, their read mux and the two address
# registers form a cluster of about 660 cells with few nets to the rest, and
# without a fence the placer parked it in free space at the northwest corner,
# 110 um from the output macros whose addresses it shares. It gets a fence
# beside the middle macro of the western output column, sized for 55% of its
# area.
set anchors {}
foreach inst [$block getInsts] {
  if {[regexp {^u_output_buffer/(last_flags|last_read|read_address|write_address)} [$inst getName]]} {
    lappend anchors $inst
  }
}
if {[llength $anchors] != 143} {
  error "global place: expected 143 last-flag and address registers, found [llength $anchors]"
}

# Gates between them whose every load is inside the cluster, traced back from
# the flags and the flag read register
set members   $anchors
set in_fence  [dict create]
foreach inst $anchors {
  dict set in_fence [$inst getName] 1
}
set pending {}
foreach inst $anchors {
  if {[regexp {last_(flags|read)} [$inst getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set inst    [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || [$iterm isClocked] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      set name [$cell getName]
      if {[$driver getIoType] ne "OUTPUT" || [dict exists $in_fence $name]} continue
      if {![string match u_output_buffer/* $name] || [[$cell getMaster] isSequential]} continue
      set inside 1
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![dict exists $in_fence [[$load getInst] getName]] && [$load getInst] ne $inst} {
          set inside 0
        }
      }
      if {!$inside} continue
      dict set in_fence $name 1
      lappend members $cell
      lappend pending $cell
    }
  }
}

set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Middle macro of the western output column
set output_macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend output_macros [list [$box xMin] [$box yMin] [$box yMax]]
  }
}
set west_x [lindex [lsort -integer -index 0 $output_macros] 0 0]
set column [lsort -integer -index 1 [lsearch -all -inline -index 0 $output_macros $west_x]]
lassign [lindex $column [expr {[llength $column] / 2}]] macro_x macro_y0 macro_y1

set fence_side [expr {sqrt($area / 0.55)}]
set fence_x1   [expr {$macro_x - [um 3.0]}]
set fence_x0   [expr {$fence_x1 - [um $fence_side]}]
set fence_y0   [expr {($macro_y0 + $macro_y1) / 2 - [um [expr {$fence_side / 2}]]}]
set fence_y1   [expr {$fence_y0 + [um $fence_side]}]

set region [odb::dbRegion_create $block last_flags]
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region last_flags]
foreach inst $members {
  $group addInst $inst
}
puts [format "global place: last-flag fence %.1f x %.1f um at (%.1f, %.1f), %d cells, %.1f um2" \
  $fence_side $fence_side [ord::dbu_to_microns $fence_x0] [ord::dbu_to_microns $fence_y0] [llength $members] $area]

# ----------------------------------------------------------------------------
# Placement and chains
# ----------------------------------------------------------------------------

set density 0.60

# First placement, which sets the chain order
global_placement -density $density

# Chains and scan enable tree. The tree's buffers are kept from repair,
# which sees scan_en as a constant in functional mode.
scan::stitch_chains
foreach buffer [scan::enable_tree] {
  set_dont_touch [get_cells [$buffer getName]]
}

global_placement -incremental -timing_driven -density $density

save_stage 3_global_place
