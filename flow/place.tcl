source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/util.tcl
set_thread_count $threads
file mkdir $report_dir

# design and constraints
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_db $layout_dir/1_floorplan.odb
read_checked_sdc $func_sdc
source $kit_rc_script
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source $flow_dir/scan_stitch.tcl

# repair and legalization
# The functional constraints hold scan_en low, and repair leaves a constant
# net unbuffered. The case is lifted during repair so that scan_en gets its
# buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/2_place_setup_unsized.rpt
tee -file $report_dir/2_place_unsized_summary.rpt {report_worst_slack -max}
tee -file $report_dir/2_place_unsized_summary.rpt -append {report_tns -max}

# Timing repair here only sizes cells and adds buffers. Pin swaps and
# rebuilt logic are kept out, which keeps the placed netlist easy to prove
# against synthesis.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_macros $block
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner
estimate_parasitics -placement
tee -variable gaps {check_setup -verbose}
if {[regexp {Warning} $gaps]} {
  error "constraints leave gaps:\n$gaps"
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/2_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/2_place_hold.rpt
tee -file $report_dir/2_place_summary.rpt {report_worst_slack -max}
tee -file $report_dir/2_place_summary.rpt -append {report_tns -max}
tee -file $report_dir/2_place_summary.rpt -append {report_worst_slack -min}
tee -file $report_dir/2_place_summary.rpt -append {report_tns -min}

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog -remove_cells [list $kit_tap_cell] $layout_dir/2_place.v
