proc scan_twin {master_name} {
  if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  return [dict get $::scan_twins $base]$suffix
}

proc read_checked_sdc {file} {
  tee -variable ::sdc_messages [list read_sdc $file]
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing).*$} $::sdc_messages]
  if {[llength $unmatched] > 0} {
    error "constraints in $file match nothing:\n[join $unmatched \n]"
  }
}

proc notch_box {block} {
  set property [odb::dbStringProperty_find $block notch]
  if {$property eq "NULL"} {
    error "the block carries no notch outline"
  }
  return [$property getValue]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc check_macros {block} {
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set notch [notch_box $block]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    lassign $box x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
      lappend faults "$name leaves the die"
    }
    if {[boxes_overlap $box $notch]} {
      lappend faults "$name reaches into the notch"
    }
    foreach {other other_box} $boxes {
      if {[boxes_overlap $box $other_box]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed, legal"
}

proc check_supply_pins {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 9]"
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matches [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matches] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}$matches
  }
  return $names
}
