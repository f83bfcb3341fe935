# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing, repair and fill
# ----------------------------------------------------------------------------

# The tree stands, so the constraints are read with their generated clocks and
# port budgets counted from the tree.
set ::clock_tree_built 1
set from_stage       5_cts
set analysis_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8
read_modes
set block [ord::get_db_block]

proc append_report {file text} {
  set out [open $file a]
  puts $out $text
  close $out
}

# ----------------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------------

# The register files' M4 pins lie 24 nm from their own M4 supply rects, so a
# via dropped onto a pin from M5 shorts to VDD, and the router does not
# move it. An M5 obstruction along each pin edge keeps those vias outside
# the macro, where the pins are reached on M4.
set edge_strip [ord::microns_to_dbu 0.2]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      break
    }
  }
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
      [expr {[$box xMin] + $edge_strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge_strip}] [$box yMin] \
      [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage here, before any
# detailed routing.
global_route -verbose
estimate_parasitics -global_routing

set report $results_dir/6_route.rpt
file delete -force $report
append_report $report "global route, before repair"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Hold is repaired here first, to the block's 10 ps at FF plus what the
# later stages took from the worst end in run 9: 5.2 ps in detailed routing
# and extraction and 1.4 ps in sign-off's own extraction, 16.6 ps in all,
# rounded up. The block's 10 ps holds the chip's flat timing of the four
# copies, which reads hold inside the block 4 to 6 ps worse.
set setup_margin 0.0
set hold_margin  18.0

# Hold cells take some setup slack, so setup is repaired once more after them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

append_report $report "\nglobal route, after repair"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -digits 1 >> $report

# Detailed routing starts only within 3% of the period
set slack_floor -30.0
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $slack_floor} {
  error "route: setup slack $setup_slack ps at global route is below $slack_floor ps"
}

# ASAP7's technology LEF has no antenna rules, so this reads zero unless the
# kit changes.
check_antennas

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# The placer fills each gap with cells of its neighbours' threshold voltage,
# so fill of every flavour is offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set drc_report $results_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Detailed routing took 5 to 17 ps of hold from the global routes' margin in
# the trial of this flow, the most on long chains of hold cells, which the
# global routes overestimate. A round of repair on the router's own
# extraction brings every end back to the block's 10 ps plus the 1.4 ps that
# sign-off's extraction took in run 9, and setup to the margin below. OpenROAD
# has no command for it, so the tool's own repair runs from the tool folder.
if {![info exists ::env(ROUTED_REPAIR)] || ![file readable $::env(ROUTED_REPAIR)]} {
  error "route: ROUTED_REPAIR names no readable repair script"
}
set ::routed_setup_margin 10.0
set ::routed_hold_margin  11.5
set ::routed_rules        $platform_dir/rcx_patterns.rules
set ::routed_drc_report   $drc_report
source $::env(ROUTED_REPAIR)

# Violations that the router leaves at a macro pin beside the macro's own
# supply rects do not move on their own. The wires of the nets named in the
# report are taken out and routed again from another seed, up to twice.
proc drc_nets {file} {
  set nets {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  close $in
  dict keys $nets
}

for {set round 1} {$round <= 2} {incr round} {
  set nets [drc_nets $drc_report]
  if {![llength $nets]} break
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: round $round routes [llength $nets] nets again: [join $nets {, }]"
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $round
}
check_antennas

save_stage 6_route
write_def $results_dir/6_final.def

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef

append_report $report "\ndetailed route, extracted"
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner $analysis_corners {
  append_report $report "\ncorner $corner"
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -digits 1 >> $report
