source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/util.tcl
set_thread_count $threads
file mkdir $report_dir

# design and constraints
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_db $layout_dir/1_floorplan.odb
read_checked_sdc $func_sdc
source $kit_rc_script
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# layer 2 read register in a band above the layer 2 row
# The band runs from the core's left edge to the row's right end, above the
# layer 2 macros and their halo.
if {$read_region} {
  set row_top 0
  set row_right {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $layer2_macros [$inst getName]]} continue
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend row_right [$box xMax]
  }
  if {![llength $row_right]} {
    error "no layer 2 macro matches $layer2_macros"
  }
  set row_left [[$block getCoreArea] xMin]
  set band_bottom [expr {$row_top + [ord::microns_to_dbu $macro_halo]}]
  set band_top [expr {$band_bottom + [ord::microns_to_dbu $read_region_height]}]
  set region [odb::dbRegion_create $block layer2_read]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $row_left $band_bottom [tcl::mathfunc::max {*}$row_right] $band_top
  set group [odb::dbGroup_create $region layer2_read]
  set members 0
  foreach cell [get_cells -hierarchical $read_region_registers] {
    $group addInst [$block findInst [get_full_name $cell]]
    incr members
  }
  if {$members == 0} {
    error "no register matches $read_region_registers"
  }
  puts "read region: $members registers in a band of [ord::dbu_to_microns [expr {$band_top - $band_bottom}]] um above the layer 2 row"
}

# global placement
global_placement -timing_driven -density $place_density

# spare islands, stitched with the other flops below
if {$spare_islands} {
  source $flow_dir/spares.tcl
}

# scan chains
source $flow_dir/scan_stitch.tcl

# Each scan port takes the clock of its chain only once the chains are
# stitched, so the constraints may be read again here.
if {$place_reread_sdc} {
  read_checked_sdc $func_sdc
}

# output port buffers
if {$place_buffer_outputs} {
  buffer_ports -outputs -buffer_cell $port_buffer_cell
}

# repair and legalization
# The functional constraints hold scan_en low, and repair leaves a constant
# net unbuffered. The case is lifted during repair so that scan_en gets its
# buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/2_place_setup_unsized.rpt
tee -file $report_dir/2_place_unsized_summary.rpt {report_worst_slack -max}
tee -file $report_dir/2_place_unsized_summary.rpt -append {report_tns -max}

# Timing repair here only sizes cells and adds buffers. Pin swaps and
# rebuilt logic are kept out, which keeps the placed netlist easy to prove
# against synthesis.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_macros $block
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner
estimate_parasitics -placement
tee -variable gaps {check_setup -verbose}
if {[regexp {Warning} $gaps]} {
  error "constraints leave gaps:\n$gaps"
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/2_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/2_place_hold.rpt
tee -file $report_dir/2_place_summary.rpt {report_worst_slack -max}
tee -file $report_dir/2_place_summary.rpt -append {report_tns -max}
tee -file $report_dir/2_place_summary.rpt -append {report_worst_slack -min}
tee -file $report_dir/2_place_summary.rpt -append {report_tns -min}

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog -remove_cells [list $kit_tap_cell] $layout_dir/2_place.v
