diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,10 +38,10 @@
       "+test=stalls +seed=1",
       "+test=stalls +seed=2 +ring_phase_ns=6.9 +threshold=116 +code=1",
       "+test=model",
-      "+test=model +seed=4 +ring_phase_ns=8.45",
+      "+test=model +seed=4 +ring_phase_ns=8.45 +then=core_handshake,ring_count,ring_handshake",
       "+test=core_reset",
-      "+test=core_reset +seed=3 +ring_phase_ns=1.15",
-      "+test=ring_reset",
+      "+test=core_reset +seed=3 +ring_phase_ns=1.15 +then=core_handshake",
+      "+test=ring_reset +then=ring_count,ring_handshake",
       "+test=sof",
       "+test=row_pause",
       "+test=stream",
diff -ruN a/tb/songlark_hdn_tb.sv b/tb/songlark_hdn_tb.sv
--- a/tb/songlark_hdn_tb.sv
+++ b/tb/songlark_hdn_tb.sv
@@ -1784,6 +1784,275 @@
     wait_drain(30000);
   endtask
 
+  // core reset handshake
+  // Edge 0 is the rising edge before the fall of core_rst_n. Both streams are checked at every edge from the
+  // third on, up to three edges after the release, when the synchronized reset has ended.
+  task automatic core_reset_fall(input real phase);
+    @(posedge core_clk);
+    #(phase * period_ns);
+    core_rst_n = 1'b0;
+    allow_hist_ready = 1'b0;
+    source_abort = 1'b1;
+    if (segment_tail > segment_head) begin
+      segment_tail = segment_head + 1;
+      segment_prefix[segment_head] = 1'b1;
+    end
+  endtask
+
+  task automatic core_reset_window(input bit offer, input int length, input string what);
+    repeat (2) @(posedge core_clk);
+    if (offer) begin
+      @(negedge core_clk);
+      hist_valid = 1'b1;
+      hist_sof = 1'b1;
+      hist_data = hist_beats[frame_table[FRAME_WORDS * SMALL_A + 2]];
+    end
+    for (int count = 3; count <= length + 3; count++) begin
+      @(posedge core_clk);
+      if (hist_ready !== 1'b0)
+        fail($sformatf("%s: hist_ready %b at core edge %0d after core_rst_n fell", what, hist_ready, count));
+      if (depth_valid !== 1'b0)
+        fail($sformatf("%s: depth_valid %b at core edge %0d after core_rst_n fell", what, depth_valid, count));
+      if (count == length) begin
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic hist_reset_trial(input real phase);
+    int beats;
+    string what;
+    what = $sformatf("beat 0 offered from core edge 2, fall at %0.2f of a period", phase);
+    section(what);
+    load_image(IMAGE_A, 4, 4);
+    commit_and_wait("load ahead of a core reset");
+    if (hist_ready !== 1'b1)
+      fail("hist_ready low ahead of the core reset");
+    beats = beats_taken;
+    core_reset_fall(phase);
+    core_reset_window(1'b1, 8, what);
+    core_cycles(20);
+    if (beats_taken != beats)
+      fail($sformatf("%s: %0d beats accepted", what, beats_taken - beats));
+    hist_valid = 1'b0;
+    hist_sof = 1'b0;
+    source_abort = 1'b0;
+  endtask
+
+  task automatic depth_reset_trial(input real phase);
+    int words;
+    int waited;
+    string what;
+    what = $sformatf("three depth words waiting, depth_ready raised with a fall at %0.2f of a period", phase);
+    section(what);
+    load_image(IMAGE_A, 4, 4);
+    commit_and_wait("load ahead of a core reset");
+    ready_hold_low = 1'b1;
+    fork
+      send_frame(SMALL_A, IMAGE_A);
+      begin
+        waited = 0;
+        while (depth_valid !== 1'b1 && waited < 20000) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        // a few steps fill the output buffer and stop the computation
+        core_cycles(3000);
+        if (depth_valid !== 1'b1)
+          fail("no depth word waiting ahead of the core reset");
+        words = words_taken;
+        core_reset_fall(phase);
+        ready_hold_low = 1'b0;
+        depth_ready = 1'b1;
+        core_reset_window(1'b0, 8, what);
+        $display("%0d depth words taken after the fall", words_taken - words);
+
+        // the reset has lost the rest of the frame
+        segment_head = segment_tail;
+        segment_index = 0;
+      end
+    join
+    source_abort = 1'b0;
+  endtask
+
+  task automatic test_core_handshake();
+    real phases [0:5];
+    phases = '{0.05, 0.3, 0.55, 0.8, 0.95, real'($urandom_range(960, 40)) / 1000.0};
+    foreach (phases[trial]) begin
+      hist_reset_trial(phases[trial]);
+      depth_reset_trial(phases[trial]);
+    end
+
+    section("a frame after the resets");
+    load_image(IMAGE_A, 4, 4);
+    commit_and_wait("load after the core resets");
+    send_frame(SMALL_B, IMAGE_A);
+    wait_drain(20000);
+  endtask
+
+  // ring node byte count
+  task automatic ring_burst(input logic [7:0] address, input logic [8:0][7:0] tail, input int count);
+    for (int k = 0; k < count; k++) begin
+      @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      if (k == 0)
+        ring_in_data = NODE;
+      else if (k == 1)
+        ring_in_data = REG_READ;
+      else if (k == 2)
+        ring_in_data = address;
+      else if (k < 7)
+        ring_in_data = 8'($urandom);
+      else
+        ring_in_data = tail[k - 7];
+      ring_replace = k >= 3 && k < 7;
+    end
+
+    // An 8-byte burst has its last replaced byte counted at the edge after the idle cycle, which must pass
+    // before the next REG_READ clears the count.
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_replace = 1'b0;
+    ring_in_data = 8'($urandom);
+    @(posedge ring_clk);
+    #1;
+  endtask
+
+  // The bytes after the seventh start with the header of a REG_READ, a COMMIT, a REG_WRITE to ID, or are
+  // random. Each burst follows a packet for another node after one idle cycle, and the checks follow it
+  // after one idle cycle too.
+  task automatic test_ring_count();
+    logic [8:0][7:0] tail;
+    logic [7:0] headers [0:2][0:2];
+    logic [7:0] addresses [0:4];
+    logic [31:0] value;
+    string what;
+    headers = '{'{NODE, REG_READ, STATUS_REG}, '{NODE, COMMIT, 8'h00}, '{NODE, REG_WRITE, ID_REG}};
+    addresses = '{ID_REG, STATUS_REG, ERROR_REG, RESULT_REG, 8'h40};
+    for (int count = 8; count <= 16; count++) begin
+      section($sformatf("REG_READ with %0d bytes", count));
+      for (int kind = 0; kind < 4; kind++) begin
+        for (int k = 0; k < 9; k++)
+          tail[k] = kind < 3 && k < 3 ? headers[kind][k] : 8'($urandom);
+        what = $sformatf("%0d-byte REG_READ with tail %0d", count, kind);
+        ring_packet(OTHER_NODE, REG_WRITE, ERROR_REG, $urandom);
+        ring_burst(addresses[(count + kind) % 5], tail, count);
+        expect_error(0, 0, what);
+        expect_status(LOADED | SWAP_PENDING | CORE_RESET | RING_BUSY, 0, what);
+        ring_read(ID_REG, value);
+        if (value !== ID_VALUE)
+          fail($sformatf("%s: ID %08h after it, expected %08h", what, value, ID_VALUE));
+        ring_read(RESULT_REG, value);
+        if (value !== 32'h0)
+          fail($sformatf("%s: RESULT %08h after it", what, value));
+      end
+    end
+  endtask
+
+  // ring reset handshake
+  // The stream keeps ring_in_valid high from before the fall of ring_rst_n until after forwarding resumes.
+  task automatic test_ring_handshake();
+    real phases [0:5];
+    logic [31:0] value;
+    bit streaming;
+    string what;
+    phases = '{0.05, 0.3, 0.55, 0.8, 0.95, real'($urandom_range(960, 40)) / 1000.0};
+    foreach (phases[trial]) begin
+      what = $sformatf("ring_rst_n falling at %0.2f of a period in a stream of bytes", phases[trial]);
+      section(what);
+      streaming = 1'b1;
+      fork
+        begin
+          @(negedge ring_clk);
+          ring_in_valid = 1'b1;
+          ring_in_data = OTHER_NODE;
+          ring_replace = 1'b0;
+          while (streaming) begin
+            @(negedge ring_clk);
+            ring_in_data = 8'($urandom);
+          end
+          ring_in_valid = 1'b0;
+        end
+        begin
+          repeat (10) @(posedge ring_clk);
+          #(phases[trial] * RING_PERIOD_NS);
+          ring_rst_n = 1'b0;
+          ring_check = 1'b0;
+          repeat (2) @(posedge ring_clk);
+          for (int count = 3; count <= 8; count++) begin
+            @(posedge ring_clk);
+            if (ring_out_valid !== 1'b0)
+              fail($sformatf("%s: ring_out_valid %b at ring edge %0d after the fall", what, ring_out_valid,
+                             count));
+            if (count == 6) begin
+              #(phases[trial] * RING_PERIOD_NS);
+              ring_rst_n = 1'b1;
+            end
+          end
+
+          // forwarding resumes within three ring cycles of the release
+          repeat (3) @(posedge ring_clk);
+          @(negedge ring_clk);
+          ring_check = 1'b1;
+          repeat (10) @(negedge ring_clk);
+          streaming = 1'b0;
+        end
+      join
+      ring_idle(2);
+      ring_read(ID_REG, value);
+      if (value !== ID_VALUE)
+        fail($sformatf("%s: ID %08h after it, expected %08h", what, value, ID_VALUE));
+      expect_error(0, 0, what);
+      expect_status(LOADED | SWAP_PENDING | CORE_RESET | RING_BUSY, 0, what);
+    end
+  endtask
+
+  // both resets again, for the next test of a run
+  task automatic restart_run();
+    @(negedge core_clk);
+    hist_valid = 1'b0;
+    hist_sof = 1'b0;
+    source_abort = 1'b0;
+    gap_percent = 0;
+    gap_long_percent = 0;
+    beat_gap_percent = 0;
+    row_pause = 0;
+    measuring = 1'b0;
+    probe_ready = 1'b0;
+    ready_percent = 100;
+    ready_long_stall_permille = 0;
+    ready_hold_low = 1'b0;
+    ready_stall_left = 0;
+    frame_threshold = 0;
+    frame_code = 1'b0;
+    allow_hist_ready = 1'b0;
+    ring_check = 1'b0;
+    ring_in_valid = 1'b0;
+    ring_replace = 1'b0;
+    segment_head = segment_tail;
+    segment_index = 0;
+    start_run();
+  endtask
+
+  task automatic run_test(input string test);
+    case (test)
+      "workload": test_workload();
+      "stalls": test_stalls();
+      "model": test_model();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "sof": test_sof();
+      "row_pause": test_row_pause();
+      "stream": test_stream();
+      "slow_core": test_slow_core();
+      "core_handshake": test_core_handshake();
+      "ring_count": test_ring_count();
+      "ring_handshake": test_ring_handshake();
+      default: fail($sformatf("unknown test %s", test));
+    endcase
+  endtask
+
   // watchdog
   initial begin
     longint limit_us;
@@ -1798,6 +2067,8 @@
 
   initial begin
     string test;
+    string more;
+    int first;
     int seed;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -1807,18 +2078,21 @@
       max_failures = 1;
     $display("test %s, core period %0.3f ns", test, period_ns);
     start_run();
-    case (test)
-      "workload": test_workload();
-      "stalls": test_stalls();
-      "model": test_model();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "sof": test_sof();
-      "row_pause": test_row_pause();
-      "stream": test_stream();
-      "slow_core": test_slow_core();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    run_test(test);
+
+    // +then=NAME,NAME runs more tests, each after both resets
+    if ($value$plusargs("then=%s", more)) begin
+      first = 0;
+      for (int k = 0; k <= more.len(); k++) begin
+        if (k == more.len() || more[k] == ",") begin
+          test = more.substr(first, k - 1);
+          first = k + 1;
+          $display("cycle %0d: test %s", cycle, test);
+          restart_run();
+          run_test(test);
+        end
+      end
+    end
     $display("%0d depth words, %0d ring packets, %0d core cycles", words_taken, packets_sent, cycle);
     finish_run();
   end
