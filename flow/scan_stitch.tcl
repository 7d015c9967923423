set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

proc scan_flops_of {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are taken in bands across the die, left to right and back again, so
# that each chain is a short run of neighbours.
proc band_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# flops by domain
set ring_flops [scan_flops_of $ring_clock]
set core_flops [scan_flops_of $core_clock]
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr all_scan
  }
}
if {[llength $ring_flops] + [llength $core_flops] != $all_scan} {
  error "of $all_scan scan flops, [llength $ring_flops] are on $ring_clock and [llength $core_flops] on $core_clock"
}

# chains
# The ring domain takes one chain and the core the rest, cut into runs that
# differ by one flop at most.
set chains [list [band_order $ring_flops $band]]
set core_order [band_order $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set base [expr {[llength $core_order] / $core_chains}]
set extra [expr {[llength $core_order] % $core_chains}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain that ends on a synchronizer's first stage would carry a
# metastable value to its scan output, so such a flop moves to the front.
set ordered {}
foreach chain $chains {
  set turns 0
  while {[string match $sync_first_stage [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    if {[incr turns] > [llength $chain]} {
      error "a chain holds first stages only"
    }
  }
  lappend ordered $chain
}

# A flop whose clock comes late through repeaters of its own, such as a
# spare island's, must not end a chain, since the last flop is a port
# register and its clock must stay near the registers' mean; the chain's
# last other flop that is no synchronizer's first stage takes the end.
if {[info exists scan_last_avoid] && $scan_last_avoid ne ""} {
  set kept {}
  foreach chain $ordered {
    set last_other ""
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $chain $i] getName]
      if {![string match $scan_last_avoid $name] && ![string match $sync_first_stage $name]} {
        set last_other $i
        break
      }
    }
    if {$last_other eq ""} { error "a chain holds no flop that may end it" }
    if {$last_other != [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last_other $last_other] [list [lindex $chain $last_other]]]
    }
    lappend kept $chain
  }
  set ordered $kept
}

# stitching
set scan_inputs [port_names {*}$scan_in_ports]
set scan_outputs [port_names {*}$scan_out_ports]
if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
  error "$scan_chains chains need as many scan inputs and outputs"
}
set report [open $report_dir/2_scan_chains.rpt w]
puts $report [format "%-6s %-10s %-8s %s" chain domain flops "first and last flop"]
set index 0
foreach chain $ordered scan_input $scan_inputs scan_output $scan_outputs {
  set input_term [$block findBTerm $scan_input]
  set net [$input_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_input]
    $input_term connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The scan output is tied low until now, so its tie cell goes.
  set output_term [$block findBTerm $scan_output]
  set tie_net [$output_term getNet]
  $output_term disconnect
  $output_term connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set domain [expr {$index == 0 ? $ring_clock : $core_clock}]
  puts $report [format "%-6d %-10s %-8d %s %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan stitch: [llength $ordered] chains, [llength $ring_flops] ring and [llength $core_flops] core flops"
