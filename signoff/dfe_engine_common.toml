# ----------------------------------------------------------------------------
# dfe_engine_common.toml
# Modes, macros and crossings of the block and its ECOs
# ----------------------------------------------------------------------------

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Clocks behind the input macros' clock switch
# ============================================================================

# The write pins carry one generated clock for each source of the switch,
# created once the tree is built; they keep their masters' uncertainty.
[[timing.clock]]
name           = ["write_clk_dig", "write_clk_bist"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

# ============================================================================
# Scan inputs in functional mode
# ============================================================================

# Functional mode never selects the chains' SI pins, so the scan inputs keep
# the shift mode's 40% share of the clk period there.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]

# ============================================================================
# Macros
# ============================================================================

# The views are the platform's Liberty without its placeholder pin energies
# (make views), so that each register file counts the specification's
# 2.5 mW from [power] alone.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib   = "build/views/fakeregfile_64x64.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib   = "build/views/fakeregfile_128x64.lib"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped and chains stitched in layout"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has writable bits above bit 23 (interface, section 4)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_core.release_meta", "u_reset_core.release_stage",
          "u_reset_core_dig.release_meta", "u_reset_core_dig.release_stage",
          "u_reset_core_reg.release_meta", "u_reset_core_reg.release_stage"]
reason = "core reset port into its synchronizers in clk, dig_clk and reg_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["dig_rst_n"]
to     = ["u_reset_dig.release_meta", "u_reset_dig.release_stage"]
reason = "digitizer reset port into its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["reg_rst_n"]
to     = ["u_reset_reg.release_meta", "u_reset_reg.release_stage"]
reason = "register-port reset port into its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["tap_trst_n"]
to     = ["u_reset_tap.release_meta", "u_reset_tap.release_stage"]
reason = "test reset port into its synchronizer"

# In scan modes test_mode selects the reset ports themselves, past the
# synchronizers, so that the tester controls every register's reset.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "dig_rst_n", "reg_rst_n", "tap_trst_n"]
reason = "scan bypass of the reset synchronizers: test_mode selects the reset ports in test modes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_switch.functional_enable", "u_input_buffer.drop_gray", "u_input_buffer.read_gray",
          "u_memory_bist.done", "u_register_file.access_done", "u_register_port.request",
          "u_test_access_port.bist_start"]
reason = "Gray pointers and drop count, and single-bit handshake and BIST levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_buffer.write_gray"]
to     = ["u_input_buffer.u_sync_write_pointer.stage"]
reason = "Gray write pointer into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_memory_bist.bist_hold"]
to     = ["u_input_buffer.u_sync_bist_hold.stage"]
reason = "BIST hold level into the digitizer side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_data"]
reason = "request fields held in reg_clk while the request is up, taken in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.access_rdata"]
reason = "read data held in clk from the completion until the next access, across a core reset, and taken in reg_clk only behind the synchronized completion"

[[crossing]]
scheme = "static"
from   = ["u_memory_bist.fail"]
reason = "fail flags change only while the BIST runs and are read through the TAP after done is seen, so each bit is held when it is sampled"

# The input macros' write port is clocked through the clock switch, by
# dig_clk in operation and by clk during BIST. Its address, data and enable
# muxes, selected by the BIST hold, pass the signals of the clock that is
# switched in, so every path that is used is timed within one clock.
[[crossing]]
scheme = "other"
from   = ["u_input_buffer.capture_data", "u_input_buffer.capture_valid", "u_input_buffer.write_bin",
          "u_input_buffer.write_gray", "u_input_buffer.u_sync_read_pointer.q", "u_input_buffer.u_sync_bist_hold.q",
          "u_reset_core_dig.level_stage", "u_memory_bist.element", "u_memory_bist.bist_address",
          "u_memory_bist.state", "u_memory_bist.phase", "u_memory_bist.bist_hold"]
to     = ["u_input_buffer.g_macro[*].u_sram.g_depth_64.u_macro.*"]
reason = "input macros' write port behind the clock switch, whose muxes pass only the switched-in clock's signals"

[[crossing]]
scheme = "other"
from   = ["u_memory_bist.bist_hold", "u_clock_switch.bist_enable"]
to     = ["u_clock_switch.functional_meta"]
reason = "glitch-free clock switch: the select and the other side's enable meet in that side's two-flop synchronizer"

# ============================================================================
# Area, power and hold margin
# ============================================================================

# Release 1.1 recovers area and power from the hold repair: at most 3% less
# cell area and 1 mW less workload power at TT than release 1.0 (10,793 um2
# and 55.9 mW, run 9). The block keeps 10 ps of hold at FF in both modes for
# the chip's flat timing of the four copies (specification, section 11).
[[goal]]
figure = "cell_area_um2"
max    = 10470

[[goal]]
figure = "power_mw"
max    = 54.9

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# ============================================================================
# Power
# ============================================================================

# Feed points where the M9 straps cross under each bump pad, written by the
# flow's bump script for the frozen outline
[power]
sources.VDD = [["M9", 29.960, 71.000], ["M9", 29.960, 75.000], ["M9", 29.960, 79.000], ["M9", 24.560, 71.000], ["M9", 24.560, 75.000], ["M9", 24.560, 79.000], ["M9", 19.160, 71.000], ["M9", 19.160, 75.000], ["M9", 19.160, 79.000], ["M9", 78.560, 21.000], ["M9", 78.560, 25.000], ["M9", 78.560, 29.000], ["M9", 73.160, 21.000], ["M9", 73.160, 25.000], ["M9", 73.160, 29.000], ["M9", 67.760, 21.000], ["M9", 67.760, 25.000], ["M9", 67.760, 29.000], ["M9", 78.560, 71.000], ["M9", 78.560, 75.000], ["M9", 78.560, 79.000], ["M9", 73.160, 71.000], ["M9", 73.160, 75.000], ["M9", 73.160, 79.000], ["M9", 67.760, 71.000], ["M9", 67.760, 75.000], ["M9", 67.760, 79.000], ["M9", 132.560, 21.000], ["M9", 132.560, 25.000], ["M9", 132.560, 29.000], ["M9", 127.160, 21.000], ["M9", 127.160, 25.000], ["M9", 127.160, 29.000], ["M9", 121.760, 21.000], ["M9", 121.760, 25.000], ["M9", 121.760, 29.000], ["M9", 132.560, 71.000], ["M9", 132.560, 75.000], ["M9", 132.560, 79.000], ["M9", 127.160, 71.000], ["M9", 127.160, 75.000], ["M9", 127.160, 79.000], ["M9", 121.760, 71.000], ["M9", 121.760, 75.000], ["M9", 121.760, 79.000]]
sources.VSS = [["M9", 54.260, 46.000], ["M9", 54.260, 50.000], ["M9", 54.260, 54.000], ["M9", 48.860, 46.000], ["M9", 48.860, 50.000], ["M9", 48.860, 54.000], ["M9", 43.460, 46.000], ["M9", 43.460, 50.000], ["M9", 43.460, 54.000], ["M9", 54.260, 96.000], ["M9", 54.260, 100.000], ["M9", 54.260, 104.000], ["M9", 48.860, 96.000], ["M9", 48.860, 100.000], ["M9", 48.860, 104.000], ["M9", 43.460, 96.000], ["M9", 43.460, 100.000], ["M9", 43.460, 104.000], ["M9", 102.860, 46.000], ["M9", 102.860, 50.000], ["M9", 102.860, 54.000], ["M9", 97.460, 46.000], ["M9", 97.460, 50.000], ["M9", 97.460, 54.000], ["M9", 92.060, 46.000], ["M9", 92.060, 50.000], ["M9", 92.060, 54.000], ["M9", 102.860, 96.000], ["M9", 102.860, 100.000], ["M9", 102.860, 104.000], ["M9", 97.460, 96.000], ["M9", 97.460, 100.000], ["M9", 97.460, 104.000], ["M9", 92.060, 96.000], ["M9", 92.060, 100.000], ["M9", 92.060, 104.000], ["M9", 156.860, 46.000], ["M9", 156.860, 50.000], ["M9", 156.860, 54.000], ["M9", 151.460, 46.000], ["M9", 151.460, 50.000], ["M9", 151.460, 54.000], ["M9", 146.060, 46.000], ["M9", 146.060, 50.000], ["M9", 146.060, 54.000], ["M9", 156.860, 96.000], ["M9", 156.860, 100.000], ["M9", 156.860, 104.000], ["M9", 151.460, 96.000], ["M9", 151.460, 100.000], ["M9", 151.460, 104.000], ["M9", 146.060, 96.000], ["M9", 146.060, 100.000], ["M9", 146.060, 104.000]]
