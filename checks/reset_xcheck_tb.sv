`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam logic [7:0] NODE = 8'h31;
  localparam logic [7:0] OTHER_NODE = 8'h22;
  localparam logic [7:0] REG_READ = 8'h02;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic hist_valid = 1'bx;
  logic hist_ready;
  logic [63:0] hist_data = 'x;
  logic hist_sof = 1'bx;
  logic depth_valid;
  logic depth_ready = 1'bx;
  logic [31:0] depth_data;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.625 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  songlark_hdn dut (.*);

  // checks
  bit core_checked = 1'b0;
  int macro_clock_samples = 0;
  bit ring_checked = 1'b0;
  bit ring_running = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int failures = 0;
  logic [1:0] ring_in_history = '0;

  // On a netlist, scan_out is the last flop of each chain, a data register
  // that no reset clears, so in mission mode it may stay unknown; that run
  // (+netlist) counts those samples apart and prints them, and checks the
  // control outputs alone. On the RTL the scan outputs are tied low and checked.
  bit netlist = 1'b0;
  int scan_out_unknown = 0;
  initial netlist = $test$plusargs("netlist");

  always @(posedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if (netlist && $isunknown(scan_out)) begin
        scan_out_unknown++;
      end
      if ($isunknown({hist_ready, depth_valid}) || (!netlist && $isunknown(scan_out))) begin
        failures++;
        $error("core control output unknown at %0t: hist_ready %b depth_valid %b scan_out %h", $realtime, hist_ready, depth_valid, scan_out);
      end else if (hist_ready || depth_valid) begin
        failures++;
        $error("core output high without a model at %0t: hist_ready %b depth_valid %b", $realtime, hist_ready, depth_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        failures++;
        $error("ring_out_valid unknown at %0t", $realtime);
      end else if (ring_running && ring_out_valid != ring_in_history[1]) begin
        failures++;
        $error("ring_out_valid %b at %0t does not follow the input", ring_out_valid, $realtime);
      end else if (!ring_running && ring_out_valid) begin
        failures++;
        $error("ring_out_valid high in reset at %0t", $realtime);
      end
    end
    ring_in_history <= {ring_in_history[0], ring_in_valid};
  end

  // stimulus
  task automatic ring_packet(input logic [7:0] id);
    logic [7:0] packet [7];
    packet = '{id, REG_READ, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[index]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
  endtask

  initial begin
    @(posedge core_clk);
    #0.1;
    $display("outputs before reset: hist_ready %b depth_valid %b ring_out_valid %b", hist_ready, depth_valid, ring_out_valid);

    // both synchronized resets have acted for at least three cycles of their clock by
    // the sixth ring cycle, so the outputs are checked from there on, still in reset
    repeat (6) @(posedge ring_clk);
    #1;
    core_checked = 1'b1;
    ring_checked = 1'b1;
    repeat (2) @(posedge ring_clk);

    // inputs stay unknown until their own reset is released, so that a register which
    // misses its reset cannot pick up a known value while the synchronizer is still unknown
    #1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_running = 1'b1;
    @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    hist_valid = 1'b0;
    hist_data = '0;
    hist_sof = 1'b0;
    depth_ready = 1'b1;

    // traffic with no model loaded
    ring_packet(OTHER_NODE);
    ring_packet(NODE);
    fork
      begin
        repeat (40) begin
          @(posedge core_clk);
          #0.1;
          hist_valid = 1'b1;
          hist_sof = !hist_sof;
          hist_data = {8{8'h11}};
          depth_ready = !depth_ready;
        end
        @(posedge core_clk);
        #0.1;
        hist_valid = 1'b0;
        hist_sof = 1'b0;
      end
      ring_packet(NODE);
    join
    repeat (20) @(posedge ring_clk);

    $display("reset_xcheck: %0d core and %0d ring samples, %0d macro clock samples, %0d failures", core_samples, ring_samples,
             macro_clock_samples, failures);
    if (netlist) begin
      $display("reset_xcheck: netlist run; scan_out not judged, unknown in %0d of %0d core samples", scan_out_unknown, core_samples);
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("RESET XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $error("reset_xcheck watchdog");
    $finish;
  end

endmodule

// macro clocks known
// Each macro's clock pin is sampled just after both edges of core_clk once
// the checks start. Behind a clock gate it stays unknown while the gate's
// latch is, so this also covers every macro gate.
module reset_xcheck_macro_clock (
  input logic clk
);

  always @(reset_xcheck_tb.core_clk) begin
    #0.05;
    if (reset_xcheck_tb.core_checked) begin
      reset_xcheck_tb.macro_clock_samples++;
      if ($isunknown(clk)) begin
        reset_xcheck_tb.failures++;
        $error("macro clock unknown at %m at %0t", $realtime);
      end
    end
  end

endmodule

bind fakeram7_256x256 reset_xcheck_macro_clock macro_clock_check (.clk(clk));
bind fakeram_256x128 reset_xcheck_macro_clock macro_clock_check (.clk(clk));
bind fakeram7_256x32 reset_xcheck_macro_clock macro_clock_check (.clk(clk));
