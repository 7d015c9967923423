source [file dirname [file normalize [info script]]]/settings.tcl

set database [setting_from_env DATABASE $layout_dir/6_eco.odb]
set spef [setting_from_env SPEF [file rootname $database].spef]
set shift_sdc [setting_from_env SHIFT_SDC $root_dir/constraints/shift.sdc]
set corner [setting_from_env CORNER slow]
foreach file [list $database $spef $shift_sdc] {
  if {![file exists $file]} {
    error "scan enable timing: $file not found"
  }
}

# one corner per session, as sign-off times it
switch $corner {
  slow { set libs $kit_libs_slow }
  fast { set libs $kit_libs_fast }
  default { error "CORNER must be slow or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# worst path from scan_en into the registers of one clock, or of any
proc worst_path {port delay {clock ""}} {
  foreach path [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    if {$clock eq "" || [get_full_name [get_property $path endpoint_clock]] eq $clock} {
      return $path
    }
  }
  error "scan enable timing: no $delay path from [get_full_name $port] into $clock"
}

proc describe {path} {
  format "%.1f ps to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# against the shift budget of the constraints
set port [get_ports $scan_enable_port]
set loads [llength [get_fanout -from $port -flat -endpoints_only]]
puts "scan_en $corner: $loads endpoints"
puts "scan_en $corner shift budget: setup slack [describe [worst_path $port max]], hold slack [describe [worst_path $port min]]"

# against each clock's edge at its port
# With scan_en switching at the clock port's edge, a setup slack S leaves a
# setup time of one period less S at the ports, and a hold slack H a hold
# time of -H.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  unset_input_delay $port
  set_input_delay 0 -clock $clock $port
  set setup [worst_path $port max $name]
  set hold [worst_path $port min $name]
  puts [format "scan_en %s against the %s edge at its port: setup %.1f ps (%s), hold %.1f ps (%s)" $corner $name \
    [expr {$period - [get_property $setup slack]}] [get_full_name [get_property $setup endpoint]] \
    [expr {-[get_property $hold slack]}] [get_full_name [get_property $hold endpoint]]]
}
