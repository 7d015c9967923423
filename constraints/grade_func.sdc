# numbers of the grade being built, constraints/grade_800.sdc or grade_900.sdc
source constraints/grade_$::env(GRADE).sdc

# clocks
create_clock -name core_clk -period $grade_core_period [get_ports core_clk]
create_clock -name ring_clk -period $grade_ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $grade_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $grade_hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so the macros get a 10% derate on their
# delays in place of a slow and a fast view. Their setup and hold checks grow
# by 10% at both ends.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# scan enable
# Scan shift is off in functional operation, and every clock gate and SRAM
# enable reads scan_en, so holding it low times the functional paths only.
# Placement lifts this case around its net repair, so that scan_en is
# buffered as a signal, and the base revisions' tree and routing stages do
# the same. Their ECO round lifts it to pad scan_en's hold paths. Its paths
# are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views of the hand-off are written with ::views_no_driver set,
# because a driving cell on the clock port would count into every arc.
if {![info exists ::views_no_driver] || !$::views_no_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {hist_ready depth_valid depth_data*}]
set_load 10 [get_ports {ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# histogram stream
set hist_inputs [get_ports {hist_valid hist_sof hist_data*}]
set_input_delay {*}$core_edge -max $grade_hist_budget $hist_inputs
set_input_delay {*}$core_edge -min 0 $hist_inputs
set_output_delay {*}$core_edge -max $grade_hist_budget [get_ports hist_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hist_ready]

# depth stream
set depth_outputs [get_ports {depth_valid depth_data*}]
set_input_delay {*}$core_edge -max $grade_depth_budget [get_ports depth_ready]
set_input_delay {*}$core_edge -min 0 [get_ports depth_ready]
set_output_delay {*}$core_edge -max $grade_depth_budget $depth_outputs
set_output_delay {*}$core_edge -min 0 $depth_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max $grade_ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $grade_ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# test ports
set_input_delay {*}$core_edge -max $grade_test_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# The ring registers form a scan chain of their own, so each scan port is
# timed against the clock of the register that it reaches once the chains
# are stitched. Before that every scan port counts as core_clk.
set ring_registers [lmap cell [all_registers -cells -clock ring_clk] {get_full_name $cell}]
foreach port [get_ports {scan_in* scan_out*}] {
    set edge $core_edge
    if {[get_property $port direction] eq "input"} {
        set chain_ends [get_fanout -from $port -flat -only_cells -endpoints_only]
    } else {
        set chain_ends [get_fanin -to $port -flat -only_cells -startpoints_only]
    }
    foreach cell $chain_ends {
        if {[get_full_name $cell] in $ring_registers} {
            set edge $ring_edge
        }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$edge -max $grade_test_budget $port
        set_input_delay {*}$edge -min 0 $port
    } else {
        set_output_delay {*}$edge -max $grade_test_budget $port
        set_output_delay {*}$edge -min 0 $port
    }
}

# resets
set_input_delay {*}$core_edge -max $grade_test_budget [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge -max $grade_test_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# Each reset is asynchronous at its port and reaches only the first stage of
# its own two-flop synchronizer. The bound keeps the port within one core period.
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins core_reset.first_stage*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins core_reset.first_stage*/D]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins ring_reset.first_stage*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins ring_reset.first_stage*/D]

# ring to core crossing
# The request level enters the core through a two-flop synchronizer. The
# request fields are held from req rising to ack falling and are captured once
# the synchronized req is seen, so their paths need only a bound, not a period.
set req_sync [get_pins model_store.request_sync.first_stage*/D]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $req_sync
set_false_path -hold -from [get_clocks ring_clk] -to $req_sync
set req_fields [get_cells {ring_node.req_kind* ring_node.req_addr* ring_node.req_data*}]
set req_capture [get_cells {model_store.request_kind* model_store.request_address* model_store.request_data*}]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from $req_fields -to $req_capture
set_false_path -hold -from $req_fields -to $req_capture

# core to ring crossing
# ack, loaded, swap pending and the core reset enter the ring through one
# synchronizer each. The answer fields are held while ack is high and are read
# by the ring only after the synchronized ack.
set level_sync [get_pins ring_node.core_levels.first_stage*/D]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $level_sync
set_false_path -hold -from [get_clocks core_clk] -to $level_sync
set ack_fields [get_cells {model_store.ack_status* model_store.ack_data*}]
set_max_delay $grade_crossing_bound -ignore_clock_latency -from $ack_fields -to [get_clocks ring_clk]
set_false_path -hold -from $ack_fields -to [get_clocks ring_clk]
