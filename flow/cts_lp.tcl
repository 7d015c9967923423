source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/hooks.tcl
source $flow_dir/slew.tcl
set_thread_count $threads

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

# macro clock gates
# The gate's delay at SS into the macro pin's 25 fF (ICGx8DC, 45 to 50 ps)
# joins the ranking estimate of the SRAM clock feeds, since the aim stays at
# the macro's pin. One feed buffer and its wire replace the two buffers of
# the earlier bases' estimate.
set macro_gate_gap 0.5
set sram_gate_delay 48.0
set sram_clock_lead 40.0

# sram clock feeds
# With the gate's delay the feeds must tap the trunk's second to fourth
# levels, where every net has hundreds to thousands of registers behind it,
# so the load is spread over them instead.
set sram_feeds_per_net 4

# spare flops
# An island's feed is a BUFx2 (spare_clock_buffer), whose small pin loads
# the tree net little. Beyond spare_clock_reach, BUFx6fs (spare_clock_stage)
# carry the wire in segments of at most spare_clock_segment: over 212 um a
# BUFx2 every 35 um took 412 ps at SS in the placement estimate, and a BUFx6f
# every 70 um 206 ps, with 35 ps of slew at its loads against 47. The two
# delays below only rank the feed nets; the first spare_clock_trials of them
# are laid and timed. The islands' BUFx2s on tree nets may move the
# registers' mean at SS by spare_clock_mean_shift in all, as estimated below.
set spare_flop_pattern spare_*_flop_*
set spare_clock_reach 20.0
set spare_clock_buffer BUFx2_ASAP7_75t_R
set spare_clock_stage BUFx6f_ASAP7_75t_R
set spare_clock_segment 70.0
set spare_clock_head_delay 25.0
set spare_clock_stage_delay 40.0
set spare_clock_trials 4
set spare_clock_mean_shift 0.5
set spare_clock_tolerance 60.0

# clock slew of a net fed again
# A port register or gate fed again from another net adds to that net's load
# after the tree sized its driver. At 900 MHz 17 port registers moved onto a
# BUFx2's net beside 14 spare repeaters, whose loads then read 183 ps of slew
# at SS in the placement estimate and 115 ps at TT in sign-off, against 60.
# A net whose loads would pass clock_load_slew (that limit scaled by the
# ratio, 1.6) is no candidate.
set clock_load_slew 95.0

# loads moved by a net fed again
# A hang point fed again from another net may move that net's other loads,
# and those of the net that it leaves, by at most this much at SS.
set clock_feed_disturbance 3.0

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# true when an output of the cell reaches an output port through buffers and
# inverters alone
proc drives_port {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc clock_input_of_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "buffer [$inst getName] has no input"
}

# macro clock gates beside their pins
# Each macro's gate is moved next to the macro's clock pin, outside the halo,
# so that only the gate's input lies on the shared tree and the gate drives a
# short wire.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} { set macro_pin $iterm }
  }
  if {$macro_pin eq ""} { error "macro [$inst getName] has no clock pin" }
  set gate [[driver [$macro_pin getNet]] getInst]
  if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
    error "the clock of macro [$inst getName] comes from [$gate getName], which is no clock gate"
  }
  lassign [$macro_pin getAvgXY] found x y
  set master [$gate getMaster]
  set box [$inst getBBox]
  set offset [expr {[ord::microns_to_dbu $macro_halo] + [ord::microns_to_dbu $macro_gate_gap]}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set gate_x [expr {[$box xMin] - $offset - [$master getWidth]}]
  } else {
    set gate_x [expr {[$box xMax] + $offset}]
  }
  set gate_y [expr {$y - [$master getHeight] / 2}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $gate $macro_pin]
}
detailed_placement
puts "macro clock gates placed beside their pins: [llength $macro_gates]"
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  lassign [$macro_pin getAvgXY] found x y
  lassign [$gate getLocation] gx gy
  puts [format "%s at %.2f %.2f, %.1f um from %s/clk" [$gate getName] [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] \
    [ord::dbu_to_microns [expr {abs($gx - $x) + abs($gy - $y)}]] [[$macro_pin getInst] getName]]
}

# gate inputs off the tree
# Left on their nets, the gates get a tree of their own that runs well ahead
# of the registers. Their inputs are taken off here and hung on the register
# tree once it is built, each aimed so that its macro's pin lands where the
# macro's registers need it.
set sram_pins {}
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  set iterm [$gate findITerm CLK]
  lappend sram_pins [list $iterm [$iterm getNet] $macro_pin]
  $iterm disconnect
}
puts "macro clock gate inputs taken off the tree: [llength $sram_pins]"

# spare flops off the tree
# Spare islands stand where no register does, and on the root net the tree
# builder balances the whole tree to the farthest of them. They are taken off
# here and hung on a leaf of their clock once the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match $spare_flop_pattern [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  dict lappend spare_flops [[$iterm getNet] getName] $iterm
  $iterm disconnect
}
dict for {net iterms} $spare_flops {
  puts "spare flops taken off $net: [llength $iterms]"
}

# clock trees
clock_tree_synthesis -max_skew $cts_max_skew
estimate_parasitics -placement

# sram clock pins onto the register tree
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# early and late arrival of the rising clock, averaged, as the skew check
# takes it
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
  expr {$sum / [llength $pins]}
}

# The clock pin is scheduled ahead of its registers by the hold that the
# inputs need at FF, scaled to each corner's latency. The write paths can
# spare it at SS, and the read paths gain it.
proc sram_target {pins advance} {
  set fast_mean [mean_arrival $pins fast]
  set targets {}
  foreach corner {slow fast} {
    set mean [mean_arrival $pins $corner]
    dict set targets $corner [expr {$mean - $advance * $mean / $fast_mean}]
  }
  return $targets
}

proc gap_to {pin targets} {
  set gap 0.0
  dict for {corner target} $targets {
    set gap [expr {max($gap, abs([clock_arrival $pin $corner] - $target))}]
  }
  return $gap
}

# registers behind each tree net, through buffers and clock gates
proc is_gate {inst} { string match $::clock_gate_pattern [[$inst getMaster] getName] }

proc registers_behind {net} {
  if {[dict exists $::behind $net]} { return [dict get $::behind $net] }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_gate $inst]} {
      set out [output_net $inst]
      if {$out ne "" && $out ne "NULL"} { incr count [registers_behind $out] }
    } else {
      incr count
    }
  }
  dict set ::behind $net $count
  return $count
}

# nets of a clock's tree through buffers alone, each with its level
proc ungated_tree {root} {
  set nets {}
  set level_nets [list $root]
  for {set level 0} {[llength $level_nets]} {incr level} {
    set next {}
    foreach net $level_nets {
      lappend nets [list $net $level]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
        lappend next [output_net $inst]
      }
    }
    set level_nets $next
  }
  return $nets
}

# Only nets below the first two levels are candidates, so that no long wire
# to a macro loads the root, and nets behind clock gates are never used.
set behind {}
set tree_nets {}
set root_net [lindex [lindex $sram_pins 0] 1]
foreach item [ungated_tree $root_net] {
  lassign $item net level
  if {$level >= 2} { lappend tree_nets $net }
}
puts "sram feed candidates: [llength $tree_nets] tree nets"
set level_arrivals {}
foreach item [ungated_tree $root_net] {
  lassign $item net level
  if {[driver $net] eq ""} continue
  dict lappend level_arrivals $level [list [clock_arrival [sta::db_to_sta_pin [driver $net]] slow] [registers_behind $net]]
}
dict for {level items} $level_arrivals {
  set times [lmap item $items { lindex $item 0 }]
  set counts [lmap item $items { lindex $item 1 }]
  puts [format "tree level %d: %d nets, driver outputs at %.1f to %.1f ps slow, %d to %d registers behind" $level [llength $items] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}

set core_registers {}
foreach register [all_registers -cells -clock $core_clock -edge_triggered] {
  if {![get_property $register is_macro]} { dict set core_registers [get_full_name $register] 1 }
}
set net_arrivals {}
foreach net $tree_nets {
  dict set net_arrivals $net [clock_arrival [sta::db_to_sta_pin [driver $net]] slow]
}

# Each macro gets a buffer beside its clock pin, fed from a tree net that
# arrives early enough to pay for the buffer and the wire to it.
set sram_targets {}
set sram_registers {}
set sram_buffers {}
set index 0
set feed_nets {}
proc feeds_on {net pin_name} {
  set count 0
  dict for {other other_net} $::feed_nets {
    if {$other ne $pin_name && $other_net eq $net} { incr count }
  }
  return $count
}

foreach entry $sram_pins {
  lassign $entry iterm root macro_pin
  set sram [get_cells [[$macro_pin getInst] getName]]
  set pin_name [get_full_name $sram]/[[$macro_pin getMTerm] getName]
  set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y

  # target from the registers that write and read this macro
  set registers [concat \
    [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -flat -only_cells -startpoints_only] \
    [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -flat -only_cells -endpoints_only]]
  set clock_pins {}
  foreach register $registers {
    if {![dict exists $core_registers [get_full_name $register]]} continue
    lappend clock_pins {*}[get_pins -of_objects $register -filter is_register_clock]
  }
  set clock_pins [lsort -unique $clock_pins]
  set targets [sram_target $clock_pins $sram_clock_advance]
  dict set sram_registers $pin_name $clock_pins

  # Every tree net is ranked by how far from the target its arrival plus
  # the estimated delay of both buffers, the wire and the gate would land.
  set ranked {}
  set latest [expr {[dict get $targets slow] - $sram_clock_lead - $sram_gate_delay}]
  dict for {net arrival} $net_arrivals {
    if {[feeds_on $net $pin_name] >= $sram_feeds_per_net} continue
    lassign [[[driver $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$sram_clock_rank_by_arrival} {
      set estimate [expr {$arrival + $sram_clock_lead + $sram_gate_delay + $sram_clock_lead_per_um * [ord::dbu_to_microns $distance]}]
      lappend ranked [list [expr {abs($estimate - [dict get $targets slow])}] $net]
    } elseif {$arrival <= $latest} {
      lappend ranked [list $distance $net]
    }
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_candidates - 1}]] { lindex $item 1 }]

  $iterm connect [lindex $candidates 0]
  dict set feed_nets $pin_name [lindex $candidates 0]
  lassign [[[driver [lindex $candidates 0]] getInst] getLocation] dx dy
  set feed [insert_buffer -buffer_cell $sram_clock_feed_buffer -load_pins [get_pins $load_name] \
    -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
    -buffer_name sram_clock_feed_$index -net_name sram_clock_feed_$index]
  set feed [$block findInst [get_full_name $feed]]
  dict set sram_targets $pin_name $targets
  dict set sram_buffers $pin_name [list $feed $candidates [llength $clock_pins] $feed]
  incr index
}

# Each macro's gate is fed by a buffer beside the driver of the tree net, so
# that the long wire to the gate loads that buffer and not the register tree.
# The gate takes the place of the buffer that stood beside the pin, whose
# delay the path can no longer spare. Net and feed size are tuned together.
proc move_beside {buffer net} {
  lassign [[[driver $net] getInst] getLocation] x y
  $buffer setLocation $x $y
}

# Every macro is tuned twice over net and buffer size, because a macro hung
# later can load the net of an earlier one.
foreach round {1 2} {
  # The feed buffers load the tree nets that they hang on, and a trunk net
  # moves every register behind it, so the targets are taken again before
  # the second round and on the finished tree.
  if {$round == 2 && $sram_clock_rank_by_arrival} {
    dict for {pin_name pins} $sram_registers {
      dict set sram_targets $pin_name [sram_target $pins $sram_clock_advance]
    }
  }
  dict for {pin_name entry} $sram_buffers {
    lassign $entry buffer candidates count feed
    set targets [dict get $sram_targets $pin_name]
    foreach input [$feed getITerms] {
      if {[$input isInputSignal]} { set buffer_input $input }
    }
    set best [list [$buffer_input getNet] [[$buffer getMaster] getName]]
    set best_gap [gap_to [get_pins $pin_name] $targets]
    foreach cell $sram_clock_buffers {
      replace_cell [get_cells [$buffer getName]] $cell
      foreach net $candidates {
        if {[feeds_on $net $pin_name] >= $sram_feeds_per_net} continue
        $buffer_input disconnect
        $buffer_input connect $net
        move_beside $feed $net
        estimate_parasitics -placement
        set gap [gap_to [get_pins $pin_name] $targets]
        if {$gap < $best_gap} {
          set best [list $net $cell]
          set best_gap $gap
        }
      }
    }
    lassign $best net cell
    replace_cell [get_cells [$buffer getName]] $cell
    $buffer_input disconnect
    $buffer_input connect $net
    dict set feed_nets $pin_name $net
    move_beside $feed $net
    estimate_parasitics -placement
    if {$round == 2} {
      puts [format "%s on %s through %s: %.1f ps from the mean of %d registers (%.1f ps slow, %.1f ps fast)" \
        $pin_name [$net getName] $cell $best_gap $count [dict get $targets slow] [dict get $targets fast]]
    }
  }
}

# The first macros moved a little when the later ones were hung, so every
# gap is measured again on the finished tree.
if {$sram_clock_rank_by_arrival} {
  dict for {pin_name pins} $sram_registers {
    dict set sram_targets $pin_name [sram_target $pins $sram_clock_advance]
  }
}
set sram_misses 0
dict for {pin_name targets} $sram_targets {
  set gaps [lmap {corner target} $targets { format "%s %+.1f" $corner [expr {[clock_arrival [get_pins $pin_name] $corner] - $target}] }]
  puts "$pin_name against its registers: [join $gaps {, }] ps"
  if {[gap_to [get_pins $pin_name] $targets] > $sram_clock_tolerance} { incr sram_misses }
}
puts "sram clock pins over $sram_clock_tolerance ps from their registers: $sram_misses"

# clock pins of a net's loads, their arrivals at SS, and how far they moved
proc load_pins {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $skip} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  return $pins
}

proc slow_arrivals {pins} { lmap pin $pins { clock_arrival $pin slow } }

proc disturbance {pins before} {
  set worst 0.0
  foreach pin $pins time $before {
    set worst [expr {max($worst, abs([clock_arrival $pin slow] - $time))}]
  }
  return $worst
}

# a net's loads at SS against the arrival at its driver's input, so that a
# move of the net above does not count
proc relative_arrivals {pins reference} {
  set base [clock_arrival $reference slow]
  lmap pin $pins { expr {[clock_arrival $pin slow] - $base} }
}

# the registers behind each of a net's load pins
proc load_weights {pins} {
  lmap pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    expr {[is_buffer $inst] || [is_gate $inst] ? [registers_behind [output_net $inst]] : 1}
  }
}

# a tree net's loads against their baseline: the worst move, and the
# registers' mean moved by them, as the sum of each load's move weighted by
# the registers behind it, over all registers; both against the arrival at
# the driver's input
proc load_moves {baseline total} {
  lassign $baseline pins reference before weights
  set worst 0.0
  set sum 0.0
  foreach time [relative_arrivals $pins $reference] was $before weight $weights {
    set worst [expr {max($worst, abs($time - $was))}]
    set sum [expr {$sum + ($time - $was) * $weight}]
  }
  list $worst [expr {$sum / $total}]
}

# a group's mean arrival against its targets, the worse corner
proc group_gap {pins targets} {
  set gap 0.0
  dict for {corner target} $targets {
    set gap [expr {max($gap, abs([mean_arrival $pins $corner] - $target))}]
  }
  return $gap
}

proc clock_of_net {net_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $net_name} { return $clock }
    }
  }
  error "no clock is defined on $net_name"
}

# a clock's register pins, without macros and spare flops
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match $::spare_flop_pattern [$inst getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc location_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# lays one island's repeaters from beside the driver of net, with names from
# prefix and a counter, and returns the buffers laid, the one beside the
# island first. On a tree net the last of them is a new BUFx2, while a net
# of the islands' own repeaters takes the island's first BUFx6f, or within
# spare_clock_reach its flops, as they are.
proc lay_island_feed {members place net prefix counter_name} {
  upvar #0 $counter_name counter
  set own [dict exists $::spare_nets [$net getName]]
  foreach iterm $members { $iterm connect $net }
  lassign $place x y
  lassign [[[driver $net] getInst] getLocation] dx dy
  set reach [ord::dbu_to_microns [location_distance $place [list $dx $dy]]]
  set load_pins [lmap iterm $members { sta::db_to_sta_pin $iterm }]
  set cells {}
  if {$reach > $::spare_clock_reach} {
    set stages [expr {int(ceil($reach / $::spare_clock_segment)) + 1}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      lappend cells [list $::spare_clock_stage [expr {$stage / double($stages - 1)}]]
    }
  }
  if {!$own} {
    lappend cells [list $::spare_clock_buffer 0.0]
  }
  set laid {}
  foreach item $cells {
    lassign $item cell share
    set bx [expr {round($dx + ($x - $dx) * $share)}]
    set by [expr {round($dy + ($y - $dy) * $share)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name ${prefix}_buffer_$counter -net_name ${prefix}_$counter]
    incr counter
    set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
    lappend laid [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  return $laid
}

proc remove_island_feed {members laid} {
  foreach iterm $members { $iterm disconnect }
  set nets [lmap inst $laid { output_net $inst }]
  foreach inst $laid { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# the worst of the island's gap and those of the islands behind net
proc islands_gap {pins net targets} {
  set gap [group_gap $pins $targets]
  if {[dict exists $::spare_nets [$net getName]]} {
    foreach island [dict get $::spare_nets [$net getName]] {
      set gap [expr {max($gap, [group_gap [dict get $::island_pins $island] $targets])}]
    }
  }
  return $gap
}

# spare flops aimed at their registers' mean
# An island's clock is its feed net's arrival plus the delay of its own
# repeaters, which grows with the island's distance from the feed, and
# islands stand where no register does. Each island is therefore fed from
# the net that brings it nearest the mean of its clock's registers at SS and
# FF, among the ungated tree nets of that clock, other than the macros'
# clock feeds, which were aimed above, and the nets of the islands' own
# repeaters laid before it:
#  - a tree net takes one BUFx2 beside its driver, and the repeaters' nets
#    carry the islands on from there, so that the tree carries few small
#    pins and short wires, and the registers' leaves keep the load that the
#    tree sized their buffers for; a BUFx2 for each island on its tree net
#    put 6 or 7 pins on some nets and moved the registers' mean 5.6 ps later
#    at SS at 900 MHz;
#  - beyond spare_clock_reach, BUFx6fs from beside the net's driver to
#    beside the island carry the wire, the last beside the island, since a
#    repeater on the straight line can land at the edge of a macro that lies
#    in between;
#  - the nets are ranked by their driver's arrival and an estimate of the
#    repeaters' delay, and the first spare_clock_trials of them are laid and
#    timed, counting the islands already behind the net as well;
#  - a new BUFx2 may move its tree net's other loads by at most
#    clock_feed_disturbance, against the arrival at the driver's input, and
#    all of them together the registers' mean by at most
#    spare_clock_mean_shift, weighting each load's move by the registers
#    behind it, both at SS and counted from before the first island;
#  - the farthest islands from their nearest tree net go first, since they
#    have the fewest nets to choose from.
# The names keep clear of the islands' spare_ prefix.
set sram_feed_nets {}
dict for {pin_name entry} $sram_buffers {
  dict set sram_feed_nets [[output_net [lindex $entry 3]] getName] 1
}
set spare_buffers 0
set spare_trials 0
set spare_nets {}
set spare_parents {}
set spare_tree_feeds 0
set spare_register_counts {}
set spare_mean_shift {}
set spare_targets {}
set spare_candidates {}
set spare_baselines {}
set island_members {}
set island_pins {}
set island_clock_nets {}
set island_places {}
dict for {clock_net iterms} $spare_flops {
  set clock [clock_of_net $clock_net]
  set registers [clock_register_pins $clock]
  set targets {}
  foreach corner {slow fast} {
    dict set targets $corner [mean_arrival $registers $corner]
  }
  dict set spare_targets $clock_net $targets
  dict set spare_register_counts $clock_net [llength $registers]
  dict set spare_mean_shift $clock_net 0.0
  set candidates {}
  foreach item [ungated_tree [$block findNet $clock_net]] {
    set net [lindex $item 0]
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]] || [dict exists $sram_feed_nets [$net getName]]} continue
    lappend candidates $net
    set pins [load_pins $net ""]
    set reference [sta::db_to_sta_pin [clock_input_of_buffer [$source getInst]]]
    dict set spare_baselines [$net getName] [list $pins $reference [relative_arrivals $pins $reference] [load_weights $pins]]
  }
  if {![llength $candidates]} { error "the clock net $clock_net has no ungated tree net for its spare flops" }
  dict set spare_candidates $clock_net $candidates

  foreach iterm $iterms {
    regexp {^(.*)_flop_[0-9]+$} [[$iterm getInst] getName] -> island
    dict lappend island_members $island $iterm
    dict lappend island_pins $island [sta::db_to_sta_pin $iterm]
    dict set island_clock_nets $island $clock_net
  }
}

# The stitch ends no chain on a spare flop (scan_last_avoid), since a port
# register on its own repeaters stood far from the mean, and one hung on its
# leaf net slowed that leaf past the clock slew limit.
set island_order {}
dict for {island members} $island_members {
  foreach iterm $members {
    if {[drives_port [$iterm getInst]]} { error "the spare flop [[$iterm getInst] getName] drives a port" }
  }
  set x 0
  set y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set place [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  dict set island_places $island $place
  set nearest ""
  foreach net [dict get $spare_candidates [dict get $island_clock_nets $island]] {
    set distance [location_distance $place [[[driver $net] getInst] getLocation]]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  lappend island_order [list $nearest $island]
}
set island_order [lmap item [lsort -integer -decreasing -index 0 $island_order] { lindex $item 1 }]

foreach island $island_order {
  set members [dict get $island_members $island]
  set pins [dict get $island_pins $island]
  set place [dict get $island_places $island]
  set clock_net [dict get $island_clock_nets $island]
  set targets [dict get $spare_targets $clock_net]
  set total [dict get $spare_register_counts $clock_net]
  set used [dict get $spare_mean_shift $clock_net]

  set ranked {}
  foreach net [dict get $spare_candidates $clock_net] {
    set source [driver $net]
    set reach [ord::dbu_to_microns [location_distance $place [[$source getInst] getLocation]]]
    set stages [expr {$reach > $spare_clock_reach ? int(ceil($reach / $spare_clock_segment)) + 1 : 0}]
    set estimate [expr {[clock_arrival [sta::db_to_sta_pin $source] slow] + $stages * $spare_clock_stage_delay}]
    if {![dict exists $spare_nets [$net getName]]} {
      set estimate [expr {$estimate + $spare_clock_head_delay}]
    }
    lappend ranked [list [expr {abs($estimate - [dict get $targets slow])}] $net]
  }
  set best ""
  set tried 0
  set rejected 0
  foreach item [lsort -real -index 0 $ranked] {
    if {$tried >= $spare_clock_trials} break
    set net [lindex $item 1]
    set own [dict exists $spare_nets [$net getName]]
    set laid [lay_island_feed $members $place $net clock_spare_trial spare_trials]
    estimate_parasitics -placement
    set moved 0.0
    set shift 0.0
    if {!$own} {
      lassign [load_moves [dict get $spare_baselines [$net getName]] $total] moved shift
    }
    set gap [islands_gap $pins $net $targets]
    remove_island_feed $members $laid
    if {$moved > $clock_feed_disturbance || $used + $shift > $spare_clock_mean_shift} {
      incr rejected
      continue
    }
    incr tried
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no net of $clock_net can feed $island within the bounds on the tree's loads and the registers' mean" }

  set own [dict exists $spare_nets [$best getName]]
  set laid [lay_island_feed $members $place $best clock_spare spare_buffers]
  estimate_parasitics -placement
  if {!$own} {
    incr spare_tree_feeds
    lassign [load_moves [dict get $spare_baselines [$best getName]] $total] moved shift
    dict set spare_mean_shift $clock_net [expr {$used + $shift}]
  }
  # the island stands behind the net that feeds it, the nets above that
  # one, and its own new nets, which later islands may feed from
  set above [expr {$own ? [$best getName] : ""}]
  while {$above ne ""} {
    dict lappend spare_nets $above $island
    set above [dict get $spare_parents $above]
  }
  set parent [expr {$own ? [$best getName] : ""}]
  foreach inst [lreverse $laid] {
    set net [output_net $inst]
    dict set spare_nets [$net getName] [list $island]
    dict set spare_parents [$net getName] $parent
    dict lappend spare_candidates $clock_net $net
    set parent [$net getName]
  }
  puts [format "%s on %s through %d buffers, %.1f um from its driver: %s ps from the registers' mean, %d nets tried, %d left out for their loads" \
    $island [$best getName] [llength $laid] \
    [ord::dbu_to_microns [location_distance $place [[[driver $best] getInst] getLocation]]] \
    [join [lmap {corner target} $targets { format "%s %+.1f" $corner [expr {[mean_arrival $pins $corner] - $target}] }] {, }] \
    $tried $rejected]
}

# every island's tree net against its loads before the first island
set spare_worst_move 0.0
dict for {name baseline} $spare_baselines {
  set spare_worst_move [expr {max($spare_worst_move, [lindex [load_moves $baseline 1] 0])}]
}
puts [format "spare islands: %d on %d tree nets, %d buffers, tree net loads moved at most %.1f ps at SS" \
  [dict size $island_members] $spare_tree_feeds $spare_buffers $spare_worst_move]
dict for {clock_net shift} $spare_mean_shift {
  puts [format "%s: the islands' feeds moved the registers' mean by an estimated %+.2f ps at SS" $clock_net $shift]
}

# spare flops against their registers' mean
set spare_misses 0
set spare_worst 0.0
dict for {clock_net iterms} $spare_flops {
  set clock [clock_of_net $clock_net]
  set registers [clock_register_pins $clock]
  set targets {}
  foreach corner {slow fast} {
    dict set targets $corner [mean_arrival $registers $corner]
  }
  set before [dict get $spare_targets $clock_net]
  puts [format "%s registers' mean before and after the islands: %.1f and %.1f ps slow, %.1f and %.1f ps fast" [get_name $clock] \
    [dict get $before slow] [dict get $targets slow] [dict get $before fast] [dict get $targets fast]]
  foreach iterm $iterms {
    set pin [sta::db_to_sta_pin $iterm]
    foreach corner {slow fast} {
      set gap [expr {[clock_arrival $pin $corner] - [dict get $targets $corner]}]
      set spare_worst [expr {max($spare_worst, abs($gap))}]
      if {abs($gap) > $spare_clock_tolerance} {
        incr spare_misses
        puts [format "%s %s: %+.1f ps from the registers' mean" [get_full_name $pin] $corner $gap]
      }
    }
  }
}
puts [format "spare flops: %d buffers added, worst %.1f ps from their registers' mean, %d over %.0f ps" \
  $spare_buffers $spare_worst $spare_misses $spare_clock_tolerance]

# port registers near the mean
# Sign-off wants every register on a port path within 30 ps of the mean
# arrival at each corner. The tree builder balances a gated subtree against
# the free tree only coarsely, so a clock gate whose port registers arrive
# off the mean is fed again from the tree net that brings them nearest to it,
# and an ungated port register is moved to a nearby leaf in the same way.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

# the clock gate's input above a register, or the register's own clock pin
proc hang_point {iterm} {
  set net [$iterm getNet]
  while {1} {
    set source [driver $net]
    if {$source eq ""} { return $iterm }
    set inst [$source getInst]
    if {[is_buffer $inst]} {
      set net [[clock_input_of_buffer $inst] getNet]
      continue
    }
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} { return [clock_input $inst] }
    return $iterm
  }
}


set register_pins {}
foreach name [dict keys $core_registers] {
  lappend register_pins {*}[get_pins -of_objects [get_cells $name] -filter is_register_clock]
}
set register_targets {}
foreach corner {slow fast} { dict set register_targets $corner [mean_arrival $register_pins $corner] }

set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[dict exists $core_registers [get_full_name $cell]]} { dict set port_registers [get_full_name $cell] 1 }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [$end startpoint]
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[dict exists $core_registers [get_full_name $cell]]} { dict set port_registers [get_full_name $cell] 1 }
}

set hang_groups {}
set hang_points {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter is_register_clock]
  set point [hang_point [sta::sta_to_db_pin $pin]]
  set key "[[$point getInst] getName]/[[$point getMTerm] getName]"
  dict set hang_points $key $point
  dict lappend hang_groups $key $pin
}
puts [format "port registers: %d in %d groups, register mean %.1f ps slow, %.1f ps fast" \
  [dict size $port_registers] [dict size $hang_groups] [dict get $register_targets slow] [dict get $register_targets fast]]

set net_arrivals {}
foreach net $tree_nets {
  dict set net_arrivals $net [clock_arrival [sta::db_to_sta_pin [driver $net]] slow]
}

# A group is fed again from the tree net near its hang point whose arrival
# brings the group's mean nearest its targets, among the nets whose loads
# stay within clock_load_slew and whose other loads, and those of the net
# that it leaves, move by at most clock_feed_disturbance at SS. The wire to
# a far hang point loads the whole net, and on a trunk net it would move
# every register behind that net.
proc feed_again {point pins targets} {
  set gap [group_gap $pins $targets]
  set slow_gap [expr {[mean_arrival $pins slow] - [dict get $targets slow]}]
  set wanted [expr {[clock_arrival [sta::db_to_sta_pin $point] slow] - $slow_gap}]
  lassign [[$point getInst] getLocation] x y
  set ranked {}
  dict for {net arrival} $::net_arrivals {
    if {$arrival > $wanted || $arrival < $wanted - $::port_skew_window} continue
    lassign [[[driver $net] getInst] getLocation] dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  set candidates [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::port_skew_candidates - 1}]] { lindex $item 1 }]
  set home [$point getNet]
  set home_pins [load_pins $home $point]
  set home_before [slow_arrivals $home_pins]
  set loads_before {}
  foreach net $candidates {
    set net_pins [load_pins $net $point]
    dict set loads_before $net [list $net_pins [slow_arrivals $net_pins]]
  }
  set best $home
  set best_gap $gap
  foreach net $candidates {
    if {$net eq $home} continue
    lassign [dict get $loads_before $net] net_pins net_before
    $point disconnect
    $point connect $net
    estimate_parasitics -placement
    if {[load_slew $net] > $::clock_load_slew} {
      incr ::slew_rejects
      continue
    }
    if {max([disturbance $net_pins $net_before], [disturbance $home_pins $home_before]) > $::clock_feed_disturbance} {
      incr ::disturbance_rejects
      continue
    }
    set trial [group_gap $pins $targets]
    if {$trial < $best_gap} {
      set best $net
      set best_gap $trial
    }
  }
  $point disconnect
  $point connect $best
  estimate_parasitics -placement
  list $gap $best_gap $best
}

set port_moves 0
set slew_rejects 0
set disturbance_rejects 0
dict for {key pins} $hang_groups {
  if {[group_gap $pins $register_targets] <= $port_skew_tolerance} continue
  lassign [feed_again [dict get $hang_points $key] $pins $register_targets] gap best_gap best
  incr port_moves
  puts [format "%s with %d port registers: %.1f ps off the mean, %.1f ps on %s" $key [llength $pins] $gap $best_gap [$best getName]]
}
puts "port register groups fed again: $port_moves, candidate nets left out for clock slew: $slew_rejects, for moving their loads: $disturbance_rejects"

# gates ahead of the mean
# Routed inside the layer 1 channel, the nets below the two layer 1 row gates
# couple to the channel's signal wires and end about 19 ps later than the
# tree stage's estimate, while the rest of the tree ends about 10 ps earlier
# than its own. The requant snapshot gate's subtree is a level deeper than
# the MAC lanes' sum gates that feed it, and at FF it landed 35 to 40 ps after
# them once routed, so 768 snapshot bits took hold cells. Each gate is fed
# again so that its registers stand ahead of the mean by its offset at SS,
# scaled to the fast corner's latency.
set gate_offsets {layer1_rows.read_gate.icg 19.0 layer1_rows.write_gate.icg 18.0 requant.snapshot_gate.icg 10.0}
proc pins_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pins {*}[pins_behind [output_net $inst]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}
foreach {gate offset} $gate_offsets {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} { error "no clock gate $gate" }
  set pins [pins_behind [output_net $inst]]
  set targets {}
  foreach corner {slow fast} {
    set scale [expr {[dict get $register_targets $corner] / [dict get $register_targets slow]}]
    dict set targets $corner [expr {[dict get $register_targets $corner] - $offset * $scale}]
  }
  lassign [feed_again [clock_input $inst] $pins $targets] gap best_gap best
  puts [format "%s with %d registers aimed %.0f ps ahead: %.1f ps off, %.1f ps on %s" $gate [llength $pins] $offset \
    $gap $best_gap [$best getName]]
}

source $flow_dir/scan_order.tcl

report_clock_skew > $report_dir/3_cts_tree.rpt
report_clock_latency >> $report_dir/3_cts_tree.rpt

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
# Extracted at sign-off, a scan enable net that setup repair had split onto
# a BUFx2 came out 5% over its slew limit, so the design rules are repaired
# again after setup repair, with 35% of the limit in hand.
if {$scan_enable_repair} {
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$scan_enable_repair} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}
repair_timing -setup -setup_margin $setup_margin
if {$scan_enable_repair} {
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin 35 -cap_margin $cap_margin
if {$scan_enable_repair} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# The SRAM inputs get a larger hold uncertainty during repair, because their
# Liberty is typical only and their 50 ps hold stands at every corner.
set sram_clock_pins [lmap entry $sram_pins { sta::db_to_sta_pin [lindex $entry 2] }]
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
if {![hook repair_hold $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin
}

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
