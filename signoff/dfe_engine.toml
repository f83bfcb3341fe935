# ----------------------------------------------------------------------------
# dfe_engine.toml
# Sign-off configuration of the equalizer engine
# ----------------------------------------------------------------------------

include = ["signoff/dfe_engine.limits.toml", "signoff/dfe_engine_common.toml",
           "signoff/dfe_engine_faults.toml"]

design = "design.json"

# The routed database that the frozen layout scripts build. The drop ECO on
# it has a configuration of its own.
[files]
synth = "build/syn/dfe_engine.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"
