# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement with the scan chains stitched
# ----------------------------------------------------------------------------

# The input macros' write clocks stand before the tree too
set ::write_clocks_before_tree 1
set from_stage 2_power_grid
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set density 0.60

# First placement, which sets the chain order
global_placement -density $density

# Chains and scan enable tree. The tree's buffers are kept from repair,
# which sees scan_en as a constant in functional mode.
scan::stitch_chains
foreach buffer [scan::enable_tree] {
  set_dont_touch [get_cells [$buffer getName]]
}

global_placement -incremental -timing_driven -density $density

save_stage 3_global_place
