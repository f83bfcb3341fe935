# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only fixes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
proc um  {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

# ----------------------------------------------------------------------------
# Reach and mix
# ----------------------------------------------------------------------------

# A spare NAND2 and inverter 25 um from the logic that they join add 131 ps
# at SS, which the slowest counter register, with 144 ps of slack, still
# meets. A group's centre lay up to 2.5 um from its target, so targets keep
# 3 um of the reach in hand.
set reach       25.0
set spread       3.0
set tie_fanout  12
set core_clock  clk
set flavour     _ASAP7_75t_R

# Kind, cell and count in each group, largest first. Every 4-input NAND and
# NOR of the platform is on the dont-use list, so AND4 and OR4 serve.
set mix {
  flop   SDFHx1    1
  xor2   XOR2x1    2
  xnor2  XNOR2x1   2
  nand3  NAND3x1   1
  nor3   NOR3x1    1
  aoi22  AOI22x1   4
  oai22  OAI22x1   1
  aoi21  AOI21x1   2
  oai21  OAI21x1   2
  and4   AND4x1    5
  or4    OR4x1     5
  nand2  NAND2x1   3
  nor2   NOR2x1    3
  buf    BUFx2     1
  hold   HB1xp67   2
  inv    INVx1     6
}

set input_count 0
foreach {kind cell count} $mix {
  foreach mterm [[$db findMaster $cell$flavour] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr input_count $count
    }
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
lappend mix tielo TIELOx1 $tie_count

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Free spans of each row, {x_min x_max orient} by the row's y. Rows stop at
# the keep-out and at the macros' halos, and blockages and fences count as
# taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set reserved {}
foreach blockage [$block getBlockages] {
  lappend reserved [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend reserved {*}[$region getBoundaries]
}
foreach box $reserved {
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken [expr {$y - ($y - [[$block getCoreArea] yMin]) % $row_height}] \
      [list [$box xMin] [$box xMax]]
  }
}

set free {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set end [$box xMax]
  dict lappend row_spans $y [list $x $end]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span $spans {
    lassign $span start stop
    if {$stop <= $x || $start >= $end} continue
    if {$start > $x} {
      dict lappend free $y [list $x $start [$row getOrient]]
    }
    set x [expr {max($x, $stop)}]
  }
  if {$x < $end} {
    dict lappend free $y [list $x $end [$row getOrient]]
  }
}
set row_ys [lsort -integer [dict keys $free]]

# Nearest legal place for a cell of the given width to a point:
# {distance x y orient} or "" where no free span holds it. Rows are searched
# outward from the point's row until their distance alone is larger.
proc nearest_site {x y width} {
  global free row_ys site_width row_height
  set best ""
  set start [lsearch -sorted -integer -bisect $row_ys [expr {$y - $row_height / 2}]]
  foreach step {-1 1} {
    set first [expr {$step < 0 ? $start : $start + 1}]
    for {set index $first} {$index >= 0 && $index < [llength $row_ys]} {incr index $step} {
      set row_y [lindex $row_ys $index]
      set rise [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$best ne "" && $rise >= [lindex $best 0]} break
      foreach span [dict get $free $row_y] {
        lassign $span low high orient
        if {$high - $low < $width} continue
        set cell_x [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set cell_x [expr {$low + ($cell_x - $low) / $site_width * $site_width}]
        # A gap of one site is left to no neighbour
        if {$cell_x - $low == $site_width} {
          set cell_x $low
        } elseif {$high - $cell_x - $width == $site_width} {
          set cell_x [expr {$high - $width}]
        }
        if {$cell_x - $low == $site_width || $high - $cell_x - $width == $site_width} continue
        set distance [expr {abs($cell_x + $width / 2 - $x) + $rise}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cell_x $row_y $orient]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Group targets
# ----------------------------------------------------------------------------

# Staggered grid: rows a apart, points 2b apart along a row, every other row
# shifted by b, so that no point of the core lies farther than (a + b) / 2
# from a grid point. The fewest points that keep this within the reach,
# less the spread, are taken.
set core   [$block getCoreArea]
set width  [dbu [$core dx]]
set height [dbu [$core dy]]
set grid   ""
for {set rows 2} {$rows <= 40} {incr rows} {
  for {set columns 2} {$columns <= 40} {incr columns} {
    set a [expr {$height / ($rows - 1)}]
    set b [expr {$width / (2.0 * ($columns - 1))}]
    if {($a + $b) / 2 > $reach - $spread} continue
    set count [expr {($rows + 1) / 2 * $columns + $rows / 2 * ($columns - 1)}]
    if {$grid eq "" || $count < [lindex $grid 0]} {
      set grid [list $count $rows $columns $a $b]
    }
  }
}
lassign $grid count rows columns a b

# Each grid point moves to the nearest free site, off macros, halos and
# the keep-out
set targets {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i [expr {$j % 2}]} {$i < 2 * $columns - 1} {incr i 2} {
    set site [nearest_site [expr {[$core xMin] + [um [expr {$i * $b}]]}] \
                [expr {[$core yMin] + [um [expr {$j * $a}]]}] $site_width]
    if {$site ne ""} {
      lappend targets [list [lindex $site 1] [expr {[lindex $site 2] + $row_height / 2}]]
    }
  }
}
set grid_count [llength $targets]

# Placed standard cells, by centre
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                   [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where moved points leave cells beyond the reach, less the spread, such
# cells get targets of their own, farthest first, where a free site lies
# within that distance of them
set limit [um [expr {$reach - $spread}]]
set nearest {}
foreach cell $cells {
  lassign $cell name x y
  set near -1
  foreach target $targets {
    lassign $target target_x target_y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$near < 0 || $distance < $near} {
      set near $distance
    }
  }
  lappend nearest $near
}
set outside {}
foreach cell $cells near $nearest {
  if {$near > $limit} {
    lappend outside [list $near {*}$cell]
  }
}
foreach item [lsort -integer -index 0 -decreasing $outside] {
  lassign $item near name x y
  foreach target [lrange $targets $grid_count end] {
    lassign $target target_x target_y
    set near [expr {min($near, abs($x - $target_x) + abs($y - $target_y))}]
  }
  if {$near <= $limit} continue
  set site [nearest_site $x $y $site_width]
  if {$site eq "" || [lindex $site 0] > $limit} continue
  lappend targets [list [lindex $site 1] [expr {[lindex $site 2] + $row_height / 2}]]
}
set added [expr {[llength $targets] - $grid_count}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each cell takes the free site nearest its group's target, flops first.
# The cells are FIRM, so later legalization leaves them where they are.
set groups {}
set group_index 0
foreach target $targets {
  lassign $target target_x target_y
  set group [format g%02d $group_index]
  set members {}
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell$flavour]
    for {set index 0} {$index < $count} {incr index} {
      set site [nearest_site $target_x $target_y [$master getWidth]]
      if {$site eq ""} {
        error "spares: no free site for ${cell} in group $group"
      }
      lassign $site distance x y orient
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst

      set spans {}
      foreach span [dict get $free $y] {
        lassign $span low high
        if {$x >= $low && $x < $high} {
          if {$x > $low} {
            lappend spans [list $low $x $orient]
          }
          if {$x + [$master getWidth] < $high} {
            lappend spans [list [expr {$x + [$master getWidth]}] $high $orient]
          }
        } else {
          lappend spans $span
        }
      }
      dict set free $y $spans
    }
  }
  dict set groups $group $members
  incr group_index
}
global_connect

# Group centres, from their placed cells
set centres {}
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Every group's flops hang on the core clock, except in the group that is
# nearest to the most registers of each other clock port
set domain_of {}
dict for {group members} $groups {
  dict set domain_of $group $core_clock
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach source [get_property [get_clocks $clock] sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getName] eq $core_clock} continue
    set votes {}
    foreach iterm [[$port getNet] getITerms] {
      if {![$iterm isClocked] || [[$iterm getInst] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set chosen ""
      dict for {group centre} $centres {
        if {[dict get $domain_of $group] ne $core_clock} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$chosen eq "" || $distance < $best} {
          set chosen $group
          set best $distance
        }
      }
      dict incr votes $chosen
    }
    if {![dict size $votes]} continue
    set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set domain_of $chosen [$port getName]
  }
}

# ----------------------------------------------------------------------------
# Ties and clocks
# ----------------------------------------------------------------------------

# Every input pin goes to the nearest tie cell of its group that has room.
# Flop clock pins go to their domain's port net, so that the tree builder
# makes each flop a sink of that domain.
set tie_nets {}
set kept {}
dict for {group members} $groups {
  set ties {}
  foreach inst $members {
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      set net [odb::dbNet_create $block spare_${group}_tie_[llength $ties]]
      [$inst findITerm L] connect $net
      lassign [$inst getLocation] x y
      lappend ties [list $net $x $y 0]
      lappend tie_nets [$net getName]
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      switch [[$iterm getMTerm] getSigType] {
        CLOCK {
          $iterm connect [[$block findBTerm [dict get $domain_of $group]] getNet]
        }
        SIGNAL {
          lassign [$inst getLocation] x y
          set chosen -1
          set index 0
          foreach tie $ties {
            lassign $tie net tie_x tie_y load
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$load < $tie_fanout && ($chosen < 0 || $distance < $best)} {
              set chosen $index
              set best $distance
            }
            incr index
          }
          $iterm connect [lindex $ties $chosen 0]
          lset ties $chosen 3 [expr {[lindex $ties $chosen 3] + 1}]
        }
      }
    }
    # The tree builder stops at a dont_touch flop, so flops stay free until
    # the clock tree stage has built and repaired its trees
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept [$inst getName]
    }
  }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

# Each spare lies within a row, so outside the keep-out and the halos
set spare_count 0
dict for {group members} $groups {
  foreach inst $members {
    set box [$inst getBBox]
    set inside 0
    if {[dict exists $row_spans [$box yMin]]} {
      foreach span [dict get $row_spans [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      error "spares: [$inst getName] lies outside the rows"
    }
    incr spare_count
  }
}

set farthest 0
set far_cell ""
foreach cell $cells {
  lassign $cell name x y
  set near -1
  dict for {group centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$near < 0 || $distance < $near} {
      set near $distance
    }
  }
  if {$near > $farthest} {
    set farthest $near
    set far_cell $name
  }
}

puts [format "spares: %d groups, %d cells, farthest cell %.1f um from a group" \
  [dict size $groups] $spare_count [dbu $farthest]]
puts "spares: $grid_count targets on a grid of $rows rows and $columns columns, $added added"
dict for {group centre} $centres {
  puts [format "spares: %s  centre %6.1f %6.1f  %-8s %3d cells" $group \
    [dbu [lindex $centre 0]] [dbu [lindex $centre 1]] [dict get $domain_of $group] \
    [llength [dict get $groups $group]]]
}
if {$farthest > [um $reach]} {
  error [format "spares: %s lies %.1f um from the nearest group, beyond the reach of %.1f um" \
    $far_cell [dbu $farthest] $reach]
}
