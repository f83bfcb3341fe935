# ----------------------------------------------------------------------------
# dfe_engine_metal_eco.toml
# Sign-off configuration of the metal-only revision
# ----------------------------------------------------------------------------

include = ["signoff/dfe_engine_metal_eco.limits.toml", "signoff/dfe_engine_common.toml"]

# The patched RTL, model and testbench, which make applies to a copy of the
# frozen sources (make eco-source), and their synthesized netlist
design = "build/eco/design.json"

[files]
synth = "build/eco/syn/dfe_engine.v"
def   = "build/pnr/8_metal_eco.def"
gds   = "build/pnr/8_final.gds"

# Release 1.2's final layout is the start. The revision changes connections
# alone, through spare gates and the revision tie cells, so every cell,
# fill included, stays in place, and nothing on M6 and above changes.
[frozen]
start  = "build/pnr/7_ir_eco.def"
keep   = ["base_layers", "pins", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only revision keeps the base layers and the masks of M6 and above"

# ============================================================================
# Targets of the revision
# ============================================================================

# Only the nets whose pins the patch changes are routed again: the outputs
# of the 16 spare gates, the 32 count bits and 3 hold terms that feed them,
# the 13 spare tie nets that lose a pin, and the 4 revision bits. The own
# check (make check-metal-eco) compares the two sets net by net.
[[goal]]
figure = "nets_rerouted"
max    = 68
