# scan order by clock leaf
# Chains are stitched by location before the tree exists, so neighbours in a
# chain often sit on different leaves of the tree and the hold check between
# them sees the whole derated skew of two branches. Once the tree is built,
# each chain is reordered so that flops of one leaf net follow each other, and
# only a link between leaves can need hold delay. The members of each chain,
# its ports and its last flop stay as they are, so lengths and inversion do
# not change.
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan net [$net getName] has no driver" }
    if {[$driver findITerm SI] ne "NULL"} { return [list flop $driver] }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "scan net [$net getName] is driven by [$driver getName], which is no buffer"
    }
    set net $next
  }
}

set scan_block [ord::get_db_block]

# chains as stitched
set successor {}
set link_net {}
set heads {}
foreach inst [$scan_block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  lassign [scan_source [$si getNet]] kind source
  if {$kind eq "port"} {
    lappend heads [list $source $inst [$si getNet]]
  } else {
    dict set successor [$source getName] $inst
    dict set link_net [$source getName] [$si getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest neighbour walk over a list of {name point} from a start point
proc walk {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 1]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 1]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lappend order [lindex $items $best 0]
    set here [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc leaf {inst} { [[$inst findITerm CLK] getNet] getName }

set scan_links_before 0
set scan_links_after 0
set scan_flops_ordered 0
foreach head $heads {
  lassign $head port first head_net

  # members in stitched order
  set chain [list $first]
  while {[dict exists $successor [[lindex $chain end] getName]]} {
    lappend chain [dict get $successor [[lindex $chain end] getName]]
  }
  set last [lindex $chain end]
  set movable [lrange $chain 0 end-1]

  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[leaf [lindex $chain $i]] ne [leaf [lindex $chain [expr {$i - 1}]]]} { incr scan_links_before }
  }

  # leaf groups, walked from the scan input, the last flop's leaf at the end
  set groups {}
  foreach inst $movable { dict lappend groups [leaf $inst] $inst }
  set last_leaf [leaf $last]
  set group_items {}
  dict for {net members} $groups {
    if {$net eq $last_leaf} continue
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend group_items [list $net [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  }
  set here [center $first]
  set group_order [walk $group_items $here]
  if {[dict exists $groups $last_leaf]} { lappend group_order $last_leaf }

  set order {}
  foreach net $group_order {
    set items [lmap inst [dict get $groups $net] { list $inst [center $inst] }]
    set members [walk $items $here]
    lappend order {*}$members
    set here [center [lindex $members end]]
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} { error "scan order lost flops of the chain at [$port getName]" }

  # restitch: each flop keeps the net that carries its output to the next SI
  set links {}
  foreach inst $chain {
    if {$inst ne $last} { dict set links [$inst getName] [dict get $link_net [$inst getName]] }
  }
  foreach inst $order { [$inst findITerm SI] disconnect }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {$inst ne $last} { set net [dict get $links [$inst getName]] }
  }

  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf [lindex $order $i]] ne [leaf [lindex $order [expr {$i - 1}]]]} { incr scan_links_after }
  }
  incr scan_flops_ordered [llength $order]
}
puts "scan order: $scan_flops_ordered flops in [llength $heads] chains, links between leaves $scan_links_before before and $scan_links_after after"
