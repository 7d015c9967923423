source [file join [file dirname [file normalize [info script]]] base.tcl]

# slews near the limit
# Drivers whose loads reach 300 ps at SS in the ECO round, 20 ps under the
# limit, take their LVT twin.
set eco_slew_lvt_limit 300.0
