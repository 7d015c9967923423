source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

set database $::env(DATABASE)
set bad_database $::env(BAD_DATABASE)
# the register that launches depth_valid gets a string of buffers on its
# clock pin, so that it is clocked later than the skew limit allows
set stages 6

foreach lib $kit_libs_slow { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set paths [find_timing_paths -to [get_ports depth_valid] -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "no timed path ends at depth_valid"
}
set start [[lindex $paths 0] startpoint]
set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock] 0]
if {$clock_pin eq ""} {
  error "the path to depth_valid starts at [get_full_name $start], which is no register clock pin"
}
lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
for {set stage 0} {$stage < $stages} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name late_clock_$stage -net_name late_clock_$stage
}
puts "late clock: $stages buffers in front of [get_full_name $clock_pin]"
write_db $bad_database
