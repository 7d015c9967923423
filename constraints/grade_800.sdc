# clocks
set grade_core_period 1250
set grade_ring_period 10000
set grade_shift_period 10000
set grade_setup_uncertainty 38
set grade_hold_uncertainty 8

# port budgets, from the mean clock arrival
set grade_hist_budget 500
set grade_depth_budget 625
set grade_ring_budget 4500
set grade_shift_budget 4500
set grade_test_budget 500

# crossings and reset inputs
set grade_crossing_bound $grade_core_period
