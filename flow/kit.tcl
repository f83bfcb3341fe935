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
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
