source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/util.tcl
set_thread_count $threads

source $flow_dir/hooks.tcl

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
source $::env(ECO_PATCH)

# signed-off database at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $report_dir
set log [open $report_dir/7_eco_patch.txt w]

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
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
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

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# net of a leaf of the patch
# An input port's logic hangs behind its port buffer, so new loads go there.
set new_nets {}
proc leaf_net {reference} {
  global block new_nets
  set kind [string range $reference 0 1]
  set name [string range $reference 2 end]
  switch -- $kind {
    n: {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block patch_net_$name]
      }
      return [dict get $new_nets $name]
    }
    r: {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set pin [string range $name [expr {$slash + 1}] end]
      if {$inst eq "NULL"} { error "patch leaf $reference is not in the database" }
      if {$pin eq "Q"} { set pin QN }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block patch_out_[llength [$block getNets]]]
      }
      return [$iterm getNet]
    }
    p: {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
      if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
    default {
      error "patch leaf $reference is of a kind that the stage does not handle"
    }
  }
}

# new registers as scan flops
# Each keeps the name that synthesis gave it. The clock and scan pins are
# connected further down, once the flop has a place.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master out_pin gate
  set twin [scan_twin $master]
  if {$twin eq "" || $out_pin ne "QN"} {
    error "new register $name ($master) has no scan twin with the same output"
  }
  # the database keeps the brackets of a flattened name escaped
  set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  dict set new_registers $name $gate
  puts $log "register $name $twin"
}

# new cells of the cones
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] patch_[string trim $name _]]
  lappend new_cells $inst
}
foreach cell $eco_cells inst $new_cells {
  foreach {pin reference} [lindex $cell 2] {
    [$inst findITerm $pin] connect [leaf_net $reference]
  }
}

# endpoints take the new logic
# The old driver net of each endpoint is kept, so that what then drives
# nothing can be taken out.
set dropped_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint target reference
  set net [leaf_net $reference]
  if {[string match o:* $target]} {
    set port [string range $target 2 end]
    set buffer [[net_driver [[$block findBTerm $port] getNet]] getInst]
    if {![is_buffer_master [$buffer getMaster]]} {
      error "output $port has no port buffer"
    }
    set iterm [$buffer findITerm A]
  } else {
    set slash [string last / $target]
    set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dropped_nets $old
  }
  $iterm connect $net
  puts $log "endpoint $target"
}

# cells of release 1.0 that now drive nothing
set removed {}
set dropped_nets [lmap net $dropped_nets { $net getName }]
while {[llength $dropped_nets]} {
  set net [$block findNet [lindex $dropped_nets end]]
  set dropped_nets [lrange $dropped_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp $clock_gate_pattern [$master getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dropped_nets [[$input getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
foreach name $removed { puts $log "removed $name" }

# places
# Each new cell starts at the mean of the cells that it connects to, clock
# and scan pins aside, and cells that meet only new cells settle between
# them over a few rounds. A new register also counts the registers of its
# clock gate, as much as all its data neighbours together, so that it lands
# beside its siblings and near a leaf of their tree.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]]} {
        set drives_register 1
      } elseif {![$master isBlock] && [is_buffer_master $master]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}
proc gate_registers_centre {gate} {
  global block
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach leaf [tree_leaves [[output_iterm [$block findInst $gate]] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]] && [$inst getPlacementStatus] ne "NONE"} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
set anchors {}
dict for {name gate} $new_registers {
  dict set anchors [$block findInst $name] [gate_registers_centre $gate]
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      lappend found [list $x $y]
    }
  }
  return $found
}
set movable $new_cells
foreach name [dict keys $new_registers] { lappend movable [$block findInst $name] }
set place {}
foreach inst $movable { dict set place $inst {} }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[llength $other] == 2} {
        lassign $other x y
      } elseif {[dict exists $place $other]} {
        if {![llength [dict get $place $other]]} continue
        lassign [dict get $place $other] x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {[dict exists $anchors $inst] && $count} {
      lassign [dict get $anchors $inst] x y
      set sum_x [expr {$sum_x + $count * $x}]
      set sum_y [expr {$sum_y + $count * $y}]
      set count [expr {2 * $count}]
    }
    if {$count} {
      dict set place $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $movable {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clock of each new register: the nearest leaf of its clock gate's tree
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}
dict for {name gate} $new_registers {
  set flop [$block findInst $name]
  set gate_net [[output_iterm [$block findInst $gate]] getNet]
  set best ""
  foreach leaf [tree_leaves $gate_net] {
    set far [distance $flop [[net_driver $leaf] getInst]]
    if {$best eq "" || $far < $best_far} {
      set best $leaf
      set best_far $far
    }
  }
  [$flop findITerm CLK] connect $best
  puts $log "clock $name [$best getName] [ord::dbu_to_microns $best_far] um"
}

# scan chains
# A chain runs from its scan_in port to the first flop's SI, and from each
# flop's output to the next SI, through buffers and inverters, since the
# stitch takes an inverter of the output where there is one.
proc is_inverter_master {master} {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}
proc next_scan_pin {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ([is_buffer_master $master] || [is_inverter_master $master])} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return NULL
}
set chains {}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getNet]
    }
  }
  return ""
}
foreach port [port_names scan_in*] {
  set chain {}
  set si [next_scan_pin [[$block findBTerm $port] getNet]]
  while {$si ne "NULL"} {
    set flop [$si getInst]
    lappend chain $flop
    set si [next_scan_pin [[$flop findITerm QN] getNet]]
  }
  set clock [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
  dict set chains $port [list $clock $chain]
  puts $log "chain $port $clock [llength $chain] flops"
}

# Each new flop joins the chain link that costs the least wire, among the
# core chains that are shortest at that moment, so the chains stay balanced
# within one flop. The cheapest flop and link of all go first.
set waiting [dict keys $new_registers]
while {[llength $waiting]} {
  set shortest ""
  dict for {port entry} $chains {
    lassign $entry clock chain
    if {$clock ne "core_clk"} continue
    if {$shortest eq "" || [llength $chain] < $shortest} { set shortest [llength $chain] }
  }
  set best ""
  foreach name $waiting {
    set flop [$block findInst $name]
    dict for {port entry} $chains {
      lassign $entry clock chain
      if {$clock ne "core_clk" || [llength $chain] != $shortest} continue
      for {set index 1} {$index < [llength $chain]} {incr index} {
        set previous [lindex $chain [expr {$index - 1}]]
        set next [lindex $chain $index]
        set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $name $port $index]
          set best_cost $cost
        }
      }
    }
  }
  lassign $best name port index
  set flop [$block findInst $name]
  set waiting [lsearch -all -inline -exact -not $waiting $name]
  lassign [dict get $chains $port] clock chain
  set previous [lindex $chain [expr {$index - 1}]]
  set next [lindex $chain $index]
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  $next_si disconnect
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  $next_si connect [[$flop findITerm QN] getNet]
  dict set chains $port [list $clock [linsert $chain $index $flop]]
  puts $log "scan $name $port between [$previous getName] and [$next getName], [ord::dbu_to_microns $best_cost] um more"
}

# The chains as stitched here are the reference of the scan shift check, so
# that a chain that repair breaks later shows there.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $layout_dir/7_stitched.v

# placement of the new cells only
proc place_new_cells {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new_cells
foreach inst $movable {
  lassign [dict get $place $inst] x y
  lassign [$inst getLocation] nx ny
  puts $log "placed [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny], [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]] um from its aim"
}

# repair on the new logic only
# Every cell and net of release 1.0 is held, apart from the nets whose pins
# changed, so repair can size, buffer and pad only what the patch touched.
set middle [connections]
set touched_nets {}
dict for {name pins} $middle {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched_nets $name
}
set touched_set {}
foreach name $touched_nets { dict set touched_set $name 1 }
set held_cells [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} { set inst } else { continue }
}]
set held_nets [lmap net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} { continue } else { set net }
}]
foreach object [concat $held_cells $held_nets] { $object setDoNotTouch 1 }
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held, [llength $touched_nets] nets touched"

set ends {}
foreach name [dict keys $new_registers] { lappend ends [get_pins $name/D] [get_pins $name/SI] }
foreach endpoint $eco_endpoints {
  set target [lindex $endpoint 0]
  if {![string match o:* $target]} { lappend ends [get_pins $target] }
}

# The first trial met setup by 2 ps on estimates and missed it by 32 ps once
# extracted, on the new loads of the depth_ready port buffer, so the new
# logic is repaired with a margin.
set eco_setup_margin 40
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
# Sign-off saw up to 12 ps less hold than this session on the new scan
# links in the first trial, since the touched nets are timed here on
# estimates and the flow's extraction, so the new logic keeps more margin.
set eco_patch_hold_margin 25
if {![hook repair_hold $eco_patch_hold_margin]} {
  repair_timing -hold -hold_margin $eco_patch_hold_margin
}

# hold from inputs keeps the flow's larger margin, a buffer a round
set port_holds 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to $ends -slack_max $eco_port_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  foreach path $paths {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [$path pin] -buffer_name eco_port_hold_patch_$port_holds -net_name eco_port_hold_patch_$port_holds
    incr port_holds
  }
}
puts "eco: hold buffers on input paths: $port_holds"
foreach object [concat $held_cells $held_nets] { $object setDoNotTouch 0 }

# repair buffers take free sites too
place_new_cells

# wires of the touched nets
set after [connections]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "rerouted $name"
  incr rerouted
}
puts "eco: nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# incremental detailed route
if {[catch {detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  if {![hook eco_route_failed $message]} {
    error $message
  }
}
hook after_detailed_route
set antenna_nets [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
}

# fill and checks
filler_placement {FILLER*}
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/7_eco_final_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
puts "eco: router drc markers: $markers, antenna violations: $antenna_nets"
close $log

write_db $layout_dir/7_eco.odb
write_def $layout_dir/7_eco.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $layout_dir/7_eco.v

# timing after the stage
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/7_eco.spef
read_spef $layout_dir/7_eco.spef
report_worst_slack -max > $report_dir/7_eco.rpt
report_worst_slack -min >> $report_dir/7_eco.rpt
report_tns -max >> $report_dir/7_eco.rpt
report_tns -min >> $report_dir/7_eco.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 > $report_dir/7_eco_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/7_eco_hold_ff.rpt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells patch_*]] -group_path_count 10 \
  > $report_dir/7_eco_new_setup_ss.rpt

if {$markers > 0 || $antenna_nets > 0} {
  error "eco layout has $markers drc markers and $antenna_nets antenna violations"
}
