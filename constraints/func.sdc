# ----------------------------------------------------------------------------
# func.sdc
# Functional-mode constraints of the equalizer engine
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# Periods in ps. Another speed grade sets ::clk_period_ps and
# ::dig_clk_period_ps before the file is read, and every bound below follows.
set clk_period     [expr {[info exists ::clk_period_ps] ? $::clk_period_ps : 1000.0}]
set dig_clk_period [expr {[info exists ::dig_clk_period_ps] ? $::dig_clk_period_ps : 1066.7}]

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name dig_clk -period $dig_clk_period [get_ports dig_clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
create_clock -name tap_tck -period 10000.0 [get_ports tap_tck]

set_clock_uncertainty -setup 30  [get_clocks {clk dig_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk dig_clk}]
set_clock_uncertainty -setup 300 [get_clocks {reg_clk tap_tck}]
set_clock_uncertainty -hold  300 [get_clocks {reg_clk tap_tck}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# ============================================================================
# Input macros' write clock
# ============================================================================

# The clock switch feeds the input macros' write pins from dig_clk in
# operation and from clk during memory BIST. Once the tree is built, each
# write pin carries one generated clock for each source, and the two are
# exclusive by the switch. They need no clock group, because nothing else is
# clocked behind the switch and no path joins them. The tree builder stops on
# two clocks at one pin, so they wait for the tree. Placement sets
# ::write_clocks_before_tree, so that the write pins are timed before the
# tree as they are after it, and not against clk at a far common edge.
set write_clocks [expr {([info exists ::clock_tree_built] && $::clock_tree_built)
                        || ([info exists ::write_clocks_before_tree] && $::write_clocks_before_tree)}]
if {$write_clocks} {
    set input_macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "name == wclk"]

    # Digitizer source of the switch, on the input macros' write pins
    create_generated_clock -name write_clk_dig -source [get_ports dig_clk] -master_clock dig_clk \
        -combinational $input_macro_clock_pins
    # BIST source of the switch, on the same pins
    create_generated_clock -name write_clk_bist -source [get_ports clk] -master_clock clk \
        -combinational -add $input_macro_clock_pins

    set_clock_uncertainty -setup 30 [get_clocks {write_clk_dig write_clk_bist}]
    set_clock_uncertainty -hold  8  [get_clocks {write_clk_dig write_clk_bist}]
}

# ============================================================================
# Modes
# ============================================================================

# Functional operation holds the test inputs low. A flow that wants hold
# repair on the shift paths sets ::scan_inputs_free before sourcing this file.
if {![info exists ::scan_inputs_free] || !$::scan_inputs_free} {
    # Functional mode only, test logic held off
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode only, chains hold their data paths
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 15 [get_ports {mem_data[*] mem_last mem_valid}]

# ============================================================================
# Digitizer interface (dig_clk)
# ============================================================================

set dig_arrival [at_mean_arrival dig_clk]
set_input_delay {*}$dig_arrival -max 450 [get_ports {dig_data[*] dig_valid}]
set_input_delay {*}$dig_arrival -min 0   [get_ports {dig_data[*] dig_valid}]

# ============================================================================
# Memory link (clk)
# ============================================================================

set core_arrival [at_mean_arrival clk]
set_input_delay  {*}$core_arrival -max 550 [get_ports mem_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports mem_ready]
set_output_delay {*}$core_arrival -max 550 [get_ports {mem_data[*] mem_last mem_valid}]
set_output_delay {*}$core_arrival -min 0   [get_ports {mem_data[*] mem_last mem_valid}]

# ============================================================================
# Register port (reg_clk)
# ============================================================================

set reg_arrival [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_arrival -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_arrival -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_arrival -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_arrival -min 0    [get_ports {reg_ack reg_rdata[*]}]

# ============================================================================
# Test access port (tap_tck)
# ============================================================================

set tap_arrival [at_mean_arrival tap_tck]
set_input_delay  {*}$tap_arrival -max 4000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_arrival -min 0    [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_arrival -max 4000 [get_ports tap_tdo]
set_output_delay {*}$tap_arrival -min 0    [get_ports tap_tdo]

# ============================================================================
# Scan inputs (clk)
# ============================================================================

# Scan inputs reach only the first SI pin of each chain, which functional
# mode never selects. They keep the shift mode's 40% share of the period, so
# that those pins stay timed rather than unconstrained.
set_input_delay {*}$core_arrival -max [expr {0.4 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0   [get_ports {scan_in[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The register-port and test resets keep their interface's budget. The core
# and digitizer resets have none, so they count from the clock edge.
set_input_delay {*}$core_arrival -max 0    [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0    [get_ports rst_n]
set_input_delay {*}$dig_arrival  -max 0    [get_ports dig_rst_n]
set_input_delay {*}$dig_arrival  -min 0    [get_ports dig_rst_n]
set_input_delay {*}$reg_arrival  -max 4000 [get_ports reg_rst_n]
set_input_delay {*}$reg_arrival  -min 0    [get_ports reg_rst_n]
set_input_delay {*}$tap_arrival  -max 4000 [get_ports tap_trst_n]
set_input_delay {*}$tap_arrival  -min 0    [get_ports tap_trst_n]

# The core reset is asserted at any time and released through synchronizers
# in clk, dig_clk and reg_clk, so it is bounded by the shortest period,
# without hold.
set_max_delay [expr {min($clk_period, $dig_clk_period)}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Digitizer reset, asynchronous assertion, released in dig_clk
set_max_delay $dig_clk_period -ignore_clock_latency -from [get_ports dig_rst_n]
set_false_path -hold -from [get_ports dig_rst_n]

# Register-port reset, asynchronous assertion, released in reg_clk
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Test reset, asynchronous assertion, released in tap_tck
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Each crossing is named from its source registers to the registers that
# take it. A Gray-coded bus is bounded by its source period, so that no two
# of its bits are in flight together, and by the destination period too;
# every other crossing is bounded by the shorter of its two periods. Hold is
# not checked, since the two clocks have no phase relation. Both fast periods
# lie below the slow ones, so the shorter of them bounds every crossing.
set crossing_bound [expr {min($clk_period, $dig_clk_period)}]

# Digitizer side into clk
# Gray write pointer into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_input_buffer/write_gray*}] -to [get_cells {u_input_buffer/u_sync_write_pointer.stage*}]
set_false_path -hold \
    -from [get_cells {u_input_buffer/write_gray*}] -to [get_cells {u_input_buffer/u_sync_write_pointer.stage*}]

# Gray drop count into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_input_buffer/drop_gray*}] -to [get_cells {u_input_buffer/u_sync_drop_count/stage*}]
set_false_path -hold \
    -from [get_cells {u_input_buffer/drop_gray*}] -to [get_cells {u_input_buffer/u_sync_drop_count/stage*}]

# Clock switch handover, digitizer enable into the BIST side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_clock_switch.functional_enable*}] -to [get_cells {u_clock_switch.bist_meta*}]
set_false_path -hold \
    -from [get_cells {u_clock_switch.functional_enable*}] -to [get_cells {u_clock_switch.bist_meta*}]

# clk into the digitizer side
# Gray read pointer into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_input_buffer/read_gray*}] -to [get_cells {u_input_buffer/u_sync_read_pointer.stage*}]
set_false_path -hold \
    -from [get_cells {u_input_buffer/read_gray*}] -to [get_cells {u_input_buffer/u_sync_read_pointer.stage*}]

# BIST hold level into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_memory_bist/bist_hold*}] -to [get_cells {u_input_buffer/u_sync_bist_hold.stage*}]
set_false_path -hold \
    -from [get_cells {u_memory_bist/bist_hold*}] -to [get_cells {u_input_buffer/u_sync_bist_hold.stage*}]

# Clock switch handover, the BIST hold select and the BIST side's enable
# into the digitizer side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_clock_switch.bist_enable* u_memory_bist/bist_hold*}] -to [get_cells {u_clock_switch.functional_meta*}]
set_false_path -hold \
    -from [get_cells {u_clock_switch.bist_enable* u_memory_bist/bist_hold*}] -to [get_cells {u_clock_switch.functional_meta*}]

# Register port into clk
# Request level into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_register_port/request*}] -to [get_cells {u_register_port/u_sync_request.stage*}]
set_false_path -hold \
    -from [get_cells {u_register_port/request*}] -to [get_cells {u_register_port/u_sync_request.stage*}]

# Address, write flag and data, held while the request is up and taken in
# clk only behind the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_register_port/access_*}] -to [get_clocks clk]
set_false_path -hold \
    -from [get_cells {u_register_port/access_*}] -to [get_clocks clk]

# clk into the register port
# Completion flag into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_register_file/access_done*}] -to [get_cells {u_register_port/u_sync_done.stage*}]
set_false_path -hold \
    -from [get_cells {u_register_file/access_done*}] -to [get_cells {u_register_port/u_sync_done.stage*}]

# Read data, held from the completion until the next access, across a core
# reset, and taken in reg_clk only behind the synchronized completion
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_register_file/access_rdata*}] -to [get_cells {u_register_port/rdata*}]
set_false_path -hold \
    -from [get_cells {u_register_file/access_rdata*}] -to [get_cells {u_register_port/rdata*}]

# Test access port and memory BIST
# BIST start into its synchronizer in clk
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_test_access_port/bist_start*}] -to [get_cells {u_memory_bist/u_sync_start.stage*}]
set_false_path -hold \
    -from [get_cells {u_test_access_port/bist_start*}] -to [get_cells {u_memory_bist/u_sync_start.stage*}]

# BIST done and fail flags into their synchronizers in tap_tck
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_memory_bist/done* u_memory_bist/fail*}] -to [get_cells {u_test_access_port/u_sync_status.stage*}]
set_false_path -hold \
    -from [get_cells {u_memory_bist/done* u_memory_bist/fail*}] -to [get_cells {u_test_access_port/u_sync_status.stage*}]

# Functional mode holds scan_en low, so no SI pin is selected, yet the scan
# flop's SI hold arc has no condition on SE. Without this the 300 ps hold
# uncertainty of reg_clk and tap_tck would be padded with hold cells on
# every link of their chains. The equivalence proof of the placed netlist,
# with scan_en held at 0, against the RTL, which has no chains, shows that
# no SI pin reaches a flop's state. Setup keeps its check.
set_false_path -hold \
    -to [get_pins -of_objects [all_registers -edge_triggered -clock {reg_clk tap_tck}] -filter "name == SI"]

# Scan inputs are timed on clk, and a chain of another domain takes its
# first SI pin, which functional mode never selects.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_clocks {dig_clk reg_clk tap_tck}]
set_false_path -hold \
    -from [get_ports {scan_in[*]}] -to [get_clocks {dig_clk reg_clk tap_tck}]

if {$write_clocks} {
    # Capture data, write address and write enable of the digitizer side meet
    # the BIST write clock only at the input macros' write muxes, which pass
    # them only while dig_clk is switched in.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dig_clk] -to [get_clocks write_clk_bist]
    set_false_path -hold -from [get_clocks dig_clk] -to [get_clocks write_clk_bist]

    # BIST data, address and write enable meet the digitizer write clock only
    # at the same muxes, which pass them only while clk is switched in.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks write_clk_dig]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks write_clk_dig]
}
