source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/util.tcl
set_thread_count $threads
file mkdir $layout_dir $report_dir

# libraries and netlist
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_checked_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the libraries"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    lassign [master_size $twin] width height
  } else {
    lassign [master_size [$master getName]] width height
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# site and macro grid
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set pin_pitch [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]
set step [$site getHeight]
while {$step % $pin_pitch != 0} {
  incr step [$site getHeight]
}
set macro_step [expr {$step / double($dbu)}]
set stack_steps [expr {$macro_stack_gap / $macro_step}]
if {abs($stack_steps - round($stack_steps)) > 1e-6 || $macro_stack_gap >= 2 * $macro_halo} {
  error "the stack gap of $macro_stack_gap um must be a multiple of $macro_step um and under twice the halo"
}

lassign [master_size $wide_macro] wide_width wide_height
lassign [master_size $input_macro] input_width input_height
lassign [master_size $model_macro] model_width model_height
lassign [master_size $kit_tap_cell] tap_width tap_height
set layer1_width [expr {2 * $wide_width + $macro_channel}]
set layer2_end [expr {$layer1_width + 3 * (2 * $wide_width + $macro_channel)}]
set upper_arm_macros [expr {3 * ($input_width + $macro_channel) + $model_width}]

# outline
# Taps alternate between rows at twice the tap distance, and each row piece
# ends in two endcaps. Their share of the core is estimated up front so that
# the utilization, taps included, comes out at the target.
set notch_share [expr {$notch_width_share * $notch_height_share}]
set box_area [expr {($cell_area + $macro_area) / $target_utilization / (1.0 - $notch_share)}]
set width [expr {sqrt($box_area / $box_aspect)}]
set tap_share [expr {$tap_width / (2.0 * $tap_distance) + 4.0 * $tap_width / $width}]
set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
set box_area [expr {$core_area / (1.0 - $notch_share)}]
set height [expr {sqrt($box_area * $box_aspect)}]
set width [expr {$box_area / $height}]

# The layer 2 row runs along the bottom edge. Where the corner beside it
# would be too narrow for a tapped row, the row is made flush with the right
# edge and the height takes up the area.
if {$width - $layer2_end < $macro_halo + $min_row_width} {
  set width [expr {ceil($layer2_end / $site_width) * $site_width}]
  set height [expr {$box_area / $width}]
  set height [expr {round($height / $macro_step) * $macro_step}]
} else {
  set height [expr {round($height / $macro_step) * $macro_step}]
  set width [expr {round($box_area / $height / $site_width) * $site_width}]
}
set notch_x [expr {round($width * (1.0 - $notch_width_share) / $site_width) * $site_width}]
set notch_y [expr {$height - round($height * $notch_height_share / $row_height) * $row_height}]
set layer1_bottom [expr {$height - 3 * $wide_height - 2 * $macro_stack_gap}]
set arm_gap [expr {$notch_x - $upper_arm_macros - $layer1_width}]

if {$layer1_bottom < 0 || $layer1_bottom >= $wide_height} {
  error "the layer 1 group does not fit the height of [format %.2f $height] um"
}
if {$arm_gap < $macro_channel && $arm_gap != 0} {
  error "the upper arm leaves [format %.2f $arm_gap] um beside the layer 1 group"
}
if {$height - $notch_y < $input_height || $notch_y <= $wide_height} {
  error "the notch does not fit the input rows and the layer 2 row"
}
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $cell_area $macro_area]

set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site $kit_site
source $kit_tracks_script
odb::dbStringProperty_create $block notch [list \
  [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
  [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]

# The grid draws no rail along the notch's bottom edge past the inner
# corner, so the row just under the notch is cut back to the corner.
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set notch_y_dbu [ord::microns_to_dbu $notch_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {($notch_x_dbu - [$box xMin]) / [$row_site getWidth]}]
  set row_spec [list [$row getName] $row_site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$row_site getWidth]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$row_spec
}

# notch keep-out
# The die is an L already, so these only guard against tools that work on
# its bounding box. On the pin layer the blockage stands off by two pitches
# to keep it clear of the stream pins on the notch edge.
create_blockage -region [list $notch_x $notch_y $width $height]
lassign [notch_box $block] x0 y0 x1 y1

# The L outline brings its own obstruction over the notch on every layer,
# flush with the edge where the stream pins and the M2 rails end. On those
# layers the flush obstruction breaks the end-of-line keep-out of the pins
# and of the rails at the notch's corners, so it is removed there and drawn
# again two pitches off the edge.
set standoff_layers [list $pin_layer_horizontal $rail_layer_eol]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[lsearch -exact $standoff_layers [[$box getTechLayer] getName]] >= 0 && [$box xMin] == $x0} {
    odb::dbObstruction_destroy $obstruction
  }
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set standoff [expr {[lsearch -exact $standoff_layers [$layer getName]] >= 0 ? 2 * [$layer getPitch] : 0}]
  odb::dbObstruction_create $block $layer [expr {$x0 + $standoff}] $y0 $x1 $y1
}

# macros
set wide {}
set input {}
set model {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $wide_macro {lappend wide [$inst getName]} \
    $input_macro {lappend input [$inst getName]} \
    $model_macro {lappend model [$inst getName]}
}
set layer1 [lsort -dictionary [lsearch -all -inline $wide $layer1_macros]]
set layer2 [lsort -dictionary [lsearch -all -inline $wide $layer2_macros]]
set input [lsort -dictionary $input]
set model [lsort -dictionary $model]
if {[llength $layer1] != 6 || [llength $layer2] != 6 || [llength $input] != 3 || [llength $model] != 2} {
  error "expected 6 + 6 + 3 + 2 macros, found [llength $layer1] + [llength $layer2] + [llength $input] + [llength $model]"
}

# layer 1 group
foreach name $layer1 slot {0 1 2 0 1 2} column {0 0 0 1 1 1} {
  set y [expr {$height - ($slot + 1) * $wide_height - $slot * $macro_stack_gap}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$wide_width + $macro_channel}] $y] -orientation R0
  }
}

# layer 2 group
foreach {left right} $layer2 pair {0 1 2} {
  set x [expr {$layer1_width + $pair * (2 * $wide_width + $macro_channel)}]
  place_macro -macro_name $left -location [list $x 0] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $wide_width + $macro_channel}] 0] -orientation R0
}

# input rows and model pair
foreach name $input index {0 1 2} {
  set x [expr {$notch_x - $macro_channel - $input_width - $index * ($input_width + $macro_channel)}]
  place_macro -macro_name $name -location [list $x [expr {$height - $input_height}]] -orientation MY
}
set model_x [expr {$notch_x - $upper_arm_macros}]
foreach name $model index {0 1} {
  place_macro -macro_name $name -location [list $model_x [expr {$height - ($index + 1) * $model_height - $index * $macro_stack_gap}]] -orientation R0
}
foreach name [concat $layer1 $layer2 $input $model] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros $block

# pins
set_routing_layers -signal $signal_layers

proc on_track {layer_name axis value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count spacing
  } else {
    lassign [$grid getGridPatternY 0] origin count spacing
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {int(($value * $dbu - $origin) / $spacing)}]
  expr {($origin + $index * $spacing) / double($dbu)}
}

proc place_pin_row {ports edge position from to} {
  set count [llength $ports]
  if {$edge eq "vertical"} {
    set layer $::pin_layer_horizontal
    set axis y
  } else {
    set layer $::pin_layer_vertical
    set axis x
  }
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set spacing [expr {floor(($to - $from) / max($count, 2) / $pitch) * $pitch}]
  if {$spacing < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to um"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set along [expr {$from + $spacing / 2.0}]
  foreach port $ports {
    set along [on_track $layer $axis $along]
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $position $along] -pin_size [list $::pin_length $width]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $position] -pin_size [list $width $::pin_length]
    }
    set along [expr {$along + $spacing}]
  }
}

# stream pins in readout order
set hist [port_names hist_ready hist_valid hist_sof hist_data*]
place_pin_row $hist vertical [expr {$notch_x - $pin_length / 2}] \
  [expr {$notch_y + $pin_edge_margin}] [expr {$height - $pin_edge_margin}]

# ring and test pins
set left [port_names ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
  scan_en scan_in* scan_out*]
place_pin_row $left vertical [expr {$pin_length / 2}] $pin_edge_margin [expr {$layer1_bottom - $pin_edge_margin}]

# The core clock and reset enter at the bottom of the middle layer 2
# channel, the centre of the tree. The depth pins use the last channel.
set channel_x [expr {$layer1_width + $wide_width}]
set pair_width [expr {2 * $wide_width + $macro_channel}]
set middle [expr {$channel_x + $pair_width}]
place_pin_row [port_names core_clk core_rst_n] horizontal [expr {$pin_length / 2}] \
  [expr {$middle + $macro_halo}] [expr {$middle + $macro_channel - $macro_halo}]
set last [expr {$channel_x + 2 * $pair_width}]
place_pin_row [port_names depth_valid depth_ready depth_data*] horizontal [expr {$pin_length / 2}] \
  [expr {$last + $pin_edge_margin}] [expr {$last + $macro_channel - $pin_edge_margin}]

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "ports without a pin: $loose"
}

# taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [ord::microns_to_dbu $min_row_width]} {
    error "row [$row getName] is [ord::dbu_to_microns [$box dx]] um long"
  }
}

# scan flops
source $flow_dir/scan_swap.tcl

# power grid
source $flow_dir/pdn.tcl
check_supply_pins $block

# utilization of the L
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {100.0 * $placed_area / ($width * $height - ($width - $notch_x) * ($height - $notch_y))}]
puts [format "utilization: %.2f %% of the L" $utilization]

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
