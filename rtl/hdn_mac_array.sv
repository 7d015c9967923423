module hdn_mac_array #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  tap_valid,
  input  logic [1:0]            tap_layer,
  input  logic                  tap_pair,
  input  logic                  tap_first,
  input  logic                  tap_last,
  input  logic [1:0]            pass_slot,
  input  logic [7:0]            pass_col,
  input  logic                  pass_first,
  input  logic                  pass_row_end,

  input  logic [31:0]           weight_word,
  input  logic [LANES*128-1:0]  operands,

  output logic                  snap_valid,
  output logic [LANES*384-1:0]  snap_sum,
  output logic [1:0]            snap_layer,
  output logic                  snap_pair,
  output logic [1:0]            snap_slot,
  output logic [7:0]            snap_col,
  output logic                  snap_first,
  output logic                  snap_row_end
);

  // tap controls, stage n holds the tap issued n cycles ago
  logic [4:1] valid_stage;
  logic [3:1] first_stage;
  logic [5:1] last_stage;
  logic [2:1] pair_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 4'd0;
      last_stage <= 5'd0;
    end else begin
      valid_stage <= {valid_stage[3:1], tap_valid};
      last_stage <= {last_stage[4:1], tap_valid && tap_last};
    end
    first_stage <= {first_stage[2:1], tap_first};
    pair_stage <= {pair_stage[1], tap_pair};
  end

  // pass fields are held from the last tap to its snapshot, since the next
  // pass ends at least 27 cycles later.
  always_ff @(posedge clk) begin
    if (tap_valid && tap_last) begin
      snap_layer <= tap_layer;
      snap_pair <= tap_pair;
      snap_slot <= pass_slot;
      snap_col <= pass_col;
      snap_first <= pass_first;
      snap_row_end <= pass_row_end;
    end
  end

  assign snap_valid = last_stage[5];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic       weight_clk;
    logic       product_clk;
    logic       sum_clk;
    logic [7:0] weight_byte;

    hdn_clock_gate weight_gate (
      .clk       (clk),
      .enable    (valid_stage[2] || rst),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    hdn_clock_gate product_gate (
      .clk       (clk),
      .enable    (valid_stage[3] || rst),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    hdn_clock_gate sum_gate (
      .clk       (clk),
      .enable    (valid_stage[4] || rst),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    // lane l takes weight byte 2k + l of the word
    assign weight_byte = weight_word[(LANES * pair_stage[2] + lane) * 8 +: 8];

    for (genvar group = 0; group < 4; group++) begin : groups
      logic [7:0] weight;

      always_ff @(posedge weight_clk) begin
        weight <= weight_byte;
      end

      for (genvar bin = 0; bin < 4; bin++) begin : macs
        localparam int INDEX = 16 * lane + 4 * group + bin;

        hdn_mac mac (
          .product_clk (product_clk),
          .sum_clk     (sum_clk),
          .activation  (operands[INDEX*8 +: 8]),
          .weight      (weight),
          .first       (first_stage[3]),
          .sum         (snap_sum[INDEX*24 +: 24])
        );
      end
    end
  end

endmodule
