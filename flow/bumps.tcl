# ----------------------------------------------------------------------------
# bumps.tcl
# Supply bump sites and their M9 feed points
# ----------------------------------------------------------------------------

set results_dir $::env(PNR_RESULTS)
read_db $results_dir/2_power_grid.odb

set block [ord::get_db_block]
proc dbu {value} { ord::dbu_to_microns $value }

# Bump array: pitch, pad size, and the first site of each rail from the die's corner
set bump_pitch 50.0
set pad_size   16.0
set first_site {VDD {25.0 25.0} VSS {50.0 50.0}}

set die [$block getDieArea]
set die_width  [dbu [expr {[$die xMax] - [$die xMin]}]]
set die_height [dbu [expr {[$die yMax] - [$die yMin]}]]

# The keep-out is the hard blockage at the die's corner
set keepout_x 0.0
set keepout_y 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout_x [dbu [expr {[$box xMax] - [$die xMin]}]]
    set keepout_y [dbu [expr {[$box yMax] - [$die yMin]}]]
  }
}
if {$keepout_x == 0.0} {
  error "bumps: no keep-out blockage at the die's corner"
}

# A site is used when its whole pad lies in the die and off the keep-out
set half [expr {$pad_size / 2.0}]
set sites {}
dict for {net start} $first_site {
  lassign $start x0 y0
  for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x - $half < 0 || $y - $half < 0} continue
      if {$x - $half < $keepout_x && $y - $half < $keepout_y} continue
      dict lappend sites $net [list $x $y]
    }
  }
}

# Feed points on each M9 strap under a pad, at its centre and a quarter pad either side
set layer [[[ord::get_db] getTech] findLayer M9]
set points {}
dict for {net net_sites} $sites {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      lappend straps [list [dbu [$wire xMin]] [dbu [$wire xMax]] [dbu [$wire yMin]] [dbu [$wire yMax]]]
    }
  }
  foreach site $net_sites {
    lassign $site x y
    set fed 0
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      set centre [expr {($x_min + $x_max) / 2.0}]
      if {$centre < $x - $half || $centre > $x + $half} continue
      foreach offset [list [expr {-$half / 2.0}] 0.0 [expr {$half / 2.0}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $y_min && $point_y <= $y_max} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "bumps: no M9 strap of $net under the pad at ($x, $y)"
    }
  }
}

# Sign-off sources, one line per rail
set handle [open $results_dir/bump_sources.toml w]
puts $handle "\[power\]"
dict for {net net_points} $points {
  puts $handle "sources.$net = \[[join $net_points {, }]\]"
}
close $handle

# Plain list of sites
set handle [open $results_dir/bump_sites.txt w]
dict for {net net_sites} $sites {
  foreach site $net_sites {
    puts $handle [format "%-4s %7.1f %7.1f" $net {*}$site]
  }
  puts "bumps: $net [llength $net_sites] sites, [llength [dict get $points $net]] feed points"
}
close $handle
