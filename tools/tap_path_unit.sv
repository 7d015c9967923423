module tap_path_unit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [7:0]   active_w,
  input  logic [7:0]   active_h,
  input  logic         frame_start,
  input  logic         abandon,
  input  logic         pixel_ready,
  input  logic [1:0]   held,
  input  logic         logit_valid,
  input  logic         requant_busy,
  input  logic         input_wr_valid,
  input  logic [1:0]   input_wr_slot,
  input  logic [7:0]   input_wr_col,
  input  logic         wr_valid,
  input  logic [1:0]   wr_layer,
  input  logic [1:0]   wr_slot,
  input  logic         wr_pair,
  input  logic [7:0]   wr_col,
  input  logic [127:0] input_word,
  input  logic [255:0] layer1_word,
  input  logic [255:0] layer2_word,
  input  logic [31:0]  weight_word,

  output logic         pixel_taken,
  output logic         input_group_free,
  output logic         frame_idle,
  output logic         weight_rd,
  output logic [7:0]   weight_addr_used,
  output logic         input_rd,
  output logic         layer1_rd,
  output logic         layer2_rd,
  output logic [1:0]   read_slot,
  output logic         read_pair,
  output logic [7:0]   read_addr,
  output logic         snap_valid,
  output logic [767:0] snapshot_sum,
  output logic [15:0]  snapshot_job
);

  localparam int LANES = 2;

  // The unit holds every register that the mutants reach. Its inputs are left
  // free, which covers whatever the rest of the block can drive into them.
  logic core_rst;

  hdn_reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // sequencer
  logic         tap_valid;
  logic [1:0]   tap_layer;
  logic         tap_zero;
  logic         tap_half;
  logic [1:0]   tap_shift;
  logic         tap_pair;
  logic         tap_first;
  logic         tap_last;
  logic [1:0]   pass_slot;
  logic [7:0]   pass_col;
  logic         pass_first;
  logic         pass_row_end;
  logic [1:0]   rd_slot;
  logic         rd_pair;
  logic [7:0]   rd_addr;
  logic [7:0]   weight_addr;

  hdn_sequencer sequencer (
    .clk              (core_clk),
    .rst              (core_rst),
    .active_w         (active_w),
    .active_h         (active_h),
    .frame_start      (frame_start),
    .abandon          (abandon),
    .pixel_ready      (pixel_ready),
    .pixel_taken      (pixel_taken),
    .input_group_free (input_group_free),
    .held             (held),
    .logit_valid      (logit_valid),
    .requant_busy     (requant_busy),
    .frame_idle       (frame_idle),
    .tap_valid        (tap_valid),
    .tap_layer        (tap_layer),
    .tap_zero         (tap_zero),
    .tap_half         (tap_half),
    .tap_shift        (tap_shift),
    .tap_pair         (tap_pair),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .pass_slot        (pass_slot),
    .pass_col         (pass_col),
    .pass_first       (pass_first),
    .pass_row_end     (pass_row_end),
    .input_rd         (input_rd),
    .layer1_rd        (layer1_rd),
    .layer2_rd        (layer2_rd),
    .rd_slot          (rd_slot),
    .rd_pair          (rd_pair),
    .rd_addr          (rd_addr),
    .weight_rd        (weight_rd),
    .weight_addr      (weight_addr),
    .input_wr_valid   (input_wr_valid),
    .input_wr_slot    (input_wr_slot),
    .input_wr_col     (input_wr_col),
    .wr_valid         (wr_valid),
    .wr_layer         (wr_layer),
    .wr_slot          (wr_slot),
    .wr_pair          (wr_pair),
    .wr_col           (wr_col)
  );

  // MAC array
  logic [LANES*128-1:0] operands;
  logic [LANES*384-1:0] snap_sum;
  logic [1:0]           snap_layer;
  logic                 snap_pair;
  logic [1:0]           snap_slot;
  logic [7:0]           snap_col;
  logic                 snap_first;
  logic                 snap_row_end;

  hdn_tap_select #(
    .LANES (LANES)
  ) tap_select (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_layer   (tap_layer),
    .tap_zero    (tap_zero),
    .tap_half    (tap_half),
    .tap_shift   (tap_shift),
    .input_word  (input_word),
    .layer1_word (layer1_word),
    .layer2_word (layer2_word),
    .operands    (operands)
  );

  hdn_mac_array #(
    .LANES (LANES)
  ) mac_array (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .tap_valid    (tap_valid),
    .tap_layer    (tap_layer),
    .tap_pair     (tap_pair),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .pass_slot    (pass_slot),
    .pass_col     (pass_col),
    .pass_first   (pass_first),
    .pass_row_end (pass_row_end),
    .weight_word  (weight_word),
    .operands     (operands),
    .snap_valid   (snap_valid),
    .snap_sum     (snap_sum),
    .snap_layer   (snap_layer),
    .snap_pair    (snap_pair),
    .snap_slot    (snap_slot),
    .snap_col     (snap_col),
    .snap_first   (snap_first),
    .snap_row_end (snap_row_end)
  );

  // what the row stores, the model store and requantize read
  // Each output is shown only under the valid that its reader obeys, because
  // the counters and pass fields have no reset and may differ while idle. The
  // macros take an address only with ce high, and requantize uses a snapshot
  // only after snap_valid (one taken during reset is overwritten first).
  logic reading;

  assign reading = input_rd || layer1_rd || layer2_rd;
  assign read_slot = reading ? rd_slot : 2'd0;
  assign read_pair = reading && rd_pair;
  assign read_addr = reading ? rd_addr : 8'd0;
  assign weight_addr_used = weight_rd ? weight_addr : 8'd0;
  assign snapshot_sum = snap_valid ? snap_sum : '0;
  assign snapshot_job = snap_valid ? {snap_layer, snap_pair, snap_slot, snap_col, snap_first, snap_row_end} : '0;

endmodule
