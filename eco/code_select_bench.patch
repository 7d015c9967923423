--- a/design.json	2026-12-23 23:15:12.741874912 +0000
+++ b/design.json	2026-12-23 23:15:12.747383685 +0000
@@ -35,7 +35,7 @@
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2 +ring_phase_ns=6.9 +threshold=116",
+      "+test=stalls +seed=2 +ring_phase_ns=6.9 +threshold=116 +code=1",
       "+test=model",
       "+test=model +seed=4 +ring_phase_ns=8.45",
       "+test=core_reset",
--- a/tb/songlark_hdn_tb.sv	2026-12-23 23:15:12.741425040 +0000
+++ b/tb/songlark_hdn_tb.sv	2026-12-23 23:15:12.747325285 +0000
@@ -31,6 +31,9 @@
   localparam int HEIGHT_WORD = 181;
   localparam int COUNTER_WORD = 182;
   localparam int THRESHOLD_WORD = 179;
+  localparam int CODE_SELECT_BIT = 23;
+  localparam logic [15:0] INVALID_DEPTH = 16'd4095;
+  localparam logic [15:0] LARGEST_DEPTH = 16'd3840;
   localparam int IMAGE_WORDS = 180;
 
   // frames and images in tests/cases
@@ -54,7 +57,9 @@
   localparam int IMAGE_EDGE = 4;
   localparam int IMAGE_FINE = 5;
   localparam int IMAGE_PLAIN = 6;
-  localparam int IMAGES = 7;
+  localparam int IMAGE_IGNORED = 7;
+  localparam int IMAGE_EDGE_CODE = 8;
+  localparam int IMAGES = 9;
   localparam int FRAME_WORDS = 3 + IMAGES;
 
   localparam int PIXEL_CYCLE_LIMIT = 340;
@@ -111,11 +116,11 @@
 
   // The cases are regenerated in the patched copy, and the bench runs from the project's root.
   initial begin
-    $readmemh("build/eco/src/tests/cases/images.hex", image_words);
-    $readmemh("build/eco/src/tests/cases/hist.hex", hist_beats);
-    $readmemh("build/eco/src/tests/cases/expect.hex", expect_words);
-    $readmemh("build/eco/src/tests/cases/frames.hex", frame_table);
-    $readmemh("build/eco/src/tests/cases/words.hex", special_words);
+    $readmemh("build/code/src/tests/cases/images.hex", image_words);
+    $readmemh("build/code/src/tests/cases/hist.hex", hist_beats);
+    $readmemh("build/code/src/tests/cases/expect.hex", expect_words);
+    $readmemh("build/code/src/tests/cases/frames.hex", frame_table);
+    $readmemh("build/code/src/tests/cases/words.hex", special_words);
   end
 
   function automatic int frame_width(int frame);
@@ -150,9 +155,18 @@
     return word;
   endfunction
 
-  function automatic logic [31:0] flagged(logic [31:0] word, int threshold);
+  // word 179 of an image with T and C replaced, and bits 22:21 set where C is clear
+  function automatic logic [31:0] code_word(int image, int threshold, bit code);
+    logic [31:0] word;
+    word = threshold_word(image, threshold);
+    word[CODE_SELECT_BIT] = code;
+    word[22:21] = {2{~code}};
+    return word;
+  endfunction
+
+  function automatic logic [31:0] flagged(logic [31:0] word, int threshold, bit code);
     if (int'(word[23:16]) < threshold)
-      return {5'b0, 1'b1, word[25:16], 16'h0};
+      return {5'b0, 1'b1, word[25:16], code ? INVALID_DEPTH : 16'h0};
     return word;
   endfunction
 
@@ -200,6 +214,7 @@
   int segment_frame [0:255];
   int segment_image [0:255];
   int segment_threshold [0:255];
+  bit segment_code [0:255];
   bit segment_prefix [0:255];
   bit segment_measured [0:255];
   int segment_head = 0;
@@ -208,6 +223,7 @@
   int words_taken = 0;
   int beats_taken = 0;
   int frame_threshold = 0;
+  bit frame_code = 1'b0;
   longint output_cycle [0:2047];
   longint accept_cycle [0:2047];
 
@@ -220,6 +236,7 @@
     segment_frame[segment_tail] = frame;
     segment_image[segment_tail] = image;
     segment_threshold[segment_tail] = frame_threshold;
+    segment_code[segment_tail] = frame_code;
     segment_prefix[segment_tail] = 1'b0;
     segment_measured[segment_tail] = measured;
     segment_tail++;
@@ -235,7 +252,8 @@
     int base;
     int pixels;
     logic [31:0] want;
-    if (word[31:27] !== 5'b0 || (word[26] === 1'b1 && word[15:0] !== 16'h0))
+    if (word[31:27] !== 5'b0 || (word[26] === 1'b1 && word[15:0] !== 16'h0 && word[15:0] !== INVALID_DEPTH) ||
+        (word[26] === 1'b0 && word[15:0] > LARGEST_DEPTH))
       fail($sformatf("depth word %08h breaks the word format", word));
     forever begin
       if (segment_head == segment_tail) begin
@@ -244,7 +262,8 @@
       end
       base = expect_base(segment_frame[segment_head], segment_image[segment_head]);
       pixels = frame_pixels(segment_frame[segment_head]);
-      want = flagged(expect_words[base + segment_index], segment_threshold[segment_head]);
+      want = flagged(expect_words[base + segment_index], segment_threshold[segment_head],
+                     segment_code[segment_head]);
       if (segment_prefix[segment_head]) begin
         if (segment_index < pixels && word === want) begin
           segment_index++;
@@ -256,9 +275,10 @@
         segment_index = 0;
       end else begin
         if (word !== want)
-          fail($sformatf("frame %0d image %0d threshold %0d pixel %0d: depth word %08h, expected %08h",
+          fail($sformatf("frame %0d image %0d threshold %0d code %0d pixel %0d: depth word %08h, expected %08h",
                          segment_frame[segment_head], segment_image[segment_head],
-                         segment_threshold[segment_head], segment_index, word, want));
+                         segment_threshold[segment_head], segment_code[segment_head], segment_index, word,
+                         want));
         if (segment_measured[segment_head])
           output_cycle[segment_index] = cycle;
         segment_index++;
@@ -673,10 +693,15 @@
   endtask
 
   // a partial update of word 179, taken at once between frames
-  task automatic commit_threshold(input int image, input int threshold, input string what);
-    shadow_write(THRESHOLD_WORD, threshold_word(image, threshold));
+  task automatic commit_word(input logic [31:0] word, input string what);
+    shadow_write(THRESHOLD_WORD, word);
     commit_and_wait(what);
-    frame_threshold = threshold;
+    frame_threshold = int'(word[31:24]);
+    frame_code = word[CODE_SELECT_BIT];
+  endtask
+
+  task automatic commit_threshold(input int image, input int threshold, input string what);
+    commit_word(threshold_word(image, threshold), what);
   endtask
 
   task automatic ring_reset(input int length);
@@ -780,10 +805,13 @@
     int frames [0:5];
     int words_before;
     int threshold;
+    int code;
     setup_model(IMAGE_A, 4, 4);
     if ($value$plusargs("threshold=%d", threshold)) begin
-      section($sformatf("threshold %0d for every frame", threshold));
-      commit_threshold(IMAGE_A, threshold, "commit of the threshold");
+      if (!$value$plusargs("code=%d", code))
+        code = 0;
+      section($sformatf("threshold %0d and code select %0d for every frame", threshold, code));
+      commit_word(code_word(IMAGE_A, threshold, code != 0), "commit of the threshold");
     end
 
     section("random gaps and backpressure");
@@ -1000,6 +1028,20 @@
     send_frame(SMALL_A, IMAGE_PLAIN);
     wait_drain(40000);
 
+    section("a release 1.1 image with bits 22:21 of word 179 set and bit 23 clear");
+    shadow_write(THRESHOLD_WORD, image_word(IMAGE_IGNORED, THRESHOLD_WORD));
+    commit_and_wait("commit of the image with bits 22:21 set");
+    expect_fetch(THRESHOLD_WORD, image_word(IMAGE_IGNORED, THRESHOLD_WORD), "word 179 with bits 22:21 set");
+    send_frame(SMALL_B, IMAGE_IGNORED);
+    send_frame(SMALL_A, IMAGE_IGNORED);
+    wait_drain(40000);
+
+    section("the same image with bit 23 set");
+    shadow_write(THRESHOLD_WORD, image_word(IMAGE_B, THRESHOLD_WORD));
+    commit_and_wait("commit of the image with bit 23 set");
+    send_frame(SMALL_A, IMAGE_B);
+    wait_drain(20000);
+
     section("extremes of depth and confidence");
     load_image(IMAGE_EDGE, frame_width(EDGES), frame_height(EDGES));
     commit_and_wait("commit of the edge image");
@@ -1009,6 +1051,12 @@
     send_frame(EDGES, IMAGE_EDGE);
     wait_drain(20000);
     commit_threshold(IMAGE_EDGE, 0, "threshold 0 on the edge image");
+
+    section("the invalid code beside the largest depth, at threshold 255");
+    shadow_write(THRESHOLD_WORD, image_word(IMAGE_EDGE_CODE, THRESHOLD_WORD));
+    commit_and_wait("commit of the coded edge image");
+    send_frame(EDGES, IMAGE_EDGE_CODE);
+    wait_drain(20000);
   endtask
 
   // Image A at 4 x 4 is active with T = 0, and is left so.
@@ -1020,9 +1068,10 @@
     int shared;
     int count;
     int high;
-    int limits [0:7];
+    int limits [0:8];
     int ends [0:1];
-    logic [31:0] values [0:3];
+    logic [31:0] word;
+    logic [31:0] values [0:7];
     pixels = frame_pixels(SMALL_A);
     ends = '{SMALL_A, SMALL_B};
 
@@ -1045,16 +1094,19 @@
         common = confidence(SMALL_A, IMAGE_A, p);
       end
     end
-    limits = '{lowest, lowest + 1, common, common + 1, highest, highest + 1, 255, 1};
+    limits = '{0, lowest, lowest + 1, common, common + 1, highest, highest + 1, 255, 1};
     foreach (limits[k]) begin
       count = 0;
       for (int p = 0; p < pixels; p++)
         if (confidence(SMALL_A, IMAGE_A, p) < limits[k])
           count++;
       $display("threshold %0d flags %0d of %0d pixels", limits[k], count, pixels);
-      commit_threshold(IMAGE_A, limits[k], $sformatf("commit of threshold %0d", limits[k]));
-      send_frame(SMALL_A, IMAGE_A);
-      wait_drain(20000);
+      for (int code = 0; code < 2; code++) begin
+        commit_word(code_word(IMAGE_A, limits[k], code[0]),
+                    $sformatf("commit of threshold %0d and code select %0d", limits[k], code));
+        send_frame(SMALL_A, IMAGE_A);
+        wait_drain(20000);
+      end
     end
 
     // this threshold flags the first and last three pixels of both frames
@@ -1072,15 +1124,31 @@
 
     section($sformatf("threshold raised to %0d at a swap, with the last words of a frame waiting", high));
     commit_threshold(IMAGE_A, 0, "threshold 0 ahead of the swap");
-    threshold_swap(SMALL_A, SMALL_B, high);
+    threshold_swap(SMALL_A, SMALL_B, threshold_word(IMAGE_A, high), 2);
     expect_fetch(THRESHOLD_WORD, threshold_word(IMAGE_A, high), "word 179 after the copy");
 
     section("threshold lowered to 0 at a swap, with the last words of a frame waiting");
-    threshold_swap(SMALL_B, SMALL_A, 0);
+    threshold_swap(SMALL_B, SMALL_A, image_word(IMAGE_A, THRESHOLD_WORD), 2);
     expect_fetch(THRESHOLD_WORD, image_word(IMAGE_A, THRESHOLD_WORD), "word 179 after the copy");
 
+    // The output buffer holds three results, so the swap and the copy of word 179 are taken while the last
+    // three words of the first frame wait with the old code.
+    section($sformatf("code select set at a swap under threshold %0d, with three words waiting", high));
+    commit_word(code_word(IMAGE_A, high, 1'b0), "code select 0 ahead of the swap");
+    word = code_word(IMAGE_A, high, 1'b1);
+    threshold_swap(SMALL_A, SMALL_B, word, 3);
+    expect_fetch(THRESHOLD_WORD, word, "word 179 after the copy");
+
+    section($sformatf("code select cleared at a swap under threshold %0d, with three words waiting", high));
+    word = code_word(IMAGE_A, high, 1'b0);
+    threshold_swap(SMALL_B, SMALL_A, word, 3);
+    expect_fetch(THRESHOLD_WORD, word, "word 179 after the copy");
+
+    commit_threshold(IMAGE_A, 0, "threshold 0 after the code swaps");
+
     section("FETCH of word 179 returns all 32 bits");
     values = '{32'hFFFF_FFFF, 32'h80E0_0000, threshold_word(IMAGE_A, 8'h5A) | 32'h00E0_0000,
+               32'h0080_0000, 32'hFF7F_FFFF, 32'h0060_0000, code_word(IMAGE_A, 8'hA5, 1'b1),
                image_word(IMAGE_A, THRESHOLD_WORD)};
     foreach (values[k]) begin
       shadow_write(THRESHOLD_WORD, values[k]);
@@ -1089,10 +1157,10 @@
     end
   endtask
 
-  // The second frame follows the first back to back, and the new threshold is committed while the first
+  // The second frame follows the first back to back, and the new word 179 is committed while the first
   // is open. The output is held low across the swap, so that the last words of the first frame wait in the
-  // output buffer while the second frame starts under the new threshold.
-  task automatic threshold_swap(input int first, input int second, input int threshold);
+  // output buffer while the second frame starts under the new threshold and code select.
+  task automatic threshold_swap(input int first, input int second, input logic [31:0] word, input int waiting);
     int start;
     int head;
     int beats;
@@ -1101,24 +1169,32 @@
     fork
       begin
         send_frame(first, IMAGE_A);
-        frame_threshold = threshold;
+        frame_threshold = int'(word[31:24]);
+        frame_code = word[CODE_SELECT_BIT];
         send_frame(second, IMAGE_A);
       end
       begin
         while (words_taken < start + 2)
           @(posedge core_clk);
-        shadow_write(THRESHOLD_WORD, threshold_word(IMAGE_A, threshold));
+        shadow_write(THRESHOLD_WORD, word);
         commit();
         expect_error(0, 0, "threshold commit in an open frame");
         expect_status(SWAP_PENDING, SWAP_PENDING, "threshold commit in an open frame");
         if (segment_head != head)
           fail("the frame closed before the threshold commit");
-        while (segment_head == head && segment_index < frame_pixels(first) - 2)
+
+        // the scoreboard counts a word at the rising edge, and depth_ready follows at the falling one
+        while (segment_head == head && segment_index < frame_pixels(first) - waiting) begin
           @(posedge core_clk);
-        beats = beats_taken;
+          #(period_ns / 4.0);
+        end
         ready_hold_low = 1'b1;
+        beats = beats_taken;
         core_cycles(3000);
-        if (segment_head != head || beats_taken == beats)
+        if (segment_head != head || frame_pixels(first) - segment_index != waiting)
+          fail($sformatf("%0d words of the frame waited, expected %0d", frame_pixels(first) - segment_index,
+                         waiting));
+        if (beats_taken == beats)
           fail("the next frame did not start while the last words of the frame waited");
         ready_hold_low = 1'b0;
       end
@@ -1257,8 +1333,8 @@
     wait_drain(20000);
 
     section("core reset between a write of word 179 and its commit");
-    shadow_write(THRESHOLD_WORD, threshold_word(IMAGE_A, 255));
-    expect_error(0, 0, "SHADOW_WRITE of threshold 255");
+    shadow_write(THRESHOLD_WORD, code_word(IMAGE_A, 255, 1'b1));
+    expect_error(0, 0, "SHADOW_WRITE of threshold 255 and code select 1");
     core_reset(6);
     source_abort = 1'b0;
     commit();
@@ -1271,6 +1347,27 @@
     send_frame(SMALL_B, IMAGE_A);
     wait_drain(20000);
 
+    // The code select registers have no reset, so the reload after the reset must clear the one that
+    // was active before it.
+    section("core reset with code select 1 active and a write of code select 0, then a reload");
+    commit_word(code_word(IMAGE_A, 255, 1'b1), "commit of code select 1");
+    send_frame(SMALL_A, IMAGE_A);
+    wait_drain(20000);
+    shadow_write(THRESHOLD_WORD, code_word(IMAGE_A, 255, 1'b0));
+    expect_error(0, 0, "SHADOW_WRITE of code select 0");
+    core_reset(6);
+    source_abort = 1'b0;
+    commit();
+    expect_error(ERROR_INCOMPLETE, 0, "commit of code select 0 written before a core reset");
+    allow_hist_ready = 1'b0;
+    load_image(IMAGE_A, 4, 4);
+    commit_word(code_word(IMAGE_A, 255, 1'b0), "reload with code select 0 after a core reset");
+    send_frame(SMALL_B, IMAGE_A);
+    wait_drain(20000);
+    commit_word(code_word(IMAGE_A, 255, 1'b1), "code select 1 after the reload");
+    send_frame(SMALL_A, IMAGE_A);
+    wait_drain(20000);
+
     section("core reset with threshold 255 active, then a release 1.0 image");
     commit_threshold(IMAGE_A, 255, "commit of threshold 255");
     send_frame(SMALL_A, IMAGE_A);
@@ -1278,6 +1375,7 @@
     core_reset(6);
     source_abort = 1'b0;
     frame_threshold = 0;
+    frame_code = 1'b0;
     load_image(IMAGE_PLAIN, 4, 4);
     commit_and_wait("reload of the plain image after a core reset");
     send_frame(SMALL_A, IMAGE_PLAIN);
--- a/tests/gen_cases.py	2026-12-23 23:15:12.741541188 +0000
+++ b/tests/gen_cases.py	2026-12-23 23:15:12.747465688 +0000
@@ -215,12 +215,22 @@
         image_b[162 + 2 * n] |= ((0x5A + n) & 0xFF) << 24
         image_b[163 + 2 * n] |= (0x3A5 + n) << 21
 
-    # Bits 31:24 of word 179 give the second image a threshold of 117, which flags its pixels.
-    # The plain copy clears those bits alone, so that its words equal release 1.0's.
+    # Bits 31:24 of word 179 give the second image a threshold of 117, which flags its pixels, and bit 23
+    # selects the invalid code for them. The plain copy clears bits 31:24 alone, so that its words equal
+    # release 1.0's.
     image_plain = list(image_b)
     image_plain[hdn_model.THRESHOLD_WORD] &= 0x00FFFFFF
     assert hdn_model.Model.unpack(image_b).threshold == image_b[hdn_model.THRESHOLD_WORD] >> 24 == 117
-    assert hdn_model.Model.unpack(image_plain).pack() == model_b.pack()
+    assert hdn_model.Model.unpack(image_b).code_select == 1
+    plain_model = hdn_model.Model.unpack(image_plain)
+    plain_model.code_select = 0
+    assert plain_model.pack() == model_b.pack()
+
+    # The ignored copy clears bit 23 and sets bits 22:21, so that its words equal release 1.1's.
+    image_ignored = list(image_b)
+    image_ignored[hdn_model.THRESHOLD_WORD] &= ~(1 << hdn_model.CODE_SELECT_BIT)
+    image_ignored[hdn_model.THRESHOLD_WORD] |= 3 << 21
+    assert hdn_model.Model.unpack(image_ignored).code_select == 0
 
     # the partial update sharpens the layer 3 logits by one bit of shift
     patch_value = image_a[PATCH_WORD] - (1 << 16)
@@ -230,7 +240,18 @@
     image_copy[COPY_WORD] = COPY_VALUE
     image_edge = edge_model(model_a).pack()
     image_fine = fine_model().pack()
-    images = [image_a, image_b, image_patch, image_copy, image_edge, image_fine, image_plain]
+
+    # the edge image with every pixel below full confidence flagged and coded
+    edge_code = edge_model(model_a)
+    edge_code.threshold = 255
+    edge_code.code_select = 1
+    image_edge_code = edge_code.pack()
+    images = [image_a, image_b, image_patch, image_copy, image_edge, image_fine, image_plain, image_ignored,
+              image_edge_code]
+
+    # the bench changes only word 179 between these images
+    assert image_ignored[:179] == image_plain[:179] == image_b[:179]
+    assert image_edge_code[:179] == image_edge[:179]
 
     # frames
     frames = {}
@@ -268,13 +289,19 @@
         count = row[0] * row[1]
         assert expected[a:a + count] != expected[b:b + count]
 
-    # the flag of the second image follows from its plain words
+    # The flag and code of the second image and its ignored copy follow from the plain words, by the rule
+    # that the bench applies to the thresholds and codes that it commits.
     threshold = image_b[hdn_model.THRESHOLD_WORD] >> 24
     for row in table:
         count = row[0] * row[1]
         plain = expected[row[3 + 6]:row[3 + 6] + count]
-        flagged = [(w & 0x03FF0000) | (1 << 26) if (w >> 16) & 0xFF < threshold else w for w in plain]
-        assert expected[row[3 + 1]:row[3 + 1] + count] == flagged
+        for image, code in ((1, hdn_model.INVALID_DEPTH), (7, 0)):
+            flagged = [(w & 0x03FF0000) | (1 << 26) | code if (w >> 16) & 0xFF < threshold else w for w in plain]
+            assert expected[row[3 + image]:row[3 + image] + count] == flagged
+        edge = expected[row[3 + 4]:row[3 + 4] + count]
+        coded = [(w & 0x03FF0000) | (1 << 26) | hdn_model.INVALID_DEPTH if (w >> 16) & 0xFF < 255 else w
+                 for w in edge]
+        assert expected[row[3 + 8]:row[3 + 8] + count] == coded
 
     write_hex("images.hex", [w for image in images for w in image], 8)
     write_hex("hist.hex", beats, 16)
@@ -301,6 +328,9 @@
     edges = np.array(expected[table[-2][7]:][:32])
     print(f"edge image: depths {sorted(set((edges & 0xFFFF).tolist()))}, "
           f"confidences {sorted(set(((edges >> 16) & 0xFF).tolist()))}")
+    coded = np.array(expected[table[-2][3 + 8]:][:32])
+    print(f"coded edge image: depths {sorted(set((coded & 0xFFFF).tolist()))}, "
+          f"flagged {int(((coded >> 26) & 1).sum())} of 32")
     fine = np.array(expected[table[-1][8]:][:40])
     print(f"fine image: depths {(fine & 0xFFFF).min()}..{(fine & 0xFFFF).max()}, "
           f"confidences {((fine >> 16) & 0xFF).min()}..{((fine >> 16) & 0xFF).max()}")
