# ----------------------------------------------------------------------------
# dfe_engine.toml
# Sign-off configuration of the equalizer engine
# ----------------------------------------------------------------------------

include = "signoff/dfe_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/dfe_engine.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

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

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped and chains stitched in layout"

# ============================================================================
# Power
# ============================================================================

# Feed points where the M9 straps cross under each bump pad, written by the
# flow's bump script for the frozen outline
[power]
sources.VDD = [["M9", 29.960, 71.000], ["M9", 29.960, 75.000], ["M9", 29.960, 79.000], ["M9", 24.560, 71.000], ["M9", 24.560, 75.000], ["M9", 24.560, 79.000], ["M9", 19.160, 71.000], ["M9", 19.160, 75.000], ["M9", 19.160, 79.000], ["M9", 78.560, 21.000], ["M9", 78.560, 25.000], ["M9", 78.560, 29.000], ["M9", 73.160, 21.000], ["M9", 73.160, 25.000], ["M9", 73.160, 29.000], ["M9", 67.760, 21.000], ["M9", 67.760, 25.000], ["M9", 67.760, 29.000], ["M9", 78.560, 71.000], ["M9", 78.560, 75.000], ["M9", 78.560, 79.000], ["M9", 73.160, 71.000], ["M9", 73.160, 75.000], ["M9", 73.160, 79.000], ["M9", 67.760, 71.000], ["M9", 67.760, 75.000], ["M9", 67.760, 79.000], ["M9", 132.560, 21.000], ["M9", 132.560, 25.000], ["M9", 132.560, 29.000], ["M9", 127.160, 21.000], ["M9", 127.160, 25.000], ["M9", 127.160, 29.000], ["M9", 121.760, 21.000], ["M9", 121.760, 25.000], ["M9", 121.760, 29.000], ["M9", 132.560, 71.000], ["M9", 132.560, 75.000], ["M9", 132.560, 79.000], ["M9", 127.160, 71.000], ["M9", 127.160, 75.000], ["M9", 127.160, 79.000], ["M9", 121.760, 71.000], ["M9", 121.760, 75.000], ["M9", 121.760, 79.000]]
sources.VSS = [["M9", 54.260, 46.000], ["M9", 54.260, 50.000], ["M9", 54.260, 54.000], ["M9", 48.860, 46.000], ["M9", 48.860, 50.000], ["M9", 48.860, 54.000], ["M9", 43.460, 46.000], ["M9", 43.460, 50.000], ["M9", 43.460, 54.000], ["M9", 54.260, 96.000], ["M9", 54.260, 100.000], ["M9", 54.260, 104.000], ["M9", 48.860, 96.000], ["M9", 48.860, 100.000], ["M9", 48.860, 104.000], ["M9", 43.460, 96.000], ["M9", 43.460, 100.000], ["M9", 43.460, 104.000], ["M9", 102.860, 46.000], ["M9", 102.860, 50.000], ["M9", 102.860, 54.000], ["M9", 97.460, 46.000], ["M9", 97.460, 50.000], ["M9", 97.460, 54.000], ["M9", 92.060, 46.000], ["M9", 92.060, 50.000], ["M9", 92.060, 54.000], ["M9", 102.860, 96.000], ["M9", 102.860, 100.000], ["M9", 102.860, 104.000], ["M9", 97.460, 96.000], ["M9", 97.460, 100.000], ["M9", 97.460, 104.000], ["M9", 92.060, 96.000], ["M9", 92.060, 100.000], ["M9", 92.060, 104.000], ["M9", 156.860, 46.000], ["M9", 156.860, 50.000], ["M9", 156.860, 54.000], ["M9", 151.460, 46.000], ["M9", 151.460, 50.000], ["M9", 151.460, 54.000], ["M9", 146.060, 46.000], ["M9", 146.060, 50.000], ["M9", 146.060, 54.000], ["M9", 156.860, 96.000], ["M9", 156.860, 100.000], ["M9", 156.860, 104.000], ["M9", 151.460, 96.000], ["M9", 151.460, 100.000], ["M9", 151.460, 104.000], ["M9", 146.060, 96.000], ["M9", 146.060, 100.000], ["M9", 146.060, 104.000]]
