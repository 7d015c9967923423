diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/hdn_sync.sv",
     "rtl/hdn_reset_sync.sv",
     "rtl/hdn_clock_gate.sv",
+    "rtl/hdn_macro_gate.sv",
     "rtl/hdn_sram_256x256.sv",
     "rtl/hdn_sram_256x128.sv",
     "rtl/hdn_sram_256x32.sv",
diff -ruN a/rtl/hdn_macro_gate.sv b/rtl/hdn_macro_gate.sv
--- a/rtl/hdn_macro_gate.sv
+++ b/rtl/hdn_macro_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate of one SRAM macro. A macro clock pin takes about 25 fF, which
+// the register gates' ICGx1 drives with some 400 ps of slew at SS, so this
+// gate is a cell of its own, sized for the pin, and stands beside it.
+module hdn_macro_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_R icg (
+    .GCLK (gated_clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .CLK  (clk)
+  );
+
+endmodule
diff -ruN a/rtl/hdn_sram_256x128.sv b/rtl/hdn_sram_256x128.sv
--- a/rtl/hdn_sram_256x128.sv
+++ b/rtl/hdn_sram_256x128.sv
@@ -8,13 +8,23 @@
   output logic [127:0] rdata
 );
 
-  // the macro stays idle during scan shift, when its inputs are arbitrary
+  logic macro_clk;
+
+  // the macro's clock runs only in a cycle that reads or writes it, and in
+  // scan shift, when the macro stays idle because its inputs are arbitrary
+  hdn_macro_gate gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we & ~scan_en),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce & ~scan_en)
   );
 
diff -ruN a/rtl/hdn_sram_256x256.sv b/rtl/hdn_sram_256x256.sv
--- a/rtl/hdn_sram_256x256.sv
+++ b/rtl/hdn_sram_256x256.sv
@@ -8,13 +8,23 @@
   output logic [255:0]  rdata
 );
 
-  // the macro stays idle during scan shift, when its inputs are arbitrary
+  logic macro_clk;
+
+  // the macro's clock runs only in a cycle that reads or writes it, and in
+  // scan shift, when the macro stays idle because its inputs are arbitrary
+  hdn_macro_gate gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x256 ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we & ~scan_en),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce & ~scan_en)
   );
 
diff -ruN a/rtl/hdn_sram_256x32.sv b/rtl/hdn_sram_256x32.sv
--- a/rtl/hdn_sram_256x32.sv
+++ b/rtl/hdn_sram_256x32.sv
@@ -8,13 +8,23 @@
   output logic [31:0]  rdata
 );
 
-  // the macro stays idle during scan shift, when its inputs are arbitrary
+  logic macro_clk;
+
+  // the macro's clock runs only in a cycle that reads or writes it, and in
+  // scan shift, when the macro stays idle because its inputs are arbitrary
+  hdn_macro_gate gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we & ~scan_en),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce & ~scan_en)
   );
 
