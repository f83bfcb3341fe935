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

# The supply meshes above M7 would hide the cells, and a small picture hides
# the straps too
set hidden {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/Pad}
if {[info exists ::env(IMAGE_HIDE)]} {
  set hidden [concat $hidden $::env(IMAGE_HIDE)]
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set resolution 0.08
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
