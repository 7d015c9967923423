module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  logic enabled;
  logic writing;
  logic reading;
  logic corrupting;

  // an enable, write enable or address that is unknown while the macro may be
  // selected could have written any word, so the whole array becomes unknown
  assign enabled    = ce_in !== 1'b0;
  assign writing    = ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx;
  assign reading    = ce_in === 1'b1 && we_in === 1'b0 && (^addr_in) !== 1'bx;
  assign corrupting = enabled && !writing && !reading && (we_in !== 1'b0 || (^addr_in) === 1'bx);

  always_ff @(posedge clk) begin
    rd_out <= 'x;

    if (reading) begin
      rd_out <= memory[addr_in];
    end

    if (writing) begin
      memory[addr_in] <= wd_in;
    end

    if (corrupting) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
