# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply meshes above M7 would hide the cells
set options {}
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/Pad} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.08 {*}$options $::env(IMAGE_PNG)
