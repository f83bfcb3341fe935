# ----------------------------------------------------------------------------
# dfe_engine_ir_eco.toml
# Sign-off configuration of the drop ECO
# ----------------------------------------------------------------------------

include = ["signoff/dfe_engine_ir_eco.limits.toml", "signoff/dfe_engine_common.toml",
           "signoff/dfe_engine_ir_eco_moved.toml"]

design = "design.json"

[files]
synth = "build/syn/dfe_engine.v"
def   = "build/pnr/7_ir_eco.def"
gds   = "build/pnr/7_final.gds"

# The ECO moves clock buffers from rail ends onto straps and adds straps and
# vias in free tracks, so only those buffers may leave their places. Their
# list is written by the ECO stage and compared with its build below.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["logic", "pins", "outline", "placement"]
reason = "the drop ECO moves the listed clock buffers onto the rows' first strap pair"

[[rebuilt]]
committed = "signoff/dfe_engine_ir_eco_moved.toml"
built     = "build/pnr/7_ir_eco_moved.toml"

# ============================================================================
# Targets of the ECO
# ============================================================================

# The worst rail's drop after the ECO stays below the worst rail's drop on
# the routed database before it, 1.784% on VDD in run 9. The sign-off figure
# is the worse rail's alone, so each rail's own comparison is the project's
# check (make check-ir-rails).
[[goal]]
figure = "ir_drop_pct"
max    = 1.78
