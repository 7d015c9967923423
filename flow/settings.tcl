set design songlark_hdn
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and outputs
set kit_platform [setting_from_env KIT_PLATFORM $root_dir/build/kit/platform.tcl]
set netlist [setting_from_env NETLIST $root_dir/build/syn/$design.v]
set func_sdc [setting_from_env FUNC_SDC $root_dir/constraints/func.sdc]
set layout_dir [setting_from_env LAYOUT_DIR $root_dir/build/layout]
set report_dir $layout_dir/reports
set threads [setting_from_env FLOW_THREADS 8]
source $kit_platform
if {![info exists kit_tracks_script]} {
  set kit_tracks_script $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
}

# floorplan
set target_utilization 0.52
set box_aspect [expr {276.0 / 372.0}]
set notch_width_share [expr {1.0 / 3.0}]
set notch_height_share 0.4
set macro_halo 2.0
set macro_channel 20.0
# Stacked macros stand one macro grid step apart, not flush: the kit's macro
# abstract has supply straps and pins within 48 nm of its top and bottom
# edges, which break M4 spacing to the next macro when flush. The gap is
# under twice the halo, so no row stands in it.
set macro_stack_gap 2.16
set min_row_width 14.0
set tap_distance 25
set signal_layers M2-M7
set wide_macro fakeram7_256x256
set input_macro fakeram_256x128
set model_macro fakeram7_256x32
set layer1_macros {*layer1_rows*}
set layer2_macros {*layer2_rows*}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
set pin_edge_margin 1.0

# power grid
set rail_width 0.018
set rail_layer_eol M2
set grid_pins M9
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
  M8 {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
  M9 {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
}
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114

# scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}
set scan_inverting_flops {DFFHQx4}
set scan_exempt {^(ICG|SDF)}
set scan_inverter INVx2_ASAP7_75t_R
set scan_enable_port scan_en
set scan_enable_repair 0
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}
set scan_chains 16
set ring_clock ring_clk
set core_clock core_clk
set sync_first_stage {*first_stage*}
set scan_band_height 10.8

# placement
set place_density 0.60
# The layer 2 read register gathers all six banks of the row along the
# bottom edge. Where it sits at the bottom of a channel, the rd_out wires of
# the other channels cross the macros on M6 alone, beside their pins; in a
# band above the row they cross on every layer.
set read_region [setting_from_env PLACE_READ_REGION 1]
set read_region_registers {layer2_rows.rd_data*}
set read_region_height 16.2
set max_fanout 32
set place_buffer_outputs 0
set place_reread_sdc 0
set port_buffer_cell BUFx2_ASAP7_75t_R
set spare_islands 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# a grade's own settings
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $root_dir/$::env(GRADE_SETTINGS)
}
