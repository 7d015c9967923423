# the worst slew at a net's loads in the slow corner, for the bounds on the
# clock slew of a net fed again or given a port register (clock_load_slew,
# eco_port_clock_slew) and the ECO round's LVT step (eco_slew_lvt_limit,
# eco_final_slew_lvt_limit); a load with no slew counts as none
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
