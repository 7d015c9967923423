# placement
# Every output gets its buffer here, because repair may leave one on the gate
# that computes it, as it did with depth_valid.
set place_buffer_outputs 1

# Read before stitching, the constraints time scan_in[0] as a core_clk input
# into the ring chain, whose ninth core edge at 900 MHz falls 1 ps before the
# ring edge.
set place_reread_sdc 1

# spare islands
# A grid pitch of 32 um puts every point of a square within 22.6 um of its
# centre, which leaves room for the island to move into a channel and still
# keep every cell within 25 um.
set spare_islands 1
set spare_cell_radius 25.0
set spare_port_radius 40.0
set spare_pitch 32.0
set spare_search_step 1.08
set spare_island_width 3.4
set spare_island_cells {
  TIELOx1_ASAP7_75t_R tielo 1
  TIEHIx1_ASAP7_75t_R tiehi 1
  INVx2_ASAP7_75t_R inv 2
  INVx4_ASAP7_75t_L inv 1
  BUFx2_ASAP7_75t_R buf 2
  BUFx4f_ASAP7_75t_L buf 1
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AND2x2_ASAP7_75t_R and2 2
  OR2x2_ASAP7_75t_R or2 2
  XOR2x1_ASAP7_75t_R xor2 1
  XNOR2x1_ASAP7_75t_R xnor2 1
  AOI22xp5_ASAP7_75t_R aoi22 2
  OAI22xp5_ASAP7_75t_R oai22 2
  AO21x1_ASAP7_75t_R ao21 1
  OA21x2_ASAP7_75t_R oa21 1
  SDFHx1_ASAP7_75t_R flop 2
}

# sram clock candidates
# Both SRAM clock buffers and the wire between them take 76 to 148 ps at SS
# after the tree stage, about 69 ps plus 0.44 ps per um, so tree nets are
# ranked by the arrival that this delay would give. The stronger feed buffer
# shortens the long wire to the macros farthest from an early net.
set sram_clock_rank_by_arrival 1
set sram_clock_lead 69.0
set sram_clock_lead_per_um 0.44
set sram_clock_feed_buffer BUFx16f_ASAP7_75t_R
set sram_clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# port registers
# Routed, the clock of layer1_rows.rd_data[96] at 900 MHz stood 30.9 ps from
# the mean against 7 ps at the tree stage, so the ECO round moves a port
# register that lies over 25 ps from it to a nearby tree net. A limit of
# 20 ps moved 60 input registers at 800 MHz and cost 130 ps of setup.
set eco_port_clock_limit 25.0

# margins for a metal-only ECO
# Sign-off must leave 30 ps of setup and 15 ps of hold, and the ECO round
# ends about where its margin lies. At 900 MHz the input paths to the clock
# gates came out 5 ps below the router's figure, so the ECO round aims higher
# there. The same aim at global route overflowed the routes over the layer 2
# macros.
set setup_margin 10
set eco_setup_margin [dict get {800 10 900 40} $::env(GRADE)]
set hold_margin 10
set eco_hold_margin 20

# Vt give-back
# Timed before the round's rerouting, a swap kept at 45 ps ended 12 ps lower
# at sign-off at 800 MHz. At 900 MHz the slack stays with the LVT cells.
set vt_recovery_slack [dict get {800 55 900 0} $::env(GRADE)]
