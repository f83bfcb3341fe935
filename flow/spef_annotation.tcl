# ----------------------------------------------------------------------------
# spef_annotation.tcl
# Drivers that a hand-off SPEF leaves unannotated
# ----------------------------------------------------------------------------

# Runs in sta, with the hand-off netlist, or in openroad, with the final
# DEF, as SPEF_READER says.
source $::env(SPEF_FLOW)/kit.tcl

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

if {$::env(SPEF_READER) eq "netlist"} {
  read_verilog $::env(SPEF_NETLIST)
  link_design $::env(SPEF_TOP)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(SPEF_DEF)
}
read_spef $::env(SPEF_FILE)

# Unannotated drivers, split by whether their net has a load
set listing $::env(SPEF_WORK)/unannotated_$::env(SPEF_READER).txt
report_parasitic_annotation -report_unannotated > $listing

set total ""
set loaded 0
set unloaded 0
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set total $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  } else {
    incr unloaded
  }
}
close $handle
if {$total eq ""} {
  puts "spef: no count of unannotated drivers in $listing"
  exit 1
}
puts "spef: $::env(SPEF_READER) reader, $total drivers unannotated, $loaded of them loaded, $unloaded unloaded"
if {[info exists partial]} {
  puts "spef: $::env(SPEF_READER) reader, $partial drivers partially unannotated"
}
