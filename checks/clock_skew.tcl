source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

set corner $::env(CORNER)
set database $::env(DATABASE)
set limit 30.0

# limits of a base revision, where its settings give them: skew among the
# registers and their mean arrival (insertion) at SS, and each spare flop
# against that mean at both corners
proc limit_from_env {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return ""
}
set skew_limit [limit_from_env SKEW_LIMIT]
set insertion_limit [limit_from_env INSERTION_LIMIT]
set spare_limit [limit_from_env SPARE_LIMIT]

# one corner per session, as sign-off times it
switch $corner {
  slow { set libs $kit_libs_slow }
  fast { set libs $kit_libs_fast }
  default { error "CORNER must be slow or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set basis "extracted wires"
} else {
  estimate_parasitics -placement
  set basis "placement estimate"
}

proc is_macro {pin} {
  [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pin_of {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock
}

# registers on port paths
set port_pins {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_property $pin is_port]} continue
  foreach clock_pin [clock_pin_of $pin] { dict set port_pins [get_full_name $clock_pin] 1 }
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [$end startpoint]
  if {[get_property $pin is_port]} continue
  dict set port_pins [get_full_name $pin] 1
}

# arrivals by clock
set failed 0
puts [format "%s corner, %s, limit %.0f ps at port registers" $corner $basis $limit]
puts [format "%-10s %9s %10s %10s %10s %9s %9s %10s  %s" clock registers "mean ps" "first ps" "last ps" "skew ps" "at ports" "worst ps" "worst register"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set spare_times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro $pin]} continue
    if {[string match spare_* [get_full_name $pin]]} {
      dict set spare_times [get_full_name $pin] [arrival $pin]
    } else {
      dict set times [get_full_name $pin] [arrival $pin]
    }
  }
  if {![dict size $times]} {
    puts "$name: no register found"
    set failed 1
    continue
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]

  set at_ports 0
  set worst 0.0
  set worst_pin "-"
  dict for {pin time} $times {
    if {![dict exists $port_pins $pin]} continue
    incr at_ports
    set gap [expr {$time - $mean}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_pin $pin
    }
  }
  puts [format "%-10s %9d %10.1f %10.1f %10.1f %9.1f %9d %+10.1f  %s" $name [dict size $times] $mean $first $last \
          [expr {$last - $first}] $at_ports $worst $worst_pin]
  if {abs($worst) > $limit} {
    puts "$name: $worst_pin lies [format %.1f [expr {abs($worst)}]] ps from the mean, over the limit of $limit ps"
    set failed 1
  }

  # spare flops apart
  if {[dict size $spare_times]} {
    set spare_worst 0.0
    set spare_pin "-"
    dict for {pin time} $spare_times {
      if {abs($time - $mean) > abs($spare_worst)} {
        set spare_worst [expr {$time - $mean}]
        set spare_pin $pin
      }
    }
    puts [format "%-10s %9d spare flops, %.1f to %.1f ps, worst %+.1f ps from the registers' mean at %s" $name \
      [dict size $spare_times] [tcl::mathfunc::min {*}[dict values $spare_times]] \
      [tcl::mathfunc::max {*}[dict values $spare_times]] $spare_worst $spare_pin]
    if {$spare_limit ne "" && abs($spare_worst) > $spare_limit} {
      puts "$name: spare flop $spare_pin lies [format %.1f [expr {abs($spare_worst)}]] ps from the registers' mean, over $spare_limit ps"
      set failed 1
    }
  }

  if {$name eq $core_clock && $corner eq "slow"} {
    if {$skew_limit ne "" && $last - $first > $skew_limit} {
      puts "$name: skew among the registers [format %.1f [expr {$last - $first}]] ps, over $skew_limit ps"
      set failed 1
    }
    if {$insertion_limit ne "" && $mean > $insertion_limit} {
      puts "$name: mean insertion [format %.1f $mean] ps, over $insertion_limit ps"
      set failed 1
    }
  }
}

if {$failed} {
  puts "clock skew: FAIL"
  exit 1
}
puts "clock skew: PASS"
