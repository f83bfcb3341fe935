# ----------------------------------------------------------------------------
# kit.tcl
# ASAP7 platform files and cell choices
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# Technology and cell views
set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt {R L SL} { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef]

# Slow corner, RVT and LVT for synthesis, SLVT for repair
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# Cells
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set and_master    AND2x2_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Cells that layout repair may not use
# ----------------------------------------------------------------------------

# One pattern a line with its reason. The platform's default bars every xp
# cell, the hold buffers HB1xp67 to HB4xp67 among them; these are free here,
# because one of them gives the delay of two to five plain buffers in less
# area. Synthesis keeps its own list.
set dont_use_reasons {
  *xp2_ASAP7*         "x0.2 logic: the platform bars it to ease congestion, and the netlist has none"
  *xp25_ASAP7*        "x0.25 logic: the platform bars it to ease congestion, and the netlist has none"
  *xp33_ASAP7*        "x0.33 logic: the platform bars it to ease congestion, and the netlist has none"
  *xp5_ASAP7*         "x0.5 logic: the platform bars it to ease congestion, and the netlist has none"
  INVxp67_ASAP7*      "x0.67 inverter: the platform bars it to ease congestion, and the netlist has none"
  NAND2xp67_ASAP7*    "x0.67 NAND: the platform bars it to ease congestion, and the netlist has none"
  NOR2xp67_ASAP7*     "x0.67 NOR: the platform bars it to ease congestion, and the netlist has none"
  AOI31xp67_ASAP7*    "x0.67 AOI: the platform bars it to ease congestion, and the netlist has none"
  OAI31xp67_ASAP7*    "x0.67 OAI: the platform bars it to ease congestion, and the netlist has none"
  *xp75_ASAP7*        "x0.75 logic: the platform bars it to ease congestion, and the netlist has none"
  *x1p5_ASAP7*        "x1.5 NAND and NOR: the platform bars them to ease congestion, and the netlist has none"
  DFFHQx4*            "flop with Q: it has no scan twin, so the scan swap could not take it"
  DFFLQx4*            "flop with Q: it has no scan twin, so the scan swap could not take it"
}
set dont_use [dict keys $dont_use_reasons]
