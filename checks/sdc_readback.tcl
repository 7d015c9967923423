source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

proc fail {message} {
  puts "sdc readback: FAIL $message"
  exit 1
}

proc statements {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set found {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend found $line
    }
  }
  lsort $found
}

proc census {lines} {
  set counts {}
  foreach line $lines {
    dict incr counts [lindex [split $line] 0]
  }
  lsort -stride 2 $counts
}

set sdc [setting_from_env READBACK_SDC ""]
set netlist [setting_from_env READBACK_NETLIST ""]
set spef [setting_from_env READBACK_SPEF ""]
set rewritten [setting_from_env READBACK_OUT ""]
foreach file [list $sdc $netlist $spef] {
  if {![file isfile $file]} {
    fail "no such file: '$file'"
  }
}
if {$rewritten eq ""} {
  fail "READBACK_OUT is not set"
}

# design at the slow corner
suppress_msg 1212
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Warnings count as faults here, because a constraint that matches nothing
# is dropped with only a warning.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  fail "$sdc: $error"
}
set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {[llength $complaints]} {
  fail "$sdc: [join $complaints "; "]"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$sdc brings in the sign-off helpers"
}

# same statements after the round trip
write_sdc $rewritten
set before [statements $sdc]
set after [statements $rewritten]
puts "written:   [llength $before] constraints ([census $before])"
puts "read back: [llength $after] constraints ([census $after])"
if {$before ne $after} {
  set lost {}
  foreach line $before {
    if {$line ni $after} {
      lappend lost $line
    }
  }
  set gained {}
  foreach line $after {
    if {$line ni $before} {
      lappend gained $line
    }
  }
  fail "the constraints differ after the round trip: [llength $lost] lost, such as '[lindex $lost 0]', [llength $gained] gained, such as '[lindex $gained 0]'"
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "sdc readback: PASS $sdc reads back without the sign-off helpers, [llength $after] constraints"
