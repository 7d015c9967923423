// sequencer against its mutant
module sequencer_miter (
  input logic       clk,
  input logic       rst,
  input logic [7:0] active_w,
  input logic [7:0] active_h,
  input logic       frame_start,
  input logic       abandon,
  input logic       pixel_ready,
  input logic [1:0] held,
  input logic       logit_valid,
  input logic       requant_busy,
  input logic       input_wr_valid,
  input logic [1:0] input_wr_slot,
  input logic [7:0] input_wr_col,
  input logic       wr_valid,
  input logic [1:0] wr_layer,
  input logic [1:0] wr_slot,
  input logic       wr_pair,
  input logic [7:0] wr_col
);

  // controls, then the fields of a tap
  localparam int CONTROL_BITS = 8;
  localparam int FIELD_BITS   = 2 + 1 + 1 + 2 + 1 + 1 + 1 + 2 + 8 + 1 + 1 + 2 + 1 + 8 + 8;

  logic [CONTROL_BITS-1:0] controls [2];
  logic [FIELD_BITS-1:0]   fields [2];

  for (genvar copy = 0; copy < 2; copy++) begin : copies
    logic       pixel_taken;
    logic       input_group_free;
    logic       frame_idle;
    logic       tap_valid;
    logic [1:0] tap_layer;
    logic       tap_zero;
    logic       tap_half;
    logic [1:0] tap_shift;
    logic       tap_pair;
    logic       tap_first;
    logic       tap_last;
    logic [1:0] pass_slot;
    logic [7:0] pass_col;
    logic       pass_first;
    logic       pass_row_end;
    logic       input_rd;
    logic       layer1_rd;
    logic       layer2_rd;
    logic [1:0] rd_slot;
    logic       rd_pair;
    logic [7:0] rd_addr;
    logic       weight_rd;
    logic [7:0] weight_addr;

    if (copy == 0) begin : original
      hdn_sequencer sequencer (.*);
    end else begin : mutant
      hdn_sequencer_mutant sequencer (.*);
    end

    assign controls[copy] = {pixel_taken, input_group_free, frame_idle, tap_valid, input_rd, layer1_rd, layer2_rd,
                             weight_rd};
    assign fields[copy]   = {tap_layer, tap_zero, tap_half, tap_shift, tap_pair, tap_first, tap_last, pass_slot,
                             pass_col, pass_first, pass_row_end, rd_slot, rd_pair, rd_addr, weight_addr};
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Both copies take the same inputs, each from its own power-up state. From
  // the first reset on, the controls must agree in every cycle and the tap
  // fields in every cycle that issues a tap.
  always_comb begin
    if (reset_seen) begin
      controls_agree: assert (controls[0] == controls[1]);
      if (copies[0].tap_valid) begin
        fields_agree: assert (fields[0] == fields[1]);
      end
    end
  end

endmodule
