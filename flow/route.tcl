source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads

source $flow_dir/hooks.tcl

# design at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $layout_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $dont_use_cells

file mkdir $report_dir

# global route
# M8 and M9 carry the grid alone, so no signal or clock goes above M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/4_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/4_groute.rpt
report_worst_slack -min >> $report_dir/4_groute.rpt

# repair on global routes
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}

global_route -start_incremental
if {$scan_enable_repair} {
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$scan_enable_repair} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}
repair_timing -setup -setup_margin $setup_margin
if {![hook repair_hold $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max >> $report_dir/4_groute.rpt
report_worst_slack -min >> $report_dir/4_groute.rpt
report_tns -max >> $report_dir/4_groute.rpt
report_tns -min >> $report_dir/4_groute.rpt

# antennas on global routes
if {[check_antennas -report_file $report_dir/4_antenna_groute.rpt] > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

# detailed route
detailed_route -output_drc $report_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
hook after_detailed_route

# antennas on the routed design
set antenna_nets [check_antennas -report_file $report_dir/4_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/4_antenna.rpt]
}
puts "antenna violations left: $antenna_nets"

write_db $layout_dir/4_route.odb
write_def $layout_dir/4_route.def
