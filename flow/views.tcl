source [file dirname [file normalize [info script]]]/settings.tcl
set_thread_count $threads

set view_dir [setting_from_env VIEW_DIR $root_dir/build/views]
set work_dir $view_dir/work
file mkdir $work_dir

# one corner a session
# With several corners loaded, the fast view takes the slow clock-to-output
# delays, which hides hold at the top.
set corner [setting_from_env VIEW_CORNER SS]
set corner_libs [dict create SS $kit_libs_slow TT $kit_libs_typical FF $kit_libs_fast]
if {![dict exists $corner_libs $corner]} {
  error "VIEW_CORNER must be SS, TT or FF, not $corner"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# The SRAM Liberty is typical only and serves every corner.
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {![string match fakeram* $name] && ![string match *_${corner}_* $name]} {
    error "library $name is not of corner $corner"
  }
}
if {[llength [sta::scenes]] != 1} {
  error "[llength [sta::scenes]] analysis corners are loaded, not one"
}
puts "views: corner $corner alone, [llength [get_libs *]] libraries"

# signed layout
# The DEF is read in place of the database because sign-off judged the DEF,
# and the Makefile holds its checksum to that run.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def [setting_from_env VIEW_DEF $layout_dir/6_eco.def]
read_spef [setting_from_env VIEW_SPEF $view_dir/${design}_$corner.spef]
set ::clock_tree_built 1

# constraints of one mode, or the timing model with the physical views
set mode [setting_from_env VIEW_MODE ""]
if {$mode ne ""} {
  # a grade names its constraints with a prefix, such as grade_func.sdc
  read_sdc $root_dir/constraints/[setting_from_env VIEW_SDC_PREFIX ""]$mode.sdc
  write_sdc $work_dir/$mode.sdc
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
} else {
  # Physical-only cells stay out of both netlists. The kit's CDL has no
  # filler and an empty tap cell, so LVS has nothing to match them with.
  set physical {FILLER* DECAP* TAPCELL*}
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/${design}_box.lef
    write_verilog -remove_cells $physical $work_dir/${design}_layout.v
    write_verilog -include_pwr_gnd -remove_cells $physical $work_dir/${design}_pg.v
  }

  # A driving cell on the clock port would count into every arc of the
  # model, so the constraints are read without one.
  set ::views_no_driver 1
  read_sdc $func_sdc
  write_sdc $work_dir/model_$corner.sdc
  set handle [open $work_dir/model_$corner.sdc]
  set model_sdc [read $handle]
  close $handle
  if {[regexp -line {^set_driving_cell.*$} $model_sdc line]} {
    error "the model's constraints still drive the inputs: $line"
  }
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
