# clock tree
set clock_layers M4-M7
set cts_max_skew 30
set sram_clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R}
set sram_clock_candidates 6
set sram_clock_lead 20.0
set sram_clock_tolerance 20.0

# timing repair
set hold_margin 3
set sram_hold_uncertainty 18

# routing
set route_layer_adjustment 0.25

# eco
set eco_hold_cell BUFx2_ASAP7_75t_R
