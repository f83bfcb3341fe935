# ----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells among the standard cells
# ----------------------------------------------------------------------------

# Run in openroad with these environment variables:
#   SLVT_DEF         the layout to count
#   SLVT_LIMIT_PCT   optional, default 35
#   CHECK_FLOW       folder of the flow scripts
#
# Every standard cell counts except fill, decap and taps (LEF classes CORE
# SPACER and CORE WELLTAP). Macros are no standard cells and are left out.

set limit_pct 35.0

proc fail {message} {
  puts "FAIL  slvt_share  $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
  if {![string is double -strict $limit_pct]} {
    fail "SLVT_LIMIT_PCT is not a number: $limit_pct"
  }
}

# ============================================================================
# Layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] libraries.tcl]
read_lefs
read_def [need_file [need_env SLVT_DEF]]

# ============================================================================
# Count
# ============================================================================

set counted 0
set slvt 0
set skipped 0
set by_flavor {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    fail "cell [$inst getName] has a master of no known flavor: $name"
  }
  dict incr by_flavor $flavor
  incr counted
  if {$flavor eq "SL"} {
    incr slvt
  }
}
if {$counted == 0} {
  fail "the layout holds no standard cells"
}

set share [expr {100.0 * $slvt / $counted}]
foreach flavor {R L SL} {
  set count [expr {[dict exists $by_flavor $flavor] ? [dict get $by_flavor $flavor] : 0}]
  puts [format "SLVT  %-2s %7d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / $counted}]]
}
puts [format "SLVT  %d cells counted, %d fill, tap and macro instances left out" $counted $skipped]

set detail [format "%d of %d cells are SLVT, %.1f%%, limit %.1f%%" $slvt $counted $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL  slvt_share  $detail"
  exit 1
}
puts "PASS  slvt_share  $detail"
