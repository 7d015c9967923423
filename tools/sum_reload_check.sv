module sum_reload_check (
  input  logic         rst_in,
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
  input  logic [31:0]  weight_word,
  input  logic [255:0] operands
);

  // clock
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // synchronous reset held for the first six cycles, free after
  logic [3:0] cycles = 4'd0;
  logic       rst = 1'b1;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15) begin
      cycles <= cycles + 4'd1;
    end
    rst <= rst_in || cycles < 4'd6;
  end

  // sequencer and MAC array
  logic       tap_valid;
  logic [1:0] tap_layer;
  logic       tap_pair;
  logic       tap_first;
  logic       tap_last;
  logic [1:0] pass_slot;
  logic [7:0] pass_col;
  logic       pass_first;
  logic       pass_row_end;
  logic       snap_valid;

  hdn_sequencer sequencer (
    .clk (clk), .rst (rst), .active_w (active_w), .active_h (active_h),
    .frame_start (frame_start), .abandon (abandon), .pixel_ready (pixel_ready),
    .pixel_taken (), .input_group_free (), .held (held), .logit_valid (logit_valid),
    .requant_busy (requant_busy), .frame_idle (), .tap_valid (tap_valid),
    .tap_layer (tap_layer), .tap_zero (), .tap_half (), .tap_shift (), .tap_pair (tap_pair),
    .tap_first (tap_first), .tap_last (tap_last), .pass_slot (pass_slot),
    .pass_col (pass_col), .pass_first (pass_first), .pass_row_end (pass_row_end),
    .input_rd (), .layer1_rd (), .layer2_rd (), .rd_slot (), .rd_pair (), .rd_addr (),
    .weight_rd (), .weight_addr (), .input_wr_valid (input_wr_valid),
    .input_wr_slot (input_wr_slot), .input_wr_col (input_wr_col), .wr_valid (wr_valid),
    .wr_layer (wr_layer), .wr_slot (wr_slot), .wr_pair (wr_pair), .wr_col (wr_col));

  hdn_mac_array #(
    .LANES (2)
  ) mac_array (
    .clk (clk), .rst (rst), .scan_en (1'b0), .tap_valid (tap_valid), .tap_layer (tap_layer),
    .tap_pair (tap_pair), .tap_first (tap_first), .tap_last (tap_last),
    .pass_slot (pass_slot), .pass_col (pass_col), .pass_first (pass_first),
    .pass_row_end (pass_row_end), .weight_word (weight_word), .operands (operands),
    .snap_valid (snap_valid), .snap_sum (), .snap_layer (), .snap_pair (), .snap_slot (),
    .snap_col (), .snap_first (), .snap_row_end ());

  // sums reloaded since reset
  // A lane's sums are reloaded at an edge where its sum gate opens with the
  // MACs' clear flag set. The first edge out of reset does not count, because
  // its product still comes from the reset cycles. Every MAC of a lane shares
  // the gates and the registered first flag, so one MAC stands for its lane.
  logic [1:0] clear;
  logic [1:0] reloaded;
  logic       settled;

  assign clear[0] = mac_array.lanes[0].groups[0].macs[0].mac.clear;
  assign clear[1] = mac_array.lanes[1].groups[3].macs[3].mac.clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
      reloaded <= 2'b00;
    end else begin
      settled <= 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        if (settled && mac_array.valid_stage[4] && clear[lane]) begin
          reloaded[lane] <= 1'b1;
        end
      end
    end
  end

  // claim
  always_comb begin
    if (!rst && snap_valid) begin
      assert (reloaded == 2'b11);
    end
  end

endmodule
