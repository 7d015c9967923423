source [file join [file dirname [info script]] settings.tcl]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $layout_dir/2_place.def]

# The supply grid covers the whole block, so it is left out to show the
# macros, the cells and the pins.
set hidden {Nets/Power Nets/Ground}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width [setting_from_env PICTURE_WIDTH 2400] {*}$options [setting_from_env PICTURE_PNG $layout_dir/layout.png]
