module survivor_read_clock (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic rd_en,
  input logic read_clk
);

  localparam int FAULTS_SHOWN = 10;

  longint unsigned edges = 0;
  longint unsigned edges_seen = 0;
  longint unsigned edges_counted = 0;
  longint unsigned expected = 0;
  longint unsigned reads = 0;
  longint unsigned cycles = 0;
  longint unsigned extra = 0;
  longint unsigned missing = 0;
  bit              read_before = 1'b0;
  bit              expect_edge = 1'b0;
  bit              started = 1'b0;
  string           name;

  // the row group's path, for the verdicts
  initial begin
    name = $sformatf("%m");
    for (int index = name.len() - 1; index > 0; index--) begin
      if (name[index] == ".") begin
        name = name.substr(0, index - 1);
        break;
      end
    end
  end

  always @(posedge read_clk) begin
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
        fault($sformatf("%0d read register edges in a cycle with %0d reads before it", observed, expect_edge));
      end else if (observed < (expect_edge ? 1 : 0)) begin
        missing++;
        fault("no read register edge in the cycle after a read");
      end
    end else if (rst === 1'b1) begin
      started = 1'b1;
      edges_counted = edges;
    end

    // The issue registers drive the SRAM read in one cycle and the read mux
    // loads the register in the next, so an edge follows each read request.
    expect_edge = rst === 1'b1 || scan_en === 1'b1 || read_before;
    read_before = rd_en === 1'b1 && rst !== 1'b1;
    if (started && read_before) begin
      reads++;
    end
  end

  function automatic void fault(string text);
    if (extra + missing <= FAULTS_SHOWN) begin
      $display("READ CLOCK FAULT %s at %.3f ns: %s", name, $realtime, text);
    end
  endfunction

  final begin
    $display("%s.read_clk: %0d edges, %0d expected, %0d extra, %0d missing, %0d reads in %0d cycles", name,
             edges_seen - edges_counted, expected, extra, missing, reads, cycles);
    if (!started) begin
      $display("READ CLOCK %s FAIL: no reset seen", name);
    end else if (reads == 0) begin
      $display("READ CLOCK %s FAIL: no read seen", name);
    end else if (extra != 0 || missing != 0) begin
      $display("READ CLOCK %s FAIL: %0d edges without a read before them, %0d missed", name, extra, missing);
    end else begin
      $display("READ CLOCK %s PASS: every read_clk edge follows a read", name);
    end
  end

endmodule

bind hdn_row_store survivor_read_clock read_clock (
  .clk      (clk),
  .rst      (rst),
  .scan_en  (scan_en),
  .rd_en    (rd_en),
  .read_clk (read_clk)
);
