source [file dirname [file normalize [info script]]]/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
  set name [$inst getName]
  expr {[string match {hold*} $name] || [string match {eco_hold*} $name] || [string match {eco_port_hold*} $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# true when the net is driven, through buffers and inverters only, by an
# input port
proc from_input_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [input_net $driver]
  }
  return 0
}

# the endpoints fed by a chain of hold cells that starts at this one
proc chain_sinks {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend nets [output_net $load]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        lappend sinks [list sram [$load getName]/$pin]
      } elseif {[string match spare_* [$load getName]]} {
        lappend sinks [list spare [$load getName]/$pin]
      } elseif {$pin eq "SI"} {
        lappend sinks [list scan [$load getName]/$pin]
      } else {
        lappend sinks [list other [$load getName]/$pin]
      }
    }
  }
  return $sinks
}

# the first cell of each chain: a hold cell whose input is not driven by
# another hold cell
set classes {sram spare scan port other}
foreach class $classes {
  dict set cells $class 0
  dict set ends $class {}
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
}

set counted 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set in [input_net $inst]
  set head 1
  if {$in ne "NULL"} {
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set head 0 }
    }
  }
  if {!$head} continue

  # the chain's cells
  set chain {}
  set nets [list [output_net $inst]]
  lappend chain $inst
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend chain [$iterm getInst]
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }

  # A chain that feeds several kinds of endpoint counts under the first of
  # sram, spare, scan, port, other.
  set sinks [chain_sinks $inst]
  set kinds [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  if {"sram" in $kinds} {
    set class sram
  } elseif {"spare" in $kinds} {
    set class spare
  } elseif {"scan" in $kinds} {
    set class scan
  } elseif {"port" in $kinds || [from_input_port $in]} {
    set class port
  } else {
    set class other
  }
  dict incr cells $class [llength $chain]
  incr counted [llength $chain]
  foreach sink $sinks {
    dict lappend ends $class [lindex $sink 1]
  }
}

set lines {}
lappend lines [format "database: %s" $::env(DATABASE)]
lappend lines [format "%-6s %8s %10s" class cells endpoints]
foreach class $classes {
  lappend lines [format "%-6s %8d %10d" $class [dict get $cells $class] [llength [lsort -unique [dict get $ends $class]]]]
}
lappend lines [format "%-6s %8d" total $total]

# every cell by where it came from
set origins {
  hold {hold* eco_hold* eco_port_hold*}
  tree {clkbuf* sram_clock_buffer* sram_clock_feed* clock_spare_buffer*}
  repair {rebuffer* load_slew* fanout* split* wire*}
  port {eco_port_buffer* input[0-9]* output[0-9]*}
  tap {TAP*}
  filler {FILLER* DECAP*}
}
set origin_counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set found synthesis
  if {[[$inst getMaster] isBlock]} {
    set found macro
  } else {
    foreach {origin patterns} $origins {
      foreach pattern $patterns {
        if {[string match $pattern $name] || ($origin in {tap filler} && [string match $pattern [[$inst getMaster] getName]])} {
          set found $origin
          break
        }
      }
      if {$found ne "synthesis"} break
    }
  }
  dict incr origin_counts $found
}
lappend lines ""
lappend lines [format "%-10s %8s" origin cells]
foreach origin {synthesis tree hold repair port tap filler macro} {
  set count [expr {[dict exists $origin_counts $origin] ? [dict get $origin_counts $origin] : 0}]
  lappend lines [format "%-10s %8d" $origin $count]
}

if {$counted != $total} {
  error "hold census: $counted cells reached from chain heads, $total hold cells in the database"
}
set text [join $lines \n]
puts $text
if {[info exists ::env(CENSUS_OUT)]} {
  set out [open $::env(CENSUS_OUT) w]
  puts $out $text
  close $out
}
