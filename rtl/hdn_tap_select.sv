module hdn_tap_select #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   tap_valid,
  input  logic [1:0]             tap_layer,
  input  logic                   tap_zero,
  input  logic                   tap_half,
  input  logic [1:0]             tap_shift,

  input  logic [127:0]           input_word,
  input  logic [255:0]           layer1_word,
  input  logic [255:0]           layer2_word,

  output logic [LANES*128-1:0]   operands
);

  // controls follow the tap through the SRAM and read register stages
  logic [1:0] valid_stage;
  logic [1:0] layer_stage [2];
  logic [1:0] zero_stage;
  logic [1:0] half_stage;
  logic [1:0] shift_stage [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 2'b00;
    end else begin
      valid_stage <= {valid_stage[0], tap_valid};
    end
    layer_stage[0] <= tap_layer;
    layer_stage[1] <= layer_stage[0];
    zero_stage <= {zero_stage[0], tap_zero};
    half_stage <= {half_stage[0], tap_half};
    shift_stage[0] <= tap_shift;
    shift_stage[1] <= shift_stage[0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [127:0] source;
    logic [127:0] shifted;
    logic         operand_clk;
    logic [127:0] operand;

    // layer and channel select
    always_comb begin
      case (layer_stage[1])
        2'd1: source = input_word;
        2'd2: source = half_stage[1] ? layer1_word[255:128] : layer1_word[127:0];
        default: source = (lane % 2 == 1) ? layer2_word[255:128] : layer2_word[127:0];
      endcase
    end

    // bin shift with zero beyond bins 0 and 15
    always_comb begin
      case (shift_stage[1])
        2'd0: shifted = {source[119:0], 8'd0};
        2'd1: shifted = source;
        default: shifted = {8'd0, source[127:8]};
      endcase
    end

    hdn_clock_gate operand_gate (
      .clk       (clk),
      .enable    (valid_stage[1] || rst),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= zero_stage[1] ? 128'd0 : shifted;
    end

    assign operands[lane*128 +: 128] = operand;
  end

endmodule
