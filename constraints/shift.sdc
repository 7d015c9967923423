# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# scan_en is left free, so that its own paths to the scan enables, the clock
# gates' test enables and the SRAM enable masks are timed against the shift
# budget. The shift paths through the scan inputs and the functional paths
# are then both timed at the shift period.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {hist_valid hist_sof hist_data* depth_ready scan_en}]
set core_outputs [get_ports {hist_ready depth_valid depth_data*}]
set_input_delay {*}$core_edge -max 4500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan chains
# The ring registers form a chain of their own, so each scan port is timed
# against the clock of the register that it reaches once the chains are
# stitched. Before that every scan port counts as core_clk.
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
        set_input_delay {*}$edge -max 4500 $port
        set_input_delay {*}$edge -min 0 $port
    } else {
        set_output_delay {*}$edge -max 4500 $port
        set_output_delay {*}$edge -min 0 $port
    }
}

# resets
# Each reset is asynchronous at its port and reaches only the first stage of
# its own two-flop synchronizer, as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins core_reset.first_stage*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins core_reset.first_stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins ring_reset.first_stage*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins ring_reset.first_stage*/D]

# ring to core crossing
# The clocks stay asynchronous in shift. The request synchronizer and the held
# request fields keep the bounds of functional mode.
set req_sync [get_pins model_store.request_sync.first_stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $req_sync
set_false_path -hold -from [get_clocks ring_clk] -to $req_sync
set req_fields [get_cells {ring_node.req_kind* ring_node.req_addr* ring_node.req_data*}]
set req_capture [get_cells {model_store.request_kind* model_store.request_address* model_store.request_data*}]
set_max_delay 1250 -ignore_clock_latency -from $req_fields -to $req_capture
set_false_path -hold -from $req_fields -to $req_capture

# core to ring crossing
# The level synchronizers and the held answer fields keep the bounds of
# functional mode.
set level_sync [get_pins ring_node.core_levels.first_stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $level_sync
set_false_path -hold -from [get_clocks core_clk] -to $level_sync
set ack_fields [get_cells {model_store.ack_status* model_store.ack_data*}]
set_max_delay 1250 -ignore_clock_latency -from $ack_fields -to [get_clocks ring_clk]
set_false_path -hold -from $ack_fields -to [get_clocks ring_clk]
