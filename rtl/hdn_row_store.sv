module hdn_row_store #(
  parameter int WIDTH = 256,
  parameter int PAIRS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             rd_en,
  input  logic [1:0]       rd_slot,
  input  logic             rd_pair,
  input  logic [7:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,

  input  logic             wr_en,
  input  logic [1:0]       wr_slot,
  input  logic             wr_pair,
  input  logic [7:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data
);

  localparam int SRAMS = 3 * PAIRS;
  localparam int INDEX_BITS = (PAIRS == 1) ? 2 : 3;

  function automatic logic [INDEX_BITS-1:0] sram_index(input logic [1:0] slot, input logic pair);
    if (PAIRS == 1) begin
      sram_index = INDEX_BITS'(slot);
    end else begin
      sram_index = INDEX_BITS'({slot, pair});
    end
  endfunction

  // write register
  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_index;
  logic [7:0]            write_addr;
  logic [WIDTH-1:0]      write_data;
  logic                  write_clk;

  hdn_clock_gate write_gate (
    .clk       (clk),
    .enable    (wr_en || rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_en;
    end
  end

  always_ff @(posedge write_clk) begin
    write_index <= sram_index(wr_slot, wr_pair);
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  // SRAMs
  logic [INDEX_BITS-1:0] read_index;
  logic [WIDTH-1:0]      sram_rdata [SRAMS];

  assign read_index = sram_index(rd_slot, rd_pair);

  for (genvar bank = 0; bank < SRAMS; bank++) begin : banks
    logic writing;
    logic reading;

    assign writing = write_valid && write_index == INDEX_BITS'(bank);
    assign reading = rd_en && read_index == INDEX_BITS'(bank);

    if (WIDTH == 128) begin : narrow
      hdn_sram_256x128 sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (writing || reading),
        .we      (writing),
        .addr    (writing ? write_addr : rd_addr),
        .wdata   (write_data),
        .rdata   (sram_rdata[bank])
      );
    end else begin : wide
      hdn_sram_256x256 sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (writing || reading),
        .we      (writing),
        .addr    (writing ? write_addr : rd_addr),
        .wdata   (write_data),
        .rdata   (sram_rdata[bank])
      );
    end
  end

  // group read mux and read register
  logic                  read_pending;
  logic [INDEX_BITS-1:0] read_pending_index;
  logic [WIDTH-1:0]      read_word;
  logic                  read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
    read_pending_index <= read_index;
  end

  hdn_clock_gate read_gate (
    .clk       (clk),
    .enable    (read_pending || rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < SRAMS; bank++) begin
      if (read_pending_index == INDEX_BITS'(bank)) begin
        read_word = sram_rdata[bank];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    rd_data <= read_word;
  end

endmodule
