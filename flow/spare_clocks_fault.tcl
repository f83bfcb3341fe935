# ----------------------------------------------------------------------------
# spare_clocks_fault.tcl
# Spare flop check on a layout without clock trees
# ----------------------------------------------------------------------------

set ::write_clocks_before_tree 1
set from_stage 4_place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Planted fault: in the placed layout the spare flops still hang on the
# clock ports, on no leaf of a tree, which the check must refuse
source $flow_dir/spare_clocks.tcl
