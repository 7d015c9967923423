// gated clocks of the MAC lanes against the tap pipeline
module mac_gate_check #(
  parameter int LANES = 2
) (
  input logic             core_clock,
  input logic             reset,
  input logic             scan_en,
  input logic             tap_valid,
  input logic [LANES-1:0] weight_clocks,
  input logic [LANES-1:0] product_clocks,
  input logic [LANES-1:0] sum_clocks
);

  localparam int    GATES        = 3;
  localparam int    FAULTS_SHOWN = 10;
  localparam string KINDS [GATES] = '{"weight", "product", "sum"};
  localparam int    STAGES [GATES] = '{2, 3, 4};

  string           scope;
  logic [4:1]      taps;
  bit              started        = 1'b0;
  bit              pending        = 1'b0;
  realtime         pending_time;
  logic            pending_reset;
  logic            pending_scan;
  logic [4:1]      pending_taps;
  realtime         edge_times [GATES][LANES];
  realtime         earlier_edge_times [GATES][LANES];
  longint unsigned edges [GATES][LANES];
  longint unsigned expected [GATES][LANES];
  longint unsigned extra [GATES][LANES];
  longint unsigned missing [GATES][LANES];
  longint unsigned cycles         = 0;
  longint unsigned reset_cycles   = 0;
  longint unsigned taps_issued    = 0;
  int              faults         = 0;

  initial begin
    scope = $sformatf("%m");
    foreach (edge_times[gate, lane]) begin
      edge_times[gate][lane]         = -1.0;
      earlier_edge_times[gate][lane] = -1.0;
      edges[gate][lane]              = 0;
      expected[gate][lane]           = 0;
      extra[gate][lane]              = 0;
      missing[gate][lane]            = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    always @(posedge weight_clocks[lane]) begin
      clock_edge(0, lane);
    end

    always @(posedge product_clocks[lane]) begin
      clock_edge(1, lane);
    end

    always @(posedge sum_clocks[lane]) begin
      clock_edge(2, lane);
    end
  end

  function automatic void clock_edge(int gate, int lane);
    if (edge_times[gate][lane] != $realtime) begin
      earlier_edge_times[gate][lane] = edge_times[gate][lane];
      edge_times[gate][lane]         = $realtime;
    end
  endfunction

  function automatic void fault(string text);
    faults++;
    if (faults <= FAULTS_SHOWN) begin
      $display("MAC GATE FAULT %s at %.3f ns: %s", scope, pending_time, text);
    end
  endfunction

  // A tap issued at cycle 0 loads the weight bytes at cycle 2, the product at
  // cycle 3 and the accumulator at cycle 4, so outside reset and scan shift a
  // lane's three clocks tick at exactly those cycles. A cycle is judged at the
  // next core edge, once every gated edge of its time step has been seen.
  function automatic void settle();
    bit clocked;
    bit enabled;

    if (!pending) begin
      return;
    end
    pending = 1'b0;
    if (pending_scan !== 1'b0) begin
      return;
    end

    cycles++;
    if (pending_reset === 1'b1) begin
      reset_cycles++;
    end
    foreach (edges[gate, lane]) begin
      clocked = edge_times[gate][lane] == pending_time || earlier_edge_times[gate][lane] == pending_time;
      enabled = pending_reset === 1'b1 || pending_taps[STAGES[gate]] === 1'b1;
      if (clocked) begin
        edges[gate][lane]++;
      end
      if (enabled && pending_reset !== 1'b1) begin
        expected[gate][lane]++;
      end

      if (clocked && !enabled) begin
        extra[gate][lane]++;
        fault($sformatf("lane %0d %s clock ticked with no tap at cycle %0d", lane, KINDS[gate], STAGES[gate]));
      end else if (!clocked && enabled) begin
        missing[gate][lane]++;
        fault($sformatf("lane %0d %s clock missed %s", lane, KINDS[gate],
                        pending_reset === 1'b1 ? "a reset cycle" : "a tap"));
      end
    end
  endfunction

  always @(posedge core_clock) begin
    settle();

    if ($sampled(reset) === 1'b1) begin
      started = 1'b1;
    end
    if (started) begin
      pending       = 1'b1;
      pending_time  = $realtime;
      pending_reset = $sampled(reset);
      pending_scan  = $sampled(scan_en);
      pending_taps  = taps;
    end

    if ($sampled(reset) === 1'b1) begin
      taps = '0;
    end else begin
      taps = {taps[3:1], $sampled(tap_valid)};
      if ($sampled(tap_valid) === 1'b1) begin
        taps_issued++;
      end
    end
  end

  final begin
    longint unsigned extra_total;
    longint unsigned missing_total;
    longint unsigned edge_total;

    settle();
    extra_total   = 0;
    missing_total = 0;
    edge_total    = 0;

    $display("");
    $display("MAC lane clocks against the tap pipeline, %0d taps, %0d core_clk cycles judged, %0d of them in reset",
             taps_issued, cycles, reset_cycles);
    $display("%-20s %9s %9s %9s %9s", "clock", "edges", "taps", "extra", "missed");
    foreach (edges[gate, lane]) begin
      $display("%-20s %9d %9d %9d %9d", $sformatf("lanes[%0d].%s_clk", lane, KINDS[gate]), edges[gate][lane],
               expected[gate][lane], extra[gate][lane], missing[gate][lane]);
      extra_total   += extra[gate][lane];
      missing_total += missing[gate][lane];
      edge_total    += edges[gate][lane];
    end

    if (taps_issued == 0 || edge_total == 0) begin
      $display("MAC GATE FAIL: no tap or no lane clock edge seen");
    end else if (extra_total != 0 || missing_total != 0) begin
      $display("MAC GATE FAIL: %0d lane clock edges with no tap at their stage and %0d missed", extra_total,
               missing_total);
    end else begin
      $display("MAC GATE PASS: every lane clock edge outside scan shift belongs to a tap or a reset cycle, and every tap has its edges");
    end
    if (taps_issued == 0 || edge_total == 0 || extra_total != 0 || missing_total != 0) begin
      $error("MAC lane clock check failed");
    end
  end

endmodule

bind hdn_mac_array mac_gate_check #(
  .LANES (LANES)
) gate_check (
  .core_clock     (clk),
  .reset          (rst),
  .scan_en        (scan_en),
  .tap_valid      (tap_valid),
  .weight_clocks  ({lanes[1].weight_clk, lanes[0].weight_clk}),
  .product_clocks ({lanes[1].product_clk, lanes[0].product_clk}),
  .sum_clocks     ({lanes[1].sum_clk, lanes[0].sum_clk})
);
