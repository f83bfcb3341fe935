# ----------------------------------------------------------------------------
# leakage.tcl
# Leakage power of a layout by threshold flavour
# ----------------------------------------------------------------------------

# Run in openroad with LEAKAGE_DEF, the layout, and LEAKAGE_CORNER, which is
# slow unless set to typical or fast.

proc fail {message} {
  puts "FAIL  leakage  $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Nominal voltage and temperature from the header of a Liberty file
proc liberty_header {path} {
  set handle [open [need_file $path] rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle 16384]
  catch {close $handle}
  set header {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "\\m$key\\s*:\\s*(\[-+0-9.eE\]+)\\s*;" $text -> value]} {
      fail "no $key in the header of $path"
    }
    lappend header $value
  }
  return [lmap value $header { format %g $value }]
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

# ============================================================================
# Corner
# ============================================================================

# Library tag, supply (V) and temperature (C) of each corner
set corners {
  slow    {SS 0.63 100}
  typical {TT 0.70 25}
  fast    {FF 0.77 0}
}
set corner slow
if {[info exists ::env(LEAKAGE_CORNER)] && $::env(LEAKAGE_CORNER) ne ""} {
  set corner $::env(LEAKAGE_CORNER)
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corners $corner] tag volts celsius
if {![info exists ::env(LEAKAGE_DEF)] || $::env(LEAKAGE_DEF) eq ""} {
  fail "environment variable LEAKAGE_DEF is not set"
}
set def_file [need_file $::env(LEAKAGE_DEF)]

source [file join [file dirname [file normalize [info script]]] kit.tcl]
set libs [string map [list _SS_ _${tag}_] $cell_libs]

foreach lib $libs {
  lassign [liberty_header $lib] lib_volts lib_celsius
  if {abs($lib_volts - $volts) > 1e-3 || abs($lib_celsius - $celsius) > 1e-3} {
    fail "$lib states $lib_volts V and $lib_celsius C, not the $tag corner's $volts V and $celsius C"
  }
}
set macro_headers {}
foreach lib $macro_libs {
  lappend macro_headers [liberty_header $lib]
}
if {[llength [lsort -unique $macro_headers]] != 1} {
  fail "the register files' views state different corners: $macro_headers"
}
lassign [lindex $macro_headers 0] macro_volts macro_celsius
puts "leakage  layout          $def_file"
puts "leakage  corner          $corner, [llength $libs] cell libraries at $lib_volts V and $lib_celsius C"
puts "leakage  register files  typical view only, at $macro_volts V and $macro_celsius C at every corner,\
  so their share is an estimate"

# ============================================================================
# Layout
# ============================================================================

foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_lef [need_file $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef [need_file $lef]
}
read_def $def_file

# Fill, taps and end caps have no Liberty cell and no leakage in the kit.
# Every other instance must have one.
set has_liberty {}
set physical 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $has_liberty $name]} {
    dict set has_liberty $name [expr {[get_lib_cells -quiet */$name] ne ""}]
  }
  if {[dict get $has_liberty $name]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr physical
  } else {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances have no Liberty cell, first [lindex $missing 0]"
}

# ============================================================================
# Power
# ============================================================================

# Leakage needs no switching. Every pin is held at a duty of 0.5, which
# weighs the state-dependent leakage tables evenly, and the activity needs a
# clock, here a virtual one.
create_clock -name leakage -period 1000
set_power_activity -global -activity 0 -duty 0.5
puts "leakage  pin states      duty 0.5 on every pin"

with_output_to_variable power_text { report_power -digits 6 }
set groups {}
foreach line [split $power_text "\n"] {
  set number {[-+0-9.eE]+}
  if {[regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $line -> group \
         internal switching leakage total]} {
    if {![string is double -strict $leakage]} {
      fail "cannot read the leakage of group $group: $line"
    }
    dict set groups $group $leakage
  }
}
foreach group {Sequential Combinational Macro Total} {
  if {![dict exists $groups $group]} {
    fail "report_power has no $group line"
  }
}

# Each instance's share, by the flavour in its cell name. Spare cells
# (spare_*) have a share of their own.
set flavours {R RVT L LVT SL SLVT}
set sums {RVT 0.0 LVT 0.0 SLVT 0.0 macros 0.0 spares 0.0}
set counts {RVT 0 LVT 0 SLVT 0 macros 0 spares 0}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![dict get $has_liberty $ref]} {
    continue
  }
  if {[string match fakeregfile_* $ref]} {
    set kind macros
  } elseif {[string match spare_* [get_full_name $cell]]} {
    set kind spares
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> suffix]} {
    set kind [dict get $flavours $suffix]
  } else {
    fail "cell [get_full_name $cell] has a master of no known flavour: $ref"
  }
  set power [sta::instance_power $cell $scene]
  set leakage [lindex $power 2]
  if {[llength $power] != 4 || ![string is double -strict $leakage]} {
    fail "cannot read the power of [get_full_name $cell]: $power"
  }
  dict set sums $kind [expr {[dict get $sums $kind] + $leakage}]
  dict incr counts $kind
}

set total [dict get $groups Total]
set summed 0.0
dict for {kind sum} $sums {
  set summed [expr {$summed + $sum}]
}
if {$total <= 0.0} {
  fail "the total leakage is zero"
}
if {abs($summed - $total) > 0.001 * $total} {
  fail "the cells add up to [mw $summed] mW, report_power gives [mw $total] mW"
}
if {abs([dict get $sums macros] - [dict get $groups Macro]) > 0.001 * $total} {
  fail "the register files add up to [mw [dict get $sums macros]] mW, report_power gives [mw [dict get $groups Macro]] mW"
}

# ============================================================================
# Report
# ============================================================================

set cells [expr {$total - [dict get $sums macros]}]
set without_spares [expr {$total - [dict get $sums spares]}]
puts [format "leakage  %d instances with a Liberty cell, %d fill, tap and end cap instances without" \
        [tcl::mathop::+ {*}[dict values $counts]] $physical]
puts [format "leakage  %-15s %7s %9s %7s" group cells mW share]
foreach kind {RVT LVT SLVT} {
  puts [format "leakage  %-15s %7d %9s %6.1f%%" $kind [dict get $counts $kind] [mw [dict get $sums $kind]] \
          [expr {100.0 * [dict get $sums $kind] / $total}]]
}
puts [format "leakage  %-15s %7d %9s %6.1f%%  estimate, typical view" "register files" [dict get $counts macros] \
        [mw [dict get $sums macros]] [expr {100.0 * [dict get $sums macros] / $total}]]
set spares [dict get $sums spares]
puts [format "leakage  %-15s %7d %9s %6.1f%%  %.3f uW" "spare cells" [dict get $counts spares] [mw $spares] \
        [expr {100.0 * $spares / $total}] [expr {$spares * 1e6}]]
puts [format "leakage  %-15s %7s %9s %6.1f%%" "standard cells" "" [mw $cells] [expr {100.0 * $cells / $total}]]
puts [format "leakage  %-15s %7s %9s" total "" [mw $total]]
puts [format "leakage  %-15s %7s %9s" "without spares" "" [mw $without_spares]]
puts [format "leakage  %-15s %7s %9s" "four copies" "" [mw [expr {4 * $total}]]]
puts "leakage  report_power groups: sequential [mw [dict get $groups Sequential]] mW,\
  combinational [mw [dict get $groups Combinational]] mW, macro [mw [dict get $groups Macro]] mW"
puts "leakage_[string tolower $tag]_mw [mw $total]"
puts "leakage_[string tolower $tag]_without_spares_mw [mw $without_spares]"
