module survivor_requant_clock (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       snap_valid,
  input logic [1:0] snap_layer,
  input logic       pipeline_clk
);

  localparam int FAULTS_SHOWN = 10;

  longint unsigned edges = 0;
  longint unsigned edges_seen = 0;
  longint unsigned edges_counted = 0;
  longint unsigned expected = 0;
  longint unsigned snapshots = 0;
  longint unsigned cycles = 0;
  longint unsigned extra = 0;
  longint unsigned missing = 0;
  int              window = 0;
  bit              expect_edge = 1'b0;
  bit              started = 1'b0;

  always @(posedge pipeline_clk) begin
    edges++;
  end

  // Both checks run in the low phase, when every edge of the cycle has been
  // seen and the signals hold their values for the next edge. The count
  // starts once the reset is seen, because the gate's inputs are arbitrary
  // before it.
  always @(negedge clk) begin
    longint unsigned observed;

    observed = edges - edges_seen;
    edges_seen = edges;

    if (started) begin
      cycles++;
      if (expect_edge) begin
        expected++;
      end
      if (observed > (expect_edge ? 1 : 0)) begin
        extra++;
        fault($sformatf("%0d pipeline edges in a cycle that moves %0d jobs", observed, expect_edge));
      end else if (observed < (expect_edge ? 1 : 0)) begin
        missing++;
        fault("no pipeline edge in a cycle that moves a job");
      end
    end else if (rst === 1'b1) begin
      started = 1'b1;
      edges_counted = edges;
    end

    expect_edge = rst === 1'b1 || scan_en === 1'b1 || window > 0;
    if (window > 0) begin
      window--;
    end
    // A snapshot of layer 1 or 2 feeds its 32 results through the two
    // multipliers in 16 issue cycles and one of layer 3 its 16 logits in 8.
    // Two more stages follow, so the pipeline takes N + 2 edges from the
    // cycle after the snapshot.
    if (snap_valid === 1'b1 && rst !== 1'b1) begin
      snapshots++;
      window = snap_layer == 2'd3 ? 10 : 18;
    end
  end

  function automatic void fault(string text);
    if (extra + missing <= FAULTS_SHOWN) begin
      $display("REQUANT CLOCK FAULT at %.3f ns: %s", $realtime, text);
    end
  endfunction

  final begin
    $display("requant.pipeline_clk: %0d edges, %0d expected, %0d extra, %0d missing, %0d snapshots in %0d cycles",
             edges_seen - edges_counted, expected, extra, missing, snapshots, cycles);
    if (!started) begin
      $display("REQUANT CLOCK FAIL: no reset seen");
    end else if (snapshots == 0) begin
      $display("REQUANT CLOCK FAIL: no snapshot seen");
    end else if (extra != 0 || missing != 0) begin
      $display("REQUANT CLOCK FAIL: %0d edges outside the jobs, %0d missed", extra, missing);
    end else begin
      $display("REQUANT CLOCK PASS: every edge of requant.pipeline_clk moves a job");
    end
  end

endmodule

bind hdn_requant survivor_requant_clock requant_clock (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .snap_valid   (snap_valid),
  .snap_layer   (snap_layer),
  .pipeline_clk (pipeline_clk)
);
