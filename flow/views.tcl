source [file dirname [file normalize [info script]]]/settings.tcl
set_thread_count $threads

# one corner a session, since with several loaded the fast view takes the
# slow clock-to-output delays
set corner [setting_from_env VIEW_CORNER slow]
set view_dir [setting_from_env VIEW_DIR $root_dir/build/views]
file mkdir $view_dir
switch $corner {
  slow { set libs $kit_libs_slow }
  typical { set libs $kit_libs_typical }
  fast { set libs $kit_libs_fast }
  default { error "VIEW_CORNER must be slow, typical or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $layout_dir/6_eco.odb
set ::clock_tree_built 1
set ::views_no_driver 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_eco.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  # bloated to the box here; flow/lef_l_shape.py cuts the notch out of it
  write_abstract_lef -bloat_occupied_layers $view_dir/${design}_box.lef
  write_sdc $view_dir/$design.sdc
}
