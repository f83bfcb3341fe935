# ----------------------------------------------------------------------------
# routed_repair.tcl
# Timing repair on extracted wires after detailed routing
# ----------------------------------------------------------------------------

# The layout tool's own round of repair on its extraction: it repairs, routes
# the changed nets, extracts again and takes back a round that lost. The
# layout's route stage sets the margins and the rules file, and sources this
# file after detailed routing.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::routed_rules] \
  -route_args [list -output_drc $::routed_drc_report]
