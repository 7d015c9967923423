# placement
# Every output gets its buffer here, because repair may leave one on the gate
# that computes it, as it did with depth_valid.
set place_buffer_outputs 1

# Read before stitching, the constraints time scan_in[0] as a core_clk input
# into the ring chain, whose ninth core edge falls 1 ps before the ring edge.
set place_reread_sdc 1
