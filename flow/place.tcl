# ----------------------------------------------------------------------------
# place.tcl
# Buffering, detailed placement and timing repair
# ----------------------------------------------------------------------------

# The input macros' write clocks stand before the tree too
set ::write_clocks_before_tree 1
set from_stage 3_global_place
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Revision fields
# ----------------------------------------------------------------------------

# Both tie cells of every revision bit stay as synthesized, the open one too,
# since a metal change steps a bit by moving its net between the two.
set revision_ties [get_cells -hierarchical -filter {ref_name =~ TIE*} *u_revision_*]
if {[llength $revision_ties] != 24} {
  error "place: expected 24 revision tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties -filter "direction == output"]]

# The open cell of each bit has no load, so global placement leaves it
# wherever there is room, up to 110 um from its partner. It is put on its
# partner's place here, and legalization sets it beside it, so that a step
# is a short wire.
set block [ord::get_db_block]
set open_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision_\w+\.g_bit.*)\.u_(high|low)$} [$inst getName] -> bit side]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set output $iterm }
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  set partner [$block findInst $bit.u_[expr {$side eq "high" ? "low" : "high"}]]
  $inst setLocation {*}[$partner getLocation]
  incr open_count
}
if {$open_count != 12} {
  error "place: expected 12 open revision tie cells, found $open_count"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
buffer_bare_ports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups take free sites of the legal placement, before setup repair
source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
buffer_bare_ports
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

save_stage 4_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $results_dir/4_place.rpt
estimate_parasitics -placement
report_design_area > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Routing overflow, from a global route after the database is saved
global_route -allow_congestion -verbose
