# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of the equalizer engine
# ----------------------------------------------------------------------------

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, RVT first for its time unit, macros last
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# The platform's weak cells, scan cells (swapped in later), and flops with
# no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and polarity for the register-by-register
# equivalence checks, including constant and duplicate ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised as if flat, then grouped back into the larger modules,
# so that cells can be counted and found by unit at no cost in timing.
set_keep_hierarchy -all -across -min_size 200

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Both tie cells of every revision bit stay, the open one too, so that a
# metal change can move the bit. Without dont_touch a constant cell goes.
set revision_cells [get_cells -hierarchical -filter {ref_name =~ TIE*} *u_revision_*]
if {![llength $revision_cells]} { error "no tie cells of the revision fields found" }
set_dont_touch $revision_cells

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ============================================================================
# Reports
# ============================================================================

report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_checks -path_count 20    > $out_dir/setup.rpt
report_checks -path_delay min   > $out_dir/hold.rpt
report_wns                      > $out_dir/slack.rpt
report_tns                      >> $out_dir/slack.rpt

# Cells and flops by unit, two levels deep, and flops by clock domain
set flop_names {}
foreach cell [all_registers -cells] {
    if {![string match fakeregfile* [get_property $cell ref_name]]} { dict set flop_names [get_full_name $cell] 1 }
}

array set cells_in {}
array set flops_in {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set path [lrange [split $name /] 0 end-1]
    set units [list (all)]
    if {![llength $path]} { lappend units (top) }
    for {set depth 1} {$depth <= min(2, [llength $path])} {incr depth} {
        lappend units [join [lrange $path 0 $depth-1] /]
    }
    foreach unit $units {
        incr cells_in($unit)
        if {![info exists flops_in($unit)]} { set flops_in($unit) 0 }
        if {[dict exists $flop_names $name]} { incr flops_in($unit) }
    }
}

set counts [open $out_dir/counts.rpt w]
puts $counts [format "%-40s %8s %8s" "Unit" "Cells" "Flops"]
foreach unit [lsort [array names cells_in]] {
    puts $counts [format "%-40s %8d %8d" $unit $cells_in($unit) $flops_in($unit)]
}
puts $counts ""

puts $counts [format "%-40s %8s" "Clock domain" "Flops"]
foreach clock [all_clocks] {
    set flops [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
    set flops [lmap name $flops {expr {[dict exists $flop_names $name] ? $name : [continue]}}]
    puts $counts [format "%-40s %8d" [get_name $clock] [llength $flops]]
}
puts $counts [format "%-40s %8d" (all) [dict size $flop_names]]
close $counts
