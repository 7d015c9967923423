module sequencer_miter (
  input  logic       clk,
  input  logic       rst_in,
  input  logic [7:0] active_w,
  input  logic [7:0] active_h,
  input  logic       frame_start,
  input  logic       abandon,
  input  logic       pixel_ready,
  input  logic [1:0] held,
  input  logic       logit_valid,
  input  logic       requant_busy,
  input  logic       input_wr_valid,
  input  logic [1:0] input_wr_slot,
  input  logic [7:0] input_wr_col,
  input  logic       wr_valid,
  input  logic [1:0] wr_layer,
  input  logic [1:0] wr_slot,
  input  logic       wr_pair,
  input  logic [7:0] wr_col
);

  // reset held for the first six cycles, free after
  logic [3:0] cycles = 4'd0;
  logic       rst;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15) begin
      cycles <= cycles + 4'd1;
    end
  end

  assign rst = rst_in || cycles < 4'd6;

  // original and mutated sequencer
  // The two copies power up independently, which claims more than one shared
  // power-up state.
  logic [47:0] golden;
  logic [47:0] mutant;

`define SEQUENCER(module_name, instance_name, outputs) \
  module_name instance_name ( \
    .clk (clk), .rst (rst), .active_w (active_w), .active_h (active_h), \
    .frame_start (frame_start), .abandon (abandon), .pixel_ready (pixel_ready), \
    .pixel_taken (outputs[0]), .input_group_free (outputs[1]), .held (held), \
    .logit_valid (logit_valid), .requant_busy (requant_busy), .frame_idle (outputs[2]), \
    .tap_valid (outputs[3]), .tap_layer (outputs[5:4]), .tap_zero (outputs[6]), \
    .tap_half (outputs[7]), .tap_shift (outputs[9:8]), .tap_pair (outputs[10]), \
    .tap_first (outputs[11]), .tap_last (outputs[12]), .pass_slot (outputs[14:13]), \
    .pass_col (outputs[22:15]), .pass_first (outputs[23]), .pass_row_end (outputs[24]), \
    .input_rd (outputs[25]), .layer1_rd (outputs[26]), .layer2_rd (outputs[27]), \
    .rd_slot (outputs[29:28]), .rd_pair (outputs[30]), .rd_addr (outputs[38:31]), \
    .weight_rd (outputs[39]), .weight_addr (outputs[47:40]), \
    .input_wr_valid (input_wr_valid), .input_wr_slot (input_wr_slot), \
    .input_wr_col (input_wr_col), .wr_valid (wr_valid), .wr_layer (wr_layer), \
    .wr_slot (wr_slot), .wr_pair (wr_pair), .wr_col (wr_col));

  `SEQUENCER(hdn_sequencer, golden_sequencer, golden)
  `SEQUENCER(hdn_sequencer_mutant, mutant_sequencer, mutant)

  // claim
  // Tap and pass fields count only with tap_valid, read fields only with a
  // read enable and the weight address only with weight_rd, since the tap
  // selector, the MAC array, the row stores and the model store take them
  // under those conditions alone.
  always_comb begin
    if (!rst) begin
      assert (golden[3:0] == mutant[3:0]);
      assert (golden[27:25] == mutant[27:25]);
      assert (golden[39] == mutant[39]);
      if (golden[3]) begin
        assert (golden[24:4] == mutant[24:4]);
      end
      if (golden[25] || golden[26] || golden[27]) begin
        assert (golden[38:28] == mutant[38:28]);
      end
      if (golden[39]) begin
        assert (golden[47:40] == mutant[47:40]);
      end
    end
  end

endmodule
