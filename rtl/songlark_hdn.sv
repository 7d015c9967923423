module songlark_hdn #(
  parameter logic [7:0] RING_NODE_ID = 8'h31
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [63:0] hist_data,
  input  logic        hist_sof,
  output logic        depth_valid,
  input  logic        depth_ready,
  output logic [31:0] depth_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANES = 2;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic ring_rst;

  hdn_reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  hdn_reset_sync ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // ring and model
  logic         req;
  logic [1:0]   req_kind;
  logic [7:0]   req_addr;
  logic [31:0]  req_data;
  logic         ack;
  logic [1:0]   ack_status;
  logic [31:0]  ack_data;
  logic         loaded;
  logic         swap_pending;
  logic         weight_rd;
  logic [7:0]   weight_addr;
  logic [31:0]  weight_word;
  logic [575:0] param_words;
  logic [7:0]   active_w;
  logic [7:0]   active_h;
  logic         frame_idle;
  logic [31:0]  stream_errors;

  hdn_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) ring_node (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .req               (req),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .ack               (ack),
    .ack_status        (ack_status),
    .ack_data          (ack_data),
    .core_loaded       (loaded),
    .core_swap_pending (swap_pending),
    .core_in_reset     (core_rst)
  );

  hdn_model_store model_store (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .weight_rd     (weight_rd),
    .weight_addr   (weight_addr),
    .weight_word   (weight_word),
    .param_words   (param_words),
    .active_w      (active_w),
    .active_h      (active_h),
    .loaded        (loaded),
    .swap_pending  (swap_pending),
    .frame_idle    (frame_idle),
    .stream_errors (stream_errors),
    .req           (req),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ack           (ack),
    .ack_status    (ack_status),
    .ack_data      (ack_data)
  );

  // histogram input
  logic         input_group_free;
  logic         pixel_ready;
  logic         pixel_taken;
  logic         frame_start;
  logic         abandon;
  logic         input_wr_valid;
  logic [1:0]   input_wr_slot;
  logic [7:0]   input_wr_col;
  logic [127:0] input_wr_data;

  hdn_stream_in stream_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .hist_valid       (hist_valid),
    .hist_ready       (hist_ready),
    .hist_data        (hist_data),
    .hist_sof         (hist_sof),
    .active_w         (active_w),
    .active_h         (active_h),
    .loaded           (loaded),
    .swap_pending     (swap_pending),
    .frame_idle       (frame_idle),
    .input_group_free (input_group_free),
    .pixel_ready      (pixel_ready),
    .pixel_taken      (pixel_taken),
    .frame_start      (frame_start),
    .abandon          (abandon),
    .wr_valid         (input_wr_valid),
    .wr_slot          (input_wr_slot),
    .wr_col           (input_wr_col),
    .wr_data          (input_wr_data),
    .stream_errors    (stream_errors)
  );

  // sequencer
  logic [1:0]   held;
  logic         logit_valid;
  logic         requant_busy;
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
  logic         input_rd;
  logic         layer1_rd;
  logic         layer2_rd;
  logic [1:0]   rd_slot;
  logic         rd_pair;
  logic [7:0]   rd_addr;
  logic         wr_valid;
  logic [1:0]   wr_layer;
  logic [1:0]   wr_slot;
  logic         wr_pair;
  logic [7:0]   wr_col;
  logic [255:0] wr_data;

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

  // row stores
  logic [127:0] input_word;
  logic [255:0] layer1_word;
  logic [255:0] layer2_word;

  hdn_row_store #(
    .WIDTH (128),
    .PAIRS (1)
  ) input_rows (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_en   (input_rd),
    .rd_slot (rd_slot),
    .rd_pair (1'b0),
    .rd_addr (rd_addr),
    .rd_data (input_word),
    .wr_en   (input_wr_valid),
    .wr_slot (input_wr_slot),
    .wr_pair (1'b0),
    .wr_addr (input_wr_col),
    .wr_data (input_wr_data)
  );

  hdn_row_store #(
    .WIDTH (256),
    .PAIRS (2)
  ) layer1_rows (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_en   (layer1_rd),
    .rd_slot (rd_slot),
    .rd_pair (rd_pair),
    .rd_addr (rd_addr),
    .rd_data (layer1_word),
    .wr_en   (wr_valid && wr_layer == 2'd1),
    .wr_slot (wr_slot),
    .wr_pair (wr_pair),
    .wr_addr (wr_col),
    .wr_data (wr_data)
  );

  hdn_row_store #(
    .WIDTH (256),
    .PAIRS (2)
  ) layer2_rows (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_en   (layer2_rd),
    .rd_slot (rd_slot),
    .rd_pair (rd_pair),
    .rd_addr (rd_addr),
    .rd_data (layer2_word),
    .wr_en   (wr_valid && wr_layer == 2'd2),
    .wr_slot (wr_slot),
    .wr_pair (wr_pair),
    .wr_addr (wr_col),
    .wr_data (wr_data)
  );

  // MAC array
  logic [LANES*128-1:0] operands;
  logic                 snap_valid;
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

  // requantize and head
  logic [127:0] logit_data;
  logic         logit_first;
  logic         logit_row_end;

  hdn_requant requant (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .snap_valid    (snap_valid),
    .snap_sum      (snap_sum),
    .snap_layer    (snap_layer),
    .snap_pair     (snap_pair),
    .snap_slot     (snap_slot),
    .snap_col      (snap_col),
    .snap_first    (snap_first),
    .snap_row_end  (snap_row_end),
    .param_words   (param_words),
    .wr_valid      (wr_valid),
    .wr_layer      (wr_layer),
    .wr_slot       (wr_slot),
    .wr_pair       (wr_pair),
    .wr_col        (wr_col),
    .wr_data       (wr_data),
    .logit_valid   (logit_valid),
    .logit_data    (logit_data),
    .logit_first   (logit_first),
    .logit_row_end (logit_row_end),
    .busy          (requant_busy)
  );

  hdn_argmax_head argmax_head (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .logit_valid   (logit_valid),
    .logit_data    (logit_data),
    .logit_first   (logit_first),
    .logit_row_end (logit_row_end),
    .held          (held),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (depth_data)
  );

endmodule
