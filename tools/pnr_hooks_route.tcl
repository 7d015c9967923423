# Markers that the router's own iterations leave are mended in place.
proc hook_after_detailed_route {} {
  if {[detailed_route_num_drvs] > 0} {
    puts "router markers left after mending: [finish_route]"
  }
}

# An incremental route can stop on DRT-1231 (a pin without access point) on
# nets that the round never touched. All signal wires are then dropped, the
# guides kept, and the route run again.
proc hook_eco_route_failed {message} {
  if {![string match *DRT-1231* $message]} {
    return 0
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -droute_end_iter 64 -verbose 1
  return 1
}

# laypnr's hold repair pads endpoints that already meet the margin, which
# took thousands of cells for a handful of misses. -hold_missed_only keeps
# nothing in hand there.
proc hook_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
  return 1
}
