# Numbers of the 900 MHz grade, set once here and read by the constraints of
# both modes (constraints/grade_func.sdc, constraints/grade_shift.sdc). Each
# is derived in the specification, section "900 MHz grade". Times in ps.

# clocks: 900 MHz, rounded down to the picosecond
set grade_core_period 1111
set grade_ring_period 10000
set grade_shift_period 10000
set grade_setup_uncertainty 38
set grade_hold_uncertainty 8

# port budgets, outside the block, from the mean clock arrival
set grade_hist_budget 500
set grade_depth_budget 625
set grade_ring_budget 4500
set grade_shift_budget 4500
set grade_test_budget 500

# crossings and reset inputs: one core period
set grade_crossing_bound $grade_core_period
