# clock tree
set clock_layers M4-M7
set cts_max_skew 30
set sram_clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R}
set sram_clock_candidates 6
set sram_clock_lead 20.0
set sram_clock_lead_per_um 0.0
set sram_clock_rank_by_arrival 0
set sram_clock_advance 50.0
set sram_clock_feed_buffer BUFx10_ASAP7_75t_R
set sram_clock_tolerance 20.0
set clock_gate_pattern ICG*
set port_skew_tolerance 10.0
set port_skew_window 40.0
set port_skew_candidates 8

# timing repair
# Extracted slews came out up to 54 ps over the limit after repair on global
# routes, so repair keeps a margin.
set slew_margin 20
set cap_margin 10
set setup_margin 0
set hold_margin 3
set sram_hold_uncertainty 18

# routing
set route_layer_adjustment 0.25

# extraction
# cut resistance in ohms, from the platform's RC figures; V9 as V8
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# eco
set vt_recovery_slack 0
set eco_setup_margin 0
set eco_port_clock_limit 0
set eco_port_clock_reach 80.0
set eco_hold_margin 10
set eco_port_hold_margin 35
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_port_buffer BUFx2_ASAP7_75t_R

# a grade's own settings, again over the ones above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $root_dir/$::env(GRADE_SETTINGS)
}
