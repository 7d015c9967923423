--- a/rtl/hdn_argmax_head.sv
+++ b/rtl/hdn_argmax_head.sv
@@ -7,6 +7,7 @@
   input  logic         logit_first,
   input  logic         logit_row_end,
   input  logic [7:0]   threshold,
+  input  logic         code_select,
   output logic [1:0]   held,
   output logic         depth_valid,
   input  logic         depth_ready,
@@ -28,6 +29,7 @@
   logic        pixel_first;
   logic        pixel_row_end;
   logic [7:0]  pixel_threshold;
+  logic        pixel_code_select;
 
   logic        engine_busy;
   logic [5:0]  engine_step;
@@ -50,6 +52,7 @@
   logic [20:0] confidence_trial;
   logic [7:0]  confidence;
   logic        low_confidence;
+  logic [11:0] invalid_depth;
   logic [11:0] depth;
   logic [26:0] result;
 
@@ -108,6 +111,7 @@
     pixel_first <= logit_first;
     pixel_row_end <= logit_row_end;
     pixel_threshold <= threshold;
+    pixel_code_select <= code_select;
   end
 
   // engine sequence
@@ -201,11 +205,12 @@
   // S is at least 2^15, and exactly 2^15 only for one dominant bin, where 2^23 / S is 256.
   assign confidence = total <= 20'd32768 ? 8'd255 : confidence_quotient[7:0];
 
-  // low-confidence flag
-  // The threshold is taken with the logits, so a pixel is judged by the model that
-  // computed it even when a swap follows before its result.
+  // low-confidence flag and invalid code
+  // The threshold and the code select are taken with the logits, so a pixel is judged
+  // and coded by the model that computed it even when a swap follows before its result.
   assign low_confidence = confidence < pixel_threshold;
-  assign depth = low_confidence ? 12'd0 : depth_quotient;
+  assign invalid_depth = {12{pixel_code_select}};
+  assign depth = low_confidence ? invalid_depth : depth_quotient;
   assign result = {low_confidence, pixel_row_end, pixel_first, confidence, 4'd0, depth};
 
   // output buffer
--- a/rtl/songlark_hdn.sv
+++ b/rtl/songlark_hdn.sv
@@ -372,6 +372,7 @@
     .logit_first   (logit_first),
     .logit_row_end (logit_row_end),
     .threshold     (param_words[575:568]),
+    .code_select   (param_words[567]),
     .held          (held),
     .depth_valid   (depth_valid),
     .depth_ready   (depth_ready),
