# ----------------------------------------------------------------------------
# power_grid.tcl
# Rails, straps, M8/M9 meshes and macro grids
# ----------------------------------------------------------------------------

set from_stage 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# pdngen's default via arrays stand closer than the deck allows. V6 and V7
# cuts are 32 nm wide with 45 nm spacing, hence 78 nm; V8 takes the 114 nm
# pitch that the deck's wire check accepts.
set v6_pitch 0.078
set v7_pitch 0.078
set v8_pitch 0.114

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 0.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 0.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# M5 straps over each macro's M4 supply pins, joined to the core's M6
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

save_stage 2_power_grid
