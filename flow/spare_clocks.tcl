# ----------------------------------------------------------------------------
# spare_clocks.tcl
# Spare flops checked on their leaves and kept
# ----------------------------------------------------------------------------

# The tree builder stops at a dont_touch flop, so the spare flops were left
# free until the trees stood and were repaired. Each must now hang on a leaf
# of its domain's tree, behind tree buffers only.
set block [ord::get_db_block]
set spare_flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    error "cts: spare flop [$inst getName] is on no leaf of a tree"
  }
  for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
    set driver [scan::driver $net]
    if {$driver eq "" || $driver eq "port" || [[$driver getInst] findITerm A] eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength [$net getBTerms]]} {
    error "cts: the clock of spare flop [$inst getName] leads to no clock port"
  }
  dict incr domains [[lindex [$net getBTerms] 0] getName]
  lappend spare_flops [$inst getName]
}
if {![llength $spare_flops]} {
  error "cts: the layout has no spare flops"
}
set_dont_touch [get_cells $spare_flops]
puts "cts: [llength $spare_flops] spare flops on leaf nets, kept from now on\
  ([join [lmap {port count} $domains { format "%s %d" $port $count }] {, }])"
