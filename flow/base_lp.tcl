source [file join [file dirname [file normalize [info script]]] base.tcl]

# slews near the limit
# Drivers whose loads reach 300 ps at SS in the ECO round, 20 ps under the
# limit, take their LVT twin.
set eco_slew_lvt_limit 300.0

# scan_en during repair
# The functional constraints hold scan_en low, and repair leaves a constant
# net unbuffered. The tree and routing stages lift that case around their
# design repair as placement does, so that the scan_en net keeps its slew
# and load limits, and the ECO round lifts it to pad scan_en's hold paths.
# Setup is left to shift mode, whose 4.5 ns budget scan_en meets with
# nanoseconds to spare; against the 500 ps functional budget its paths into
# the SRAM clock gates cannot close at 900 MHz.
set scan_enable_repair 1

# no chain ends on a spare flop
# A spare island's clock comes through repeaters of its own, so it would
# stand far from the registers' mean as a port register at a chain's end.
set scan_last_avoid {spare_*}

# clock slew of a net that takes a port register in the ECO round
# At 900 MHz the round moved 17 port registers onto a BUFx2's net beside 14
# spare repeaters, and sign-off then read 115 ps of slew at TT there against
# 60; a net whose loads would pass 95 ps at SS (60 at TT scaled by that net's
# ratio of 1.6) is no candidate.
set eco_port_clock_slew 95.0

# the same after the round's own extraction, 90 ps under the limit, since
# one net read 241 ps there and 322 ps in sign-off's extraction
set eco_final_slew_lvt_limit 230.0

# setup after the round's own extraction
# With scan_en timed in every repair, a layer 2 read path at 800 MHz read
# -9.4 ps in the round's extraction after its rerouting and 0.1 ps in the
# open extractor's, and a requantize path at 900 MHz -3.5 ps in sign-off,
# against the goal of 30 ps. Paths under 40 ps take LVT cells.
set eco_final_setup_slack 40.0
