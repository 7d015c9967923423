diff -ruN a/tb/songlark_hdn_tb.sv b/tb/songlark_hdn_tb.sv
--- a/tb/songlark_hdn_tb.sv
+++ b/tb/songlark_hdn_tb.sv
@@ -1318,6 +1318,25 @@
     end
   endtask
 
+  task automatic hold_sof(input int frame, input int count);
+    int taken;
+    taken = 0;
+    @(negedge core_clk);
+    hist_valid = 1'b1;
+    hist_sof = 1'b1;
+    hist_data = hist_beats[int'(frame_table[FRAME_WORDS * frame + 2])];
+    source_beat = 0;
+    while (taken < count) begin
+      @(negedge core_clk);
+      if (hist_taken)
+        taken++;
+      if (taken == count) begin
+        hist_valid = 1'b0;
+        hist_sof = 1'b0;
+      end
+    end
+  endtask
+
   task automatic paced_load(input int image, input int width, input int height);
     for (int address = 0; address < IMAGE_WORDS; address++) begin
       shadow_write(address, image_word(image, address));
@@ -1373,6 +1392,18 @@
     wait_drain(30000);
     expect_fetch(COUNTER_WORD, {16'hFFFF, 16'd2099}, "after 2099 abandoned frames");
 
+    section("hist_sof held high up to saturation");
+    // the first beat opens a frame, and the count goes on from the 2099 frames above
+    hold_sof(FINE, 65534 - 2099 + 1);
+    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'hFFFE}, "after 65534 abandoned frames");
+    hold_sof(FINE, 1);
+    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'hFFFF}, "after 65535 abandoned frames");
+    hold_sof(FINE, 300);
+    expect_fetch(COUNTER_WORD, {16'hFFFF, 16'hFFFF}, "after 65835 abandoned frames");
+    expect_frame(FINE, IMAGE_FINE, 1'b0);
+    send_beats(FINE, 1, 2 * frame_pixels(FINE) - 1, 1'b0);
+    wait_drain(30000);
+
     section("STATUS lag at a core reset");
     @(negedge core_clk);
     core_rst_n = 1'b0;
