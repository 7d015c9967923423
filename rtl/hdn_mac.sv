module hdn_mac (
  input  logic               product_clk,
  input  logic               sum_clk,
  input  logic [7:0]         activation,
  input  logic signed [7:0]  weight,
  input  logic               first,
  output logic signed [23:0] sum
);

  logic signed [15:0] product;
  logic               clear;

  // an unsigned count times a signed weight always fits 16 signed bits. The
  // first flag is registered in every MAC to keep the clear fanout small.
  always_ff @(posedge product_clk) begin
    product <= $signed({1'b0, activation}) * weight;
    clear <= first;
  end

  always_ff @(posedge sum_clk) begin
    if (clear) begin
      sum <= {{8{product[15]}}, product};
    end else begin
      sum <= sum + {{8{product[15]}}, product};
    end
  end

endmodule
