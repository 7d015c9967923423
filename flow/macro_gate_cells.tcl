# ICG cells into one macro clock pin, for the choice of the macro gate's
# cell: slew and delay at one corner (CORNER slow, typical or fast)
source [file dirname [file normalize [info script]]]/settings.tcl
set corner $::env(CORNER)
set cells {ICGx1 ICGx2 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
set pin_load 25
set input_slew 30

# one netlist of every cell, each into a port of its own
set netlist [file join [setting_from_env OUT_DIR /tmp] macro_gate_cells_$corner.v]
set channel [open $netlist w]
puts $channel "module macro_gate_cells (input clk, input enable, output [join [lmap cell $cells { format "gclk_%s" $cell }] {, output }]);"
foreach cell $cells {
  puts $channel "  ${cell}_ASAP7_75t_R gate_$cell (.GCLK(gclk_$cell), .ENA(enable), .SE(1'b0), .CLK(clk));"
}
puts $channel "endmodule"
close $channel

read_liberty [lsearch -inline [set kit_libs_$corner] *SEQ_RVT*]
read_verilog $netlist
link_design macro_gate_cells
create_clock -period 1000 [get_ports clk]
set_input_transition $input_slew [get_ports clk]
set_propagated_clock [all_clocks]

puts [format "%s corner, %d fF, %d ps of input slew" $corner $pin_load $input_slew]
puts [format "%-12s %8s %8s" cell "slew ps" "delay ps"]
foreach cell $cells {
  set port [get_ports gclk_$cell]
  set_load $pin_load $port
  set_output_delay 0 -clock [get_clocks clk] $port
  set path [lindex [find_timing_paths -to $port -path_delay max_rise] 0]
  puts [format "%-12s %8.1f %8.1f" $cell [get_property $port slew_max_rise] [expr {[$path data_arrival_time] * 1e12}]]
}
