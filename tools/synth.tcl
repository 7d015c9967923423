lassign $argv top out
set sources [lrange $argv 2 end]
source build/kit/platform.tcl

set_thread_count 8

# libraries
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and the scan flops, the
# latches and the clock gates come only from the RTL or the scan swap. The
# weakest sizes stay out as the platform keeps them out, to ease routing.
read_liberty {*}$kit_libs_slow
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
flow_source $kit_rc_script

# registers
# Registers keep their RTL names and stored values, so that the rtl check of
# sign-off and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
# the constraints of the grade being built (release 1.0's by default)
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# clock gates
set_dont_touch [get_cells *.icg]

synthesize -stages $out/stages
report_results
report_checks -path_count 5 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v

# cell counts
write_cell_counts -netlist $out/$top.v -top $top $out/cell_usage.txt

array set count {cells 0 registers 0 buffers 0 inverters 0 rvt 0 lvt 0 macros 0}
set usage [open $out/cell_usage.txt]
while {[gets $usage line] >= 0} {
    if {[scan $line "%d %f %s" number area master] != 3 || $master eq "cells"} {
        continue
    }
    incr count(cells) $number
    switch -regexp -- $master {
        {^(DFF|SDF|DHL|DLL)} { incr count(registers) $number }
        {^BUF} { incr count(buffers) $number }
        {^INV} { incr count(inverters) $number }
    }
    switch -regexp -- $master {
        {_ASAP7_75t_R$} { incr count(rvt) $number }
        {_ASAP7_75t_L$} { incr count(lvt) $number }
        {^fakeram} { incr count(macros) $number }
    }
}
close $usage

set report [open $out/cells.rpt w]
foreach name {cells registers buffers inverters rvt lvt macros} {
    puts $report [format "%-10s %d" $name $count($name)]
}
puts $report [format "%-10s %.1f" rvt_pct [expr {100.0 * $count(rvt) / $count(cells)}]]
puts $report [format "%-10s %.1f" slack_ps [worst_slack -max]]
close $report
