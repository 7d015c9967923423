source [file join [file dirname [file normalize [info script]]] base.tcl]

# slews near the limit
# Drivers whose loads reach 300 ps at SS in the ECO round, 20 ps under the
# limit, take their LVT twin.
set eco_slew_lvt_limit 300.0

# no chain ends on a spare flop
# A spare island's clock comes through repeaters of its own, so it would
# stand far from the registers' mean as a port register at a chain's end.
set scan_last_avoid {spare_*}
