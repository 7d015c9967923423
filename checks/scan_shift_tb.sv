`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hist_valid = 1'b0;
  logic        hist_ready;
  logic [63:0] hist_data = '0;
  logic        hist_sof = 1'b0;
  logic        depth_valid;
  logic        depth_ready = 1'b0;
  logic [31:0] depth_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  songlark_hdn dut (.*);

  // both clocks at 100 MHz and in phase, so that every chain shifts on one edge
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;
  int seed;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = 2 * longest + 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Each cycle a new bit enters every chain at the falling edge, and the bit
    // that entered a chain's length of rising edges earlier is read from its end.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = sent[chain].size() - CHAIN_LENGTH[chain];
        if (age >= 0) begin
          logic expected;
          expected = sent[chain][age] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (checked[chain] == 0) errors[chain]++;
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $error("scan shift: FAIL, %0d wrong bits", total_errors);
    end
    else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
