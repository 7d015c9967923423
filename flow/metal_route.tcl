source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/settings_metal.tcl
set_thread_count $threads

source $flow_dir/hooks.tcl

set metal_dir $::env(METAL_DIR)

# scratch session from the edited DEF
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/7_edited.def
set block [ord::get_db_block]

set channel [open $metal_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
close $channel

# Every other net is held as it is: its wiring becomes special wires, so
# that the router keeps clear of it and routes no part of it again.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held, [dict size $changed] nets to route"

foreach name [dict keys $changed] {
  if {[[$block findNet $name] isSpecial]} { error "metal route: $name is special" }
}

# the changed nets alone, on the lower metals
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
  -output_drc $metal_dir/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
hook after_detailed_route

foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "metal route: $name has no wiring" }
}
write_def $metal_dir/7_scratch.def
