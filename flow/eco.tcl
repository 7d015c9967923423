source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads

source $flow_dir/hooks.tcl
source $flow_dir/slew.tcl

# routed design at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $layout_dir/5_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
file mkdir $report_dir

# parasitics of the final layout from the open extractor, read once for
# each corner
read_spef -corner slow $layout_dir/5_final_rc.spef
read_spef -corner fast $layout_dir/5_final_rc.spef
report_worst_slack -max > $report_dir/6_eco.rpt
report_worst_slack -min >> $report_dir/6_eco.rpt
report_tns -max >> $report_dir/6_eco.rpt
report_tns -min >> $report_dir/6_eco.rpt

# connections before the edits
proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

remove_fillers
set before [connections]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# port buffers
# Sign-off wants a buffer between each switching port and the logic. Repair
# buffers most input ports on its own; an input whose net still reaches any
# cell other than one buffer gets a buffer of its own beside its pin.
proc is_buffer_cell {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} continue
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_$port_buffers
  puts "port buffer on $name"
  incr port_buffers
}
puts "ports buffered by the round: $port_buffers"

# port register clocks
# The tree stage sets the port registers near the mean arrival on placement
# estimates, and a routed leaf can end up later. A port register whose
# clock lies more than the limit from the mean at SS moves to the net, within
# reach, that brings it nearest the mean: a sibling leaf of its buffer, or the
# net one level up, which that buffer's driver drives.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the slow corner"
  }
  expr {($early + $late) / 2.0}
}

if {$eco_port_clock_limit > 0} {
  set port_clock_pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property [$end pin] is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter is_register_clock] {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {![get_property [$end startpoint] is_port]} { dict set port_clock_pins [get_full_name [$end startpoint]] 1 }
  }
  set arrivals {}
  set core_clock_pins {}
  foreach pin [all_registers -clock [get_clocks $core_clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [slow_arrival $pin]
    dict set core_clock_pins [get_full_name $pin] 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_clock_moves 0
  foreach name [dict keys $port_clock_pins] {
    if {![dict exists $core_clock_pins $name]} continue
    set pin [get_pins $name]
    set gap [expr {abs([slow_arrival $pin] - $mean)}]
    if {$gap <= $eco_port_clock_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set leaf [$iterm getNet]
    set parent {}
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} { set parent [$input getNet] }
      }
    }
    if {$parent eq "" || $parent eq "NULL"} continue
    set best [list $gap $leaf]
    foreach candidate [$parent getITerms] {
      set buffer [$candidate getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      lassign [$buffer getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) > [ord::microns_to_dbu $eco_port_clock_reach]} continue
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        $iterm disconnect
        $iterm connect [$output getNet]
        set trial [expr {abs([slow_arrival $pin] - $mean)}]
        if {[info exists eco_port_clock_slew] && [load_slew [$output getNet]] > $eco_port_clock_slew} continue
        if {$trial < [lindex $best 0]} { set best [list $trial [$output getNet]] }
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    if {[lindex $best 1] ne $leaf} { incr port_clock_moves }
    puts [format "port register %s: %.1f ps from the mean, %.1f ps on %s" $name $gap [lindex $best 0] [[lindex $best 1] getName]]
  }
  puts "port registers moved to another leaf: $port_clock_moves"
}

# Vt given back
# An LVT cell whose worst path keeps the recovery slack with the RVT cell of
# the same size takes that cell, which saves leakage. Each swap is timed on
# its own and undone if the slack falls short. Clock cells keep their Vt, and
# so do cells that this mode leaves untimed, such as the scan enable tree,
# whose slews only the shift mode sees.
proc worst_output_slack {outputs} {
  set worst {}
  foreach output $outputs {
    set slack [get_property $output slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

if {$vt_recovery_slack > 0} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match spare_* [$inst getName]]} continue
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {![llength $outputs] || [get_property [lindex $outputs 0] is_clock]} continue
    set slack [worst_output_slack $outputs]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $vt_recovery_slack} continue
    lappend candidates [list $slack $inst [string range $master 0 end-1]R $outputs]
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst rvt outputs
    set lvt [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] $rvt
    if {[worst_output_slack $outputs] < $vt_recovery_slack} {
      replace_cell [get_cells [$inst getName]] $lvt
    } else {
      incr swapped
    }
  }
  puts "lvt cells given back: $swapped of [llength $candidates] with $vt_recovery_slack ps of slack"
}

# timing repair
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
repair_timing -setup -setup_margin $eco_setup_margin
if {![hook repair_hold $eco_hold_margin]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Hold repair can give up on a few endpoints. Those get a buffer of their own
# in front of the failing pin.
set index 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_property $pin is_port]} continue
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
puts "hold buffers put in by hand: $index"

# Each pin that a path from the sources reaches with less than the input
# paths' hold margin takes a buffer a round, until none is left or the
# rounds run out. Returns the number of buffers.
proc pad_hold_from {sources rounds prefix} {
  global eco_port_hold_margin eco_hold_cell
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -from $sources -slack_max $eco_port_hold_margin \
      -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    foreach end $ends {
      set pin [$end pin]
      if {[get_property $pin is_port]} continue
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
  }
  return $count
}

# hold from input ports
# Sign-off refers each input's delay to a register near the mean arrival of
# the one corner that it times, up to 31 ps earlier at SS than the register
# that this two-corner session picks. Paths from inputs therefore keep a
# larger hold margin.
puts "hold buffers on input paths: [pad_hold_from [all_inputs -no_clocks] 6 eco_port_hold]"

# hold from scan_en
# scan_en's budget counts from the registers' mean, so in shift mode it can
# reach the scan enable of a flop whose clock comes after that mean, such as
# a spare flop's, that much too early at SS. With the case lifted, its paths
# take the input paths' margin too.
if {$scan_enable_repair} {
  unset_case_analysis [get_ports $scan_enable_port]
  puts "hold buffers on scan_en paths: [pad_hold_from [get_ports $scan_enable_port] 24 eco_scan_hold]"
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# slews near the limit
# Where a grade's settings ask for it, an RVT cell whose loads reach
# eco_slew_lvt_limit at SS takes its LVT twin, which has the same footprint
# and pins, so the wiring stays. A scan enable net of the release 1.5 bases,
# and later an AO221x2's 86 um net, came out over the limit only in sign-off's
# extraction, so logic cells count as well as buffers and inverters.
proc lvt_for_slew {limit} {
  set swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master] || [[$inst getMaster] isBlock]} continue
    if {[string match $::clock_gate_pattern $master] || [string match spare_* [$inst getName]]} continue
    if {[llength [get_lib_cells */[string range $master 0 end-1]L]] == 0} continue
    set worst 0.0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set slew [load_slew [$output getNet]]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst < $limit} continue
    replace_cell [get_cells [$inst getName]] [string range $master 0 end-1]L
    incr swaps
    puts [format "%s to LVT: %.1f ps at its loads" [$inst getName] $worst]
  }
  return $swaps
}
if {[info exists eco_slew_lvt_limit]} {
  puts "drivers given LVT for slew: [lvt_for_slew $eco_slew_lvt_limit]"
}

# placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets
set after [connections]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets touched by the round: $touched"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

# incremental detailed route
if {[catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  if {![hook eco_route_failed $message]} {
    error $message
  }
}
hook after_detailed_route
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.rpt]
}

# fill and checks
filler_placement {FILLER*}
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/6_eco_final_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]

# A marker that the mending left is cleared by routing its nets again. The
# router gives a net the same route again, so from the second pass on each
# marker's box is blocked while its nets route, and freed after. A cut
# marker of the 800 MHz base revision stayed with its cut layer blocked, so
# the metal layers on either side of a cut are blocked too.
for {set pass 0} {$pass < 3 && $markers > 0} {incr pass} {
  set handle [open $report_dir/6_eco_final_drc.rpt]
  set text [read $handle]
  close $handle
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  foreach source $nets {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set blockages {}
  if {$pass > 0} {
    set box {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {found x0 y0 x1 y1 layer} [regexp -all -inline $box $text] {
      set edges [lmap value [list [expr {$x0 - 0.3}] [expr {$y0 - 0.3}] [expr {$x1 + 0.3}] [expr {$y1 + 0.3}]] { ord::microns_to_dbu $value }]
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set layers [list $tech_layer]
      if {[$tech_layer getType] eq "CUT"} {
        lappend layers [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]
      }
      foreach blocked $layers {
        lappend blockages [odb::dbObstruction_create $block $blocked {*}$edges]
      }
    }
  }
  puts "routing again: [llength $nets] nets of $markers markers, [llength $blockages] boxes blocked"
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  drt::check_drc -output_file $report_dir/6_eco_final_drc.rpt
  set markers [[$block findMarkerCategory DRC] getMarkerCount]
}
puts "router drc markers: $markers, antenna violations: $antenna_nets"

# Without the LVT steps after extraction, the layout is written before them,
# so that its database holds no parasitics; with them, once after the steps.
proc write_layout {dir} {
  write_db $dir/6_eco.odb
  write_def $dir/6_eco.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $dir/6_eco.v
}
set final_lvt [expr {[info exists eco_final_slew_lvt_limit] || [info exists eco_final_setup_slack]}]
if {!$final_lvt} {
  write_layout $layout_dir
}

# timing after the round
# The technology LEF gives the cuts no resistance, so extraction would
# leave the vias out. They get the platform's figures first.
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/6_eco.spef
read_spef $layout_dir/6_eco.spef

# slews in the round's own extraction
# An AO221x2's net that the round had routed again read 241 ps at its load
# here and 322 ps in sign-off's extraction, against 320, so where a grade's
# settings ask for it, an RVT cell whose loads reach eco_final_slew_lvt_limit
# in this extraction takes its LVT twin too; the wiring stays.
if {[info exists eco_final_slew_lvt_limit]} {
  set final_swaps [lvt_for_slew $eco_final_slew_lvt_limit]
  puts "drivers given LVT for slew after extraction: $final_swaps"
}

# setup in the round's own extraction
# The round's rerouting can take a path below its setup margin after repair.
# Where a grade's settings ask for it, each RVT cell on a path under
# eco_final_setup_slack takes its LVT twin, which keeps the wiring, and the
# swap is undone if an output of the cell falls under the round's hold margin.
proc lvt_for_setup {target hold_margin} {
  set swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set tried {}
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $tried $name] || ![string match *_ASAP7_75t_R $master] || [[$inst getMaster] isBlock]} continue
        if {[string match $::clock_gate_pattern $master] || [string match spare_* $name] || [get_property $pin is_clock]} continue
        set lvt [string range $master 0 end-1]L
        if {[llength [get_lib_cells */$lvt]] == 0} continue
        dict set tried $name 1
        replace_cell [get_cells $name] $lvt
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set hold_ok 1
        foreach output $outputs {
          set slack [get_property $output slack_min]
          if {[string is double -strict $slack] && $slack < $hold_margin} { set hold_ok 0 }
        }
        if {$hold_ok} {
          incr swaps
        } else {
          replace_cell [get_cells $name] $master
        }
      }
    }
    if {![dict size $tried]} break
  }
  return $swaps
}
if {[info exists eco_final_setup_slack]} {
  puts "cells given LVT for setup after extraction: [lvt_for_setup $eco_final_setup_slack $eco_hold_margin]"
}
if {$final_lvt} {
  write_layout $layout_dir
}
report_worst_slack -max >> $report_dir/6_eco.rpt
report_worst_slack -min >> $report_dir/6_eco.rpt
report_tns -max >> $report_dir/6_eco.rpt
report_tns -min >> $report_dir/6_eco.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 > $report_dir/6_eco_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/6_eco_hold_ff.rpt

if {$markers > 0 || $antenna_nets > 0} {
  error "eco layout has $markers drc markers and $antenna_nets antenna violations"
}
