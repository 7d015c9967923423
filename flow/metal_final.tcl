source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_metal.tcl
set_thread_count $threads

set metal_dir $::env(METAL_DIR)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/7_metal.def
set block [ord::get_db_block]

# unused spares and their ties stay dont_touch, as in the base
set used {}
set channel [open $metal_dir/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set used [[$iterm getInst] getName] 1
  }
}
close $channel
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(r[0-9]+c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> island kind]} continue
  if {$kind eq "flop" || ([dict exists $used $name] && ![string match tie* $kind])} continue
  $inst setDoNotTouch 1
  incr kept
  set tie [$block findNet spare_${island}_tie]
  if {$tie ne "NULL"} { $tie setDoNotTouch 1 }
}
puts "metal final: $kept spare gates and ties kept dont_touch, the gates that the edits use free"

file mkdir $metal_dir/reports
set antenna_nets [check_antennas -report_file $metal_dir/reports/7_antenna.rpt]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
  error "metal final: $antenna_nets nets break the antenna rule, and a metal-only change can add no diode"
}

write_db $metal_dir/7_metal.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $metal_dir/7_metal.v
