set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set step [expr {round($spare_search_step * $dbu)}]
set half_width [expr {round($spare_island_width * $dbu / 2)}]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] origin_x origin_y

# row segments, orientations and tap cells by height
set segments {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# An island needs its rows free across its width, from two rows below the
# centre to two above, where a tap cell pushes the last cells up a row.
proc island_fits {x y} {
  global segments row_height half_width site_width origin_y
  set base [expr {$origin_y + (($y - $origin_y) / $row_height) * $row_height}]
  set reach [expr {$half_width + $site_width}]
  foreach offset {-2 -1 0 1 2} {
    set row_y [expr {$base + $offset * $row_height}]
    if {![dict exists $segments $row_y]} { return 0 }
    set inside 0
    foreach segment [dict get $segments $row_y] {
      lassign $segment low high
      if {$low <= $x - $reach && $x + $reach <= $high} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

# island centres
# Every square with room gets an island, whether or not cells lie in it at
# this point, because the tree builder and hold repair later put buffers in
# channels that placement left empty. Each island stands at the free place of
# its square nearest the square's centre, so that one inside a macro's shadow
# moves into the channel beside it.
set centres {}
set rows [expr {([[$block getCoreArea] yMax] - $origin_y + $pitch - 1) / $pitch}]
set columns [expr {([[$block getCoreArea] xMax] - $origin_x + $pitch - 1) / $pitch}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set low_x [expr {$origin_x + $column * $pitch}]
    set low_y [expr {$origin_y + $row * $pitch}]
    set centre_x [expr {$low_x + $pitch / 2}]
    set centre_y [expr {$low_y + $pitch / 2}]
    set best {}
    for {set y [expr {$low_y + $step}]} {$y < $low_y + $pitch} {incr y $step} {
      for {set x [expr {$low_x + $step}]} {$x < $low_x + $pitch} {incr x $step} {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[island_fits $x $y]} { set best [list $distance $x $y] }
      }
    }
    if {$best ne ""} {
      dict set centres r${row}c$column [lrange $best 1 2]
    }
  }
}

# the island beside the ring node
set ring_x 0.0
set ring_y 0.0
set ring_registers [all_registers -clock [get_clocks $ring_clock] -cells]
foreach cell $ring_registers {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set ring_x [expr {$ring_x + $x / double([llength $ring_registers])}]
  set ring_y [expr {$ring_y + $y / double([llength $ring_registers])}]
}
set ring_island {}
dict for {name centre} $centres {
  lassign $centre x y
  set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
  if {$ring_island eq "" || $distance < $ring_distance} {
    set ring_island $name
    set ring_distance $distance
  }
}

# cells and connections
# The cells are packed on the site grid around the centre, past the tap
# cells, and fixed there, so that legalization moves the other cells.
# Every input is tied low by the island's TIELO, and outputs stay open. The
# flops take D from the tie, SE from scan_en and the clock from the root net,
# so that the tree builder gives them an ungated leaf and the stitching puts
# them on the chains.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set clock_nets [dict create \
  $core_clock [[$block findBTerm $core_clock] getNet] \
  $ring_clock [[$block findBTerm $ring_clock] getNet]]
set created 0
dict for {island centre} $centres {
  lassign $centre centre_x centre_y
  set clock [expr {$island eq $ring_island ? $ring_clock : $core_clock}]
  set tie_net [odb::dbNet_create $block spare_${island}_tie]
  set row_base [expr {$origin_y + (($centre_y - $origin_y) / $row_height - 2) * $row_height}]
  set start_x [expr {$origin_x + (($centre_x - $half_width - $origin_x) / $site_width) * $site_width}]
  set x $start_x
  set row 0
  set counts {}
  set gates {}
  foreach {master_name kind count} $spare_island_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set name spare_${island}_${kind}_$number
      set inst [odb::dbInst_create $block $master $name]
      set width [$master getWidth]
      while 1 {
        if {$x + $width > $centre_x + $half_width} {
          set x $start_x
          incr row
        }
        set y [expr {$row_base + $row * $row_height}]
        set blocked 0
        if {[dict exists $taps $y]} {
          foreach tap [dict get $taps $y] {
            lassign $tap low high
            if {$x < $high && $low < $x + $width} { set x $high; set blocked 1 }
          }
        }
        if {!$blocked} break
      }
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr created

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$kind eq "tielo"} { $iterm connect $tie_net }
        } elseif {[$iterm isInputSignal]} {
          switch -- $pin {
            CLK { $iterm connect [dict get $clock_nets $clock] }
            SE { $iterm connect $scan_enable_net }
            SI {}
            default { $iterm connect $tie_net }
          }
        }
      }
      if {$kind ne "flop"} { lappend gates $name }
    }
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare_${island}_tie]
}

# report
set report [open $report_dir/2_spares.rpt w]
puts $report [format "%-10s %9s %9s  %s" island x y flops]
dict for {island centre} $centres {
  lassign $centre x y
  puts $report [format "%-10s %9.3f %9.3f  %s" $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$island eq $ring_island ? $ring_clock : $core_clock}]]
}
close $report
puts "spares: [dict size $centres] islands, $created cells, ring island $ring_island\
  ([format %.1f [expr {$ring_distance / double($dbu)}]] um from the ring registers' centre)"
