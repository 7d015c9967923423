source [file dirname [file normalize [info script]]]/settings.tcl

set database [setting_from_env DATABASE $layout_dir/6_eco.odb]
set spef [setting_from_env SPEF [file rootname $database].spef]
set out_dir [setting_from_env OUT_DIR $root_dir/build/paths]
set signoff_report [setting_from_env SIGNOFF_REPORT ""]
# SPEF=placement times a database before routing on placement estimates
set estimated [expr {$spef eq "placement"}]
foreach file [list $database [expr {$estimated ? "" : $spef}] $signoff_report] {
  if {$file ne "" && ![file exists $file]} {
    error "worst paths: $file not found"
  }
}
file mkdir $out_dir
foreach name {setup_ss.rpt hold_ff.rpt stages_ss.txt classes_ss.txt macro_gates.rpt macro_gates.txt changed.rpt changed.txt summary.txt} {
  file delete $out_dir/$name
}

# final layout at both corners
define_corners slow fast
foreach lib $kit_libs_slow { read_liberty -corner slow $lib }
foreach lib $kit_libs_fast { read_liberty -corner fast $lib }
read_db $database
# IDEAL_CLOCKS=1 times a database that has no clock tree yet
set ideal_clocks [setting_from_env IDEAL_CLOCKS 0]
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $func_sdc
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
if {$estimated} {
  source $kit_rc_script
  estimate_parasitics -placement
} else {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text\n"
  close $channel
}

# The worst path between the start instance and the end pin is the path that
# was found, because it was already the worst into that pin.
proc report_end {end delay corner file} {
  set start [$end startpoint]
  if {[get_property $start is_port]} {
    set from $start
  } else {
    set from [get_cells -of_objects $start]
  }
  report_checks -path_delay $delay -corner $corner -from $from -to [$end pin] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 >> $file
}

proc worst {args} {
  lindex [find_timing_paths {*}$args -sort_by_slack] 0
}

proc cells_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "worst paths: no cell matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

# arrival of one clock at a register clock pin, in one corner
proc clock_arrival {pin corner min_max clock} {
  set found {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [$path tag] index tag_corner transition tag_clock
      if {$tag_corner eq $corner && $tag_clock eq $clock} {
        lappend found [$path arrival]
      }
    }
    $iterator finish
  }
  if {![llength $found]} {
    error "worst paths: no $min_max arrival of $clock at [get_full_name $pin] in corner $corner"
  }
  tcl::mathfunc::max {*}$found
}

# register-to-register setup at SS
set core_registers [all_registers -clock core_clk]
set setup_file $out_dir/setup_ss.rpt
close [open $setup_file w]
set worst_setup [lrange [find_timing_paths -path_delay max -corner slow -from $core_registers -to $core_registers \
                           -sort_by_slack -group_path_count 5] 0 4]
if {[llength $worst_setup] < 5} {
  error "worst paths: [llength $worst_setup] register-to-register setup paths of core_clk found, 5 wanted"
}
heading $setup_file "five worst register-to-register setup paths of core_clk, slow corner"
foreach end $worst_setup {
  report_end $end max slow $setup_file
}

# pipeline stages
set stages {
  read {
    {*_rows.banks*}
    {*_rows.rd_data*}
  }
  select {
    {*_rows.rd_data*}
    {tap_select.lanes*.operand[*}
  }
  multiply {
    {tap_select.lanes*.operand[* mac_array.lanes*.groups*.weight*}
    {mac_array.lanes*.mac.product*}
  }
  accumulate {
    {mac_array.lanes*.mac.product* mac_array.lanes*.mac.sum*}
    {mac_array.lanes*.mac.sum*}
  }
}

set rows {}
foreach {stage patterns} $stages {
  lassign $patterns from_patterns to_patterns
  set end [worst -path_delay max -corner slow -from [cells_matching $from_patterns] -to [cells_matching $to_patterns]]
  if {$end eq ""} {
    error "worst paths: no setup path in stage $stage from $from_patterns to $to_patterns"
  }
  heading $setup_file "worst setup path of stage $stage, slow corner"
  report_end $end max slow $setup_file

  # split of the arrival into launch, cells and wires
  set points [$end points]
  set launch [lindex $points 0]
  set clock_pin [get_pins -of_objects [get_cells -of_objects [$launch pin]] -filter is_register_clock]
  if {[llength $clock_pin] != 1} {
    error "worst paths: stage $stage starts at [get_full_name [$launch pin]], which has no single clock pin"
  }
  set latency [clock_arrival $clock_pin slow max [get_name [$end startpoint_clock]]]
  set cells 0.0
  set wires 0.0
  set previous [$launch arrival]
  foreach point [lrange $points 1 end] {
    set delay [expr {[$point arrival] - $previous}]
    if {[get_property [$point pin] direction] eq "output"} {
      set cells [expr {$cells + $delay}]
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous [$point arrival]
  }
  set setup [$end margin]
  set clock [expr {[$end data_required_time] + $setup - [$end target_clk_time] - $latency}]
  lappend rows [list $stage [ps [expr {[$launch arrival] - $latency}]] [ps $wires] [ps $cells] [ps $setup] \
                  [ps $clock] [ps [$end slack]] [get_full_name [$launch pin]] [get_full_name [$end pin]]]
}

# stage table
# The clock column is the capture latency less the launch latency, plus the
# reconvergence credit, less the uncertainty, so that the period plus clock
# less the four delays gives the slack.
set lines {}
lappend lines "pipeline stages at the slow corner (ps), core_clk period [format %.0f [get_property [get_clocks core_clk] period]]"
lappend lines "slack = period + clock - launch - wires - cells - setup"
lappend lines [format "%-10s %7s %7s %7s %7s %7s %7s  %s" stage launch wires cells setup clock slack "startpoint -> endpoint"]
foreach row $rows {
  lassign $row stage launch wires cells setup clock slack start finish
  lappend lines [format "%-10s %7s %7s %7s %7s %7s %7s  %s -> %s" $stage $launch $wires $cells $setup $clock $slack $start $finish]
}
set table [join $lines \n]
set channel [open $out_dir/stages_ss.txt w]
puts $channel $table
close $channel
puts $table

# path classes that the 900 MHz grade's plan names, at the slow corner; the
# data column is the delay from the launching register's output or input port
set classes [list \
  "clear to sum\[23\]" [list -from [cells_matching {mac_array.lanes*.mac.clear*}] -to [cells_matching {mac_array.lanes*.mac.sum[23]*}]] \
  "depth_ready to the buffer gate" [list -from [get_ports depth_ready] -to [get_pins argmax_head.buffer_gate.icg/ENA]] \
  "depth_ready in" [list -from [get_ports depth_ready]] \
  "depth outputs" [list -to [get_ports {depth_valid depth_data*}]] \
  "hist_ inputs" [list -from [get_ports {hist_valid hist_sof hist_data*}]] \
  "hist_ready out" [list -to [get_ports hist_ready]]]
set lines {}
lappend lines "path classes at the slow corner (ps)"
lappend lines [format "%-31s %7s %7s  %s" class data slack "startpoint -> endpoint"]
foreach {class selection} $classes {
  set end [worst -path_delay max -corner slow {*}$selection]
  if {$end eq ""} {
    error "worst paths: no setup path in class $class"
  }
  heading $setup_file "worst setup path of class $class, slow corner"
  report_end $end max slow $setup_file
  set points [$end points]
  set data [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
  lappend lines [format "%-31s %7s %7s  %s -> %s" $class [ps $data] [ps [$end slack]] \
                   [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}
set table [join $lines \n]
set channel [open $out_dir/classes_ss.txt w]
puts $channel $table
close $channel
puts $table

# gated macro clocks: the classes of a base whose macros have clock gates,
# with each gate's delay and the slew at its macro's pin
set macro_gates [get_cells -quiet *.gate.icg]
if {[llength $macro_gates]} {
  set macro_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_cells [get_cells [$inst getName]] }
  }
  set macro_file $out_dir/macro_gates.rpt
  close [open $macro_file w]
  set gate_classes [list \
    "bank decode to gate enable" max slow [list -to [get_pins -of_objects $macro_gates -filter "lib_pin_name == ENA"]] \
    "macro output to read register" max slow [list -from $macro_cells] \
    "SRAM input hold at the gated pin" min fast [list -to $macro_cells]]
  set lines {}
  lappend lines "gated macro clock classes (ps)"
  lappend lines [format "%-34s %-6s %7s  %s" class corner slack "startpoint -> endpoint"]
  foreach {class delay corner selection} $gate_classes {
    set end [worst -path_delay $delay -corner $corner {*}$selection]
    if {$end eq ""} {
      error "worst paths: no path in class $class"
    }
    heading $macro_file "worst path of class $class, $corner corner"
    report_end $end $delay $corner $macro_file
    lappend lines [format "%-34s %-6s %7s  %s -> %s" $class $corner [ps [$end slack]] \
                     [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }

  # gate to macro clock, at both corners
  proc late_rise {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "worst paths: no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    return $late
  }
  lappend lines ""
  lappend lines "gate to macro clock (ps): late rising arrival at the gate's input and the macro's pin, and the pin's slew"
  lappend lines [format "%-44s %7s %7s %7s %7s %7s %7s %7s" gate "in SS" "pin SS" "gate SS" "in FF" "pin FF" "gate FF" "slew SS"]
  set worst_gate 0.0
  set worst_slew 0.0
  foreach gate $macro_gates {
    set gate_name [get_full_name $gate]
    set input [get_pins $gate_name/CLK]
    set output [get_pins $gate_name/GCLK]
    set row [list $gate_name]
    foreach corner {slow fast} {
      set in [late_rise $input $corner]
      set out [late_rise $output $corner]
      lappend row [format %.1f $in] [format %.1f $out] [format %.1f [expr {$out - $in}]]
      if {$corner eq "slow"} { set worst_gate [expr {max($worst_gate, $out - $in)}] }
    }
    set slew 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    lappend row [format %.1f $slew]
    lappend lines [format "%-44s %7s %7s %7s %7s %7s %7s %7s" {*}$row]
  }
  lappend lines [format "largest gate delay at SS %.1f ps, largest macro clock pin slew at SS %.1f ps" $worst_gate $worst_slew]
  set table [join $lines \n]
  set channel [open $out_dir/macro_gates.txt w]
  puts $channel $table
  close $channel
  puts $table
}

# paths through the pins that a metal-only change rewires, from a list of
# INSTANCE/PIN; a pin with no path fails, unless it is tied in this layout
set changed_pins [setting_from_env CHANGED_PINS ""]
if {$changed_pins ne ""} {
  set channel [open $changed_pins]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  set changed_file $out_dir/changed.rpt
  close [open $changed_file w]
  set lines {}
  lappend lines "paths through the rewired pins, setup at the slow corner and hold at the fast one (ps)"
  lappend lines [format "%-34s %7s %7s  %s" pin setup hold "setup startpoint -> endpoint"]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "worst paths: no pin $name"
    }
    set setup [worst -path_delay max -corner slow -through $pin]
    set hold [worst -path_delay min -corner fast -through $pin]
    if {$setup eq "" || $hold eq ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        error "worst paths: no path through $name"
      }
      lappend lines [format "%-34s %7s %7s  tied to [$net getName]" $name - -]
      continue
    }
    heading $changed_file "worst setup and hold paths through $name"
    report_end $setup max slow $changed_file
    report_end $hold min fast $changed_file
    lappend lines [format "%-34s %7s %7s  %s -> %s" $name [ps [$setup slack]] [ps [$hold slack]] \
                     [get_full_name [$setup startpoint]] [get_full_name [$setup pin]]]
  }
  set table [join $lines \n]
  set channel [open $out_dir/changed.txt w]
  puts $channel $table
  close $channel
  puts $table
}

# hold at FF
set hold_file $out_dir/hold_ff.rpt
close [open $hold_file w]
set worst_hold [lrange [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 5] 0 4]
if {[llength $worst_hold] < 5} {
  error "worst paths: [llength $worst_hold] hold paths found at the fast corner, 5 wanted"
}
heading $hold_file "five worst hold paths, fast corner"
foreach end $worst_hold {
  report_end $end min fast $hold_file
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set scan_inputs [get_pins -quiet */SI]
set hold_ends [dict create]
foreach {kind ends} [list "SRAM inputs" $macros "scan inputs" $scan_inputs] {
  if {![llength $ends]} {
    error "worst paths: no $kind in the design"
  }
  set end [worst -path_delay min -corner fast -to $ends]
  if {$end eq ""} {
    error "worst paths: no hold path into the $kind"
  }
  dict set hold_ends $kind $end
  heading $hold_file "worst hold path into the $kind, fast corner"
  report_end $end min fast $hold_file
}

# summary
set setup_all [worst -path_delay max -corner slow]
set hold_all [lindex $worst_hold 0]
set checks [list \
  "setup, slow, all paths" $setup_all \
  "setup, slow, register to register" [lindex $worst_setup 0] \
  "hold, fast, all paths" $hold_all \
  "hold, fast, into SRAM inputs" [dict get $hold_ends "SRAM inputs"] \
  "hold, fast, into scan inputs" [dict get $hold_ends "scan inputs"]]
set lines [list "database $database" "parasitics $spef" ""]
lappend lines [format "%-34s %9s  %s" check "slack ps" "startpoint -> endpoint"]
foreach {check end} $checks {
  lappend lines [format "%-34s %9s  %s -> %s" $check [ps [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}

# Sign-off times each corner in a session of its own, on its own extraction,
# so its figures are set beside these rather than checked against them.
if {$signoff_report ne ""} {
  set channel [open $signoff_report]
  set text [read $channel]
  close $channel
  lappend lines "" [format "%-26s %12s %9s %11s" "sign-off figure" "sign-off ps" "here ps" "difference"]
  foreach {figure end} [list setup_slack_func_SS_ns $setup_all hold_slack_func_FF_ns $hold_all] {
    if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      error "worst paths: $figure not found in $signoff_report"
    }
    set here [ps [$end slack]]
    set theirs [format %.1f [expr {$value * 1000.0}]]
    lappend lines [format "%-26s %12s %9s %+11.1f" $figure $theirs $here [expr {$here - $theirs}]]
  }
}
set summary [join $lines \n]
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
puts $summary
