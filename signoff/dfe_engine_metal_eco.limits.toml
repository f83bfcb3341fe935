# ----------------------------------------------------------------------------
# dfe_engine_metal_eco.limits.toml
# Sign-off limits of the metal-only ECO, equal to the block's
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 94000                  # twice the 47,000-cell estimate

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "dig_clk"
modes          = ["func"]
period_ns      = 1.0667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name           = "tap_tck"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["dig_data*", "dig_valid"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "mem_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff   = 15.0

[[timing.port]]
name      = ["reg_*", "tap_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power

[power]
macro_mw.fakeregfile_64x64  = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_ui_per_cycle"
min    = 15.8

[[goal]]
figure = "bench_latency_cycles"
max    = 24

# Outline at RTL freeze: 180.414 x 129.060 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 23285
