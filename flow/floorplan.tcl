# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, keep-out, macros, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The core margin is eight rows, so rails stay on the M2 track pattern. The
# channel between the output columns and the link strip are kept over 14 um
# wide, since narrower rows beside a macro get no taps.
set utilization   0.52
set aspect_ratio  1.4
set core_margin   2.16
set keepout_size  20.0
set capture_width 20.0
set channel_width 15.0
set link_width    15.0
set row_halo      2.0
set tap_distance  25.0
set input_macro   fakeregfile_64x64
set output_macro  fakeregfile_128x64

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]

# ----------------------------------------------------------------------------
# Outline from the netlist's area, counting scan flops and output gates
# ----------------------------------------------------------------------------

set swapped {}
foreach inst [scan::candidates] {
  dict set swapped $inst 1
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swapped $inst]} {
    set twin [scan::twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set and_cell [[ord::get_db] findMaster $and_master]
set gate_count [llength [scan::ports scan_out]]
set cell_area [expr {$cell_area + $gate_count * [dbu [$and_cell getWidth]] * [dbu [$and_cell getHeight]]}]

# Die of the given aspect whose core, inside the margin, gives the utilization.
# Once the outline is frozen, PNR_DIE gives its width and height instead.
if {[info exists ::env(PNR_DIE)] && $::env(PNR_DIE) ne ""} {
  lassign $::env(PNR_DIE) die_width die_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
  set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
  set die_width  [expr {$aspect_ratio * $die_height}]
}
set core_width  [expr {ceil(($die_width - 2 * $core_margin) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height - 1e-6) * $row_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Keep-out at the southwest corner
# ----------------------------------------------------------------------------

set keepout [um $keepout_size]
odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] 0 0 $keepout $keepout
}

# Rows under the keep-out start east of it
set row_start [expr {ceil($keepout_size / $site_width) * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $keepout} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {round(([dbu [$box xMax]] - $row_start) / $site_width)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [um $row_start] $y $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

# Column spread evenly over the core height, first macro at the north
proc place_column {insts x orient} {
  global core_margin core_height row_height site_width
  set count [llength $insts]
  if {!$count} return
  set height [dbu [[[lindex $insts 0] getMaster] getHeight]]
  set gap [expr {($core_height - $count * $height) / ($count + 1)}]
  if {$gap < 0} {
    error "floorplan: $count macros of $height um do not fit a core $core_height um high"
  }
  set x [expr {ceil($x / $site_width) * $site_width}]
  set top [expr {$core_margin + $core_height}]
  foreach inst $insts {
    set y [expr {$top - ($gap + $height)}]
    set y [expr {$core_margin + floor(($y - $core_margin) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set top $y
  }
}

set inputs  [macros_of $input_macro]
set outputs [macros_of $output_macro]
if {[llength $inputs] != 3 || [llength $outputs] != 5} {
  error "floorplan: expected 3 $input_macro and 5 $output_macro, found [llength $inputs] and [llength $outputs]"
}
set output_width [dbu [[[lindex $outputs 0] getMaster] getWidth]]
set east_column [expr {$die_width - $core_margin - $link_width - $output_width}]
set west_column [expr {$east_column - $channel_width - $output_width}]

# Input macros face east, toward the read side
place_column $inputs $capture_width MY

# Output macros face west, toward the packing logic
place_column [lrange $outputs 0 2] $west_column R0
place_column [lrange $outputs 3 4] $east_column R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports matching a pattern in bus order
proc bus_order {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index -1
    }
    lappend found [list $base $index $name]
  }
  lmap item [lsort -dictionary -index 0 [lsort -integer -index 1 $found]] { lindex $item 2 }
}

proc track {layer axis position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  set position [um $position]
  dbu [expr {$origin + round(double($position - $origin) / $step) * $step}]
}

# Pins spread evenly from start to end along an edge, alternating between two layers
proc spread_pins {names edge layers start end} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 [track $layer Y [expr {$end - ($along - $start)}]]] }
      east  { set location [list $die_width [track $layer Y [expr {$end - ($along - $start)}]]] }
      north { set location [list [track $layer X $along] $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set west {}
foreach name [bus_order dig_*] {
  if {$name ni $clock_ports && ![string match *rst_n $name]} {
    lappend west $name
  }
}
set east [bus_order mem_*]
set north {}
foreach name [concat $clock_ports [bus_order *rst_n] [bus_order reg_*] [bus_order tap_*] \
                [bus_order test_*] [bus_order scan_*]] {
  if {$name ni $north && $name ni $west && $name ni $east} {
    lappend north $name
  }
}
# The core reset fans out over the whole core and gates mem_valid at the
# east edge without a register between, so its pin stands mid-edge.
set north [lsearch -all -inline -not -exact $north rst_n]
set north [linsert $north [expr {[llength $north] / 2}] rst_n]

set placed [llength [concat $west $east $north]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have an edge"
}

set pin_margin $core_margin
spread_pins $west  west  {M4 M6} [expr {$keepout_size + $pin_margin}] [expr {$die_height - $pin_margin}]
spread_pins $east  east  {M4 M6} $pin_margin [expr {$die_height - $pin_margin}]
spread_pins $north north {M5 M7} $pin_margin [expr {$die_width - $pin_margin}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan::swap_flops

save_stage 1_floorplan
