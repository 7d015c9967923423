source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads

# design at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $layout_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_rc_script

file mkdir $report_dir

# fill
# Only plain fillers go in after routing, because decap cells carry metal that
# can break spacing to the wires already there. Both flavours are needed so
# that every gap matches the implant of its neighbours.
filler_placement {FILLER*}
global_connect

# final checks
check_placement -verbose
drt::check_drc -output_file $report_dir/5_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
set antenna_nets [check_antennas -report_file $report_dir/5_antenna.rpt]
puts "router drc markers: $markers, antenna violations: $antenna_nets"

write_db $layout_dir/5_final.odb
write_def $layout_dir/5_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $layout_dir/5_final.v

# timing on extracted wires
# The SPEF is read back once for each corner, because a single read left the
# fast corner's hold several ps away from the sign-off figure.
# The technology LEF gives the cuts no resistance, so extraction would
# leave the vias out. They get the platform's figures first.
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/5_final.spef
read_spef -corner slow $layout_dir/5_final.spef
read_spef -corner fast $layout_dir/5_final.spef

report_worst_slack -max > $report_dir/5_final.rpt
report_worst_slack -min >> $report_dir/5_final.rpt
report_tns -max >> $report_dir/5_final.rpt
report_tns -min >> $report_dir/5_final.rpt
report_clock_skew >> $report_dir/5_final.rpt
report_clock_skew -hold >> $report_dir/5_final.rpt
report_clock_latency >> $report_dir/5_final.rpt
report_design_area >> $report_dir/5_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_final.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $report_dir/5_final_setup_ss.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 > $report_dir/5_final_hold_ss.rpt
report_checks -path_delay max -scenes fast -group_path_count 10 > $report_dir/5_final_setup_ff.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} > $report_dir/5_final_hold_ff.rpt

if {$markers > 0 || $antenna_nets > 0} {
  error "final layout has $markers drc markers and $antenna_nets antenna violations"
}
