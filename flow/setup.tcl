# ----------------------------------------------------------------------------
# setup.tcl
# Reads the kit, design, constraints and RC settings
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set design      $::env(DESIGN)
set results_dir $::env(PNR_RESULTS)
source $flow_dir/kit.tcl

set_thread_count 4

# Views, at the slow corner unless a stage names its corners. The register
# files have one typical view, which serves every corner.
if {[info exists analysis_corners]} {
  define_corners {*}$analysis_corners
  set corner_libs {}
  foreach corner $analysis_corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    dict set corner_libs $corner [concat [string map [list _SS_ _${tag}_] $cell_libs] $macro_libs]
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }
}

# Design, from the netlist or the previous stage
if {[info exists from_stage]} {
  read_db $results_dir/$from_stage.odb
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# Constraints
read_sdc $::env(SDC)
set_dont_use $dont_use

# Parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, so the extraction rules' values
# stand in, or drop analysis on the meshes stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers, once the floorplan has tracks
if {[info exists from_stage]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

source $flow_dir/modes.tcl

# Every port that switches needs a buffer of its own. buffer_ports leaves
# out the ports that case analysis holds (test_mode, scan_en) and the scan
# outputs that test_mode holds low, and setup repair takes out port buffers
# that do not pay, so each stage ends by buffering every port that meets
# more than buffers. Clock ports are left to the tree, and tied outputs
# need none.
proc buffer_bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match TIE* [$master getName]]} {
        set bare 0
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    lassign [$bterm getFirstPinLocation] found x y
    set base [string map {[ _ ] ""} $name]
    insert_buffer -net [$net getName] -buffer_cell $::buffer_master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${base}_port -net_name ${base}_port_net
    lappend buffered $name
  }
  puts "ports: [llength $buffered] buffered by hand [lrange $buffered 0 5]"
}

# Stage output
proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}
