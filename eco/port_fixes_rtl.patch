diff -ruN a/rtl/hdn_argmax_head.sv c/rtl/hdn_argmax_head.sv
--- a/rtl/hdn_argmax_head.sv	2026-12-25 05:43:39.458630331 +0000
+++ c/rtl/hdn_argmax_head.sv	2026-12-25 06:14:01.859183137 +0000
@@ -243,7 +243,8 @@
     end
   end
 
-  assign depth_valid = count != 2'd0;
+  // count is cleared a cycle after rst rises
+  assign depth_valid = !rst && count != 2'd0;
   assign depth_data = {5'd0, entry[0]};
   assign held = count + {1'b0, engine_busy};
 
diff -ruN a/rtl/hdn_ring_node.sv c/rtl/hdn_ring_node.sv
--- a/rtl/hdn_ring_node.sv	2026-12-25 05:43:39.448668619 +0000
+++ c/rtl/hdn_ring_node.sv	2026-12-25 06:14:01.860362521 +0000
@@ -153,6 +153,7 @@
 
   // forwarding
   logic        delay_valid;
+  logic        out_valid;
   logic [7:0]  delay_data;
   logic        delay_replace;
   logic        delay_first_data;
@@ -163,15 +164,18 @@
       delay_valid      <= 1'b0;
       delay_replace    <= 1'b0;
       delay_first_data <= 1'b0;
-      ring_out_valid   <= 1'b0;
+      out_valid        <= 1'b0;
     end else begin
       delay_valid      <= ring_in_valid;
-      delay_replace    <= packet_byte && byte_index >= 3'd3 && addressed && command == REG_READ;
+      delay_replace    <= packet_byte && byte_index >= 3'd3 && byte_index <= 3'd6 && addressed && command == REG_READ;
       delay_first_data <= packet_byte && byte_index == 3'd3;
-      ring_out_valid   <= delay_valid;
+      out_valid        <= delay_valid;
     end
   end
 
+  // out_valid is cleared a cycle after rst rises
+  assign ring_out_valid = !rst && out_valid;
+
   // the register is sampled when the first data byte reaches the middle stage rather than
   // when the address arrives, so that a FETCH answer landing during the address byte of
   // the next packet is still returned by that packet
diff -ruN a/rtl/hdn_stream_in.sv c/rtl/hdn_stream_in.sv
--- a/rtl/hdn_stream_in.sv	2026-12-25 05:43:39.448926354 +0000
+++ c/rtl/hdn_stream_in.sv	2026-12-25 06:14:01.859057222 +0000
@@ -59,9 +59,10 @@
   end
 
   // inside an open frame a pending swap must not stop the input, because
-  // the swap waits for that frame to end. The reset reaches hist_ready through
-  // the state registers one cycle later, which keeps the reset tree off the port.
-  assign hist_ready = !pixel_full && !pixel_stored
+  // the swap waits for that frame to end. The state registers take their
+  // reset values a cycle after rst rises, so rst holds the port low in that
+  // cycle.
+  assign hist_ready = !rst && !pixel_full && !pixel_stored
                       && (frame_open || (!open_pending && computation_idle && loaded && !swap_pending));
 
   assign accept = hist_valid && hist_ready;
