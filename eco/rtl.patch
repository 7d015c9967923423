--- a/rtl/hdn_argmax_head.sv
+++ b/rtl/hdn_argmax_head.sv
@@ -6,6 +6,7 @@
   input  logic [127:0] logit_data,
   input  logic         logit_first,
   input  logic         logit_row_end,
+  input  logic [7:0]   threshold,
   output logic [1:0]   held,
   output logic         depth_valid,
   input  logic         depth_ready,
@@ -26,6 +27,7 @@
   logic [7:0]  logits [16];
   logic        pixel_first;
   logic        pixel_row_end;
+  logic [7:0]  pixel_threshold;
 
   logic        engine_busy;
   logic [5:0]  engine_step;
@@ -47,12 +49,14 @@
   logic [20:0] depth_trial;
   logic [20:0] confidence_trial;
   logic [7:0]  confidence;
-  logic [25:0] result;
+  logic        low_confidence;
+  logic [11:0] depth;
+  logic [26:0] result;
 
   logic [1:0]  count;
-  logic [25:0] entry [3];
-  logic [25:0] entry_kept [3];
-  logic [25:0] entry_moved [3];
+  logic [26:0] entry [3];
+  logic [26:0] entry_kept [3];
+  logic [26:0] entry_moved [3];
 
   function automatic logic signed [7:0] larger(logic signed [7:0] a, logic signed [7:0] b);
     return a > b ? a : b;
@@ -103,6 +107,7 @@
     end
     pixel_first <= logit_first;
     pixel_row_end <= logit_row_end;
+    pixel_threshold <= threshold;
   end
 
   // engine sequence
@@ -195,7 +200,13 @@
 
   // S is at least 2^15, and exactly 2^15 only for one dominant bin, where 2^23 / S is 256.
   assign confidence = total <= 20'd32768 ? 8'd255 : confidence_quotient[7:0];
-  assign result = {pixel_row_end, pixel_first, confidence, 4'd0, depth_quotient};
+
+  // low-confidence flag
+  // The threshold is taken with the logits, so a pixel is judged by the model that
+  // computed it even when a swap follows before its result.
+  assign low_confidence = confidence < pixel_threshold;
+  assign depth = low_confidence ? 12'd0 : depth_quotient;
+  assign result = {low_confidence, pixel_row_end, pixel_first, confidence, 4'd0, depth};
 
   // output buffer
   // Entry 0 drives the port, and the entries behind it move up when it is taken.
@@ -228,7 +239,7 @@
   end
 
   assign depth_valid = count != 2'd0;
-  assign depth_data = {6'd0, entry[0]};
+  assign depth_data = {5'd0, entry[0]};
   assign held = count + {1'b0, engine_busy};
 
 endmodule
--- a/rtl/songlark_hdn.sv
+++ b/rtl/songlark_hdn.sv
@@ -371,6 +371,7 @@
     .logit_data    (logit_data),
     .logit_first   (logit_first),
     .logit_row_end (logit_row_end),
+    .threshold     (param_words[575:568]),
     .held          (held),
     .depth_valid   (depth_valid),
     .depth_ready   (depth_ready),
