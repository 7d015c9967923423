# Settings of the 900 MHz grade, read after flow/settings.tcl and
# flow/settings_route.tcl where a stage reads them. Only what differs from
# release 1.0 stands here, each with the run that showed the need.

# placement
# Every output port gets its buffer at placement. In the first layout repair
# left depth_valid on the NAND gate that computes it, and sign-off failed the
# port buffer rule (run record "Release 1.2, 900 MHz grade", trial A).
set place_buffer_outputs 1
# The constraints are read again once the chains are stitched, so that the
# ring chain's scan_in[0] is timed against ring_clk. Read before stitching, it
# counted as a core_clk input, whose launch nine core periods in, 1 ps before
# the ring edge, gave placement a -579 ps path into ring_reset.first_stage
# (trials A and B).
set place_reread_sdc 1
