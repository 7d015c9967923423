source [file dirname [file normalize [info script]]]/settings.tcl

# design at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $layout_dir/2_place.odb
set ::clock_tree_built 0
read_sdc $func_sdc
source $kit_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $report_dir

# sram clock pins off the tree
# Left on their nets, the SRAM clock pins get a macro tree of their own that
# runs well ahead of the registers. They are taken off here and hung on the
# register tree once it is built.
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $sram_pins]"

# clock trees
clock_tree_synthesis -max_skew $cts_max_skew
estimate_parasitics -placement

# sram clock pins onto the register tree
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# tree levels from a clock net up to the root net through buffers alone, or
# -1 where a clock gate or inverter stands between them
proc levels_to {net root} {
  set levels 0
  while {$net ne $root} {
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [$iterm getInst]]} { return -1 }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    incr levels
  }
  return $levels
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

set leaf_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict lappend leaf_nets $net $iterm }
}

set means {}
set index 0
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set times {}
  dict for {net sinks} $leaf_nets {
    if {[levels_to $net $root] < 1} continue
    if {![dict exists $means $root]} {
      foreach sink $sinks { lappend times [arrival $sink] }
    }
    set source [[driver $net] getInst]
    lassign [$source getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffered branch of [$root getName] for [[$iterm getInst] getName]"
  }
  if {![dict exists $means $root]} {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set mean [dict get $means $root]

  # a buffer like the nearest leaf buffer, fed from the level of the tree
  # that brings the sram closest to the mean register arrival
  set parent [input_net $best]
  $iterm connect $parent
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal]} { set buffer_input $input }
  }
  set chosen $parent
  set chosen_gap ""
  set net $parent
  while {1} {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([arrival $iterm] - $mean)}]
    if {$chosen_gap eq "" || $gap < $chosen_gap} {
      set chosen $net
      set chosen_gap $gap
    }
    if {$net eq $root} break
    set net [input_net [[driver $net] getInst]]
  }
  $buffer_input disconnect
  $buffer_input connect $chosen
  puts [format "%s on %s, %.1f ps from the mean register arrival" $pin_name [$chosen getName] $chosen_gap]
  incr index
}
estimate_parasitics -placement

report_clock_skew > $report_dir/3_cts_tree.rpt
report_clock_latency >> $report_dir/3_cts_tree.rpt

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_design
repair_timing -setup

# The SRAM inputs get a larger hold uncertainty during repair, because their
# Liberty is typical only and their 50 ps hold stands at every corner.
set sram_clock_pins [lmap entry $sram_pins { sta::db_to_sta_pin [lindex $entry 0] }]
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max > $report_dir/3_cts.rpt
report_worst_slack -min >> $report_dir/3_cts.rpt
report_tns -max >> $report_dir/3_cts.rpt
report_tns -min >> $report_dir/3_cts.rpt
report_clock_skew >> $report_dir/3_cts.rpt
report_clock_skew -hold >> $report_dir/3_cts.rpt
report_design_area >> $report_dir/3_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/3_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} > $report_dir/3_cts_hold.rpt
if {[llength $sram_clock_pins]} {
  report_checks -path_delay min -to [get_pins -of_objects [get_cells -of_objects $sram_clock_pins] -filter "direction == input"] \
    -group_path_count 3 > $report_dir/3_cts_sram_hold.rpt
}

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def
