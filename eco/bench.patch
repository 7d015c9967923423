--- a/design.json	2026-12-23 04:12:19.179618392 +0000
+++ b/design.json	2026-12-23 04:22:14.389547193 +0000
@@ -35,7 +35,7 @@
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2 +ring_phase_ns=6.9",
+      "+test=stalls +seed=2 +ring_phase_ns=6.9 +threshold=116",
       "+test=model",
       "+test=model +seed=4 +ring_phase_ns=8.45",
       "+test=core_reset",
--- a/tb/songlark_hdn_tb.sv	2026-12-23 04:12:19.178789167 +0000
+++ b/tb/songlark_hdn_tb.sv	2026-12-23 04:39:26.243861946 +0000
@@ -30,6 +30,7 @@
   localparam int WIDTH_WORD = 180;
   localparam int HEIGHT_WORD = 181;
   localparam int COUNTER_WORD = 182;
+  localparam int THRESHOLD_WORD = 179;
   localparam int IMAGE_WORDS = 180;
 
   // frames and images in tests/cases
@@ -52,7 +53,8 @@
   localparam int IMAGE_COPY = 3;
   localparam int IMAGE_EDGE = 4;
   localparam int IMAGE_FINE = 5;
-  localparam int IMAGES = 6;
+  localparam int IMAGE_PLAIN = 6;
+  localparam int IMAGES = 7;
   localparam int FRAME_WORDS = 3 + IMAGES;
 
   localparam int PIXEL_CYCLE_LIMIT = 340;
@@ -103,16 +105,17 @@
   // case data
   logic [31:0] image_words [0:IMAGES*IMAGE_WORDS-1];
   logic [63:0] hist_beats [0:8191];
-  logic [31:0] expect_words [0:16383];
+  logic [31:0] expect_words [0:24575];
   logic [31:0] frame_table [0:FRAME_WORDS*FRAMES-1];
   logic [31:0] special_words [0:3];
 
+  // The cases are regenerated in the patched copy, and the bench runs from the project's root.
   initial begin
-    $readmemh("tests/cases/images.hex", image_words);
-    $readmemh("tests/cases/hist.hex", hist_beats);
-    $readmemh("tests/cases/expect.hex", expect_words);
-    $readmemh("tests/cases/frames.hex", frame_table);
-    $readmemh("tests/cases/words.hex", special_words);
+    $readmemh("build/eco/src/tests/cases/images.hex", image_words);
+    $readmemh("build/eco/src/tests/cases/hist.hex", hist_beats);
+    $readmemh("build/eco/src/tests/cases/expect.hex", expect_words);
+    $readmemh("build/eco/src/tests/cases/frames.hex", frame_table);
+    $readmemh("build/eco/src/tests/cases/words.hex", special_words);
   end
 
   function automatic int frame_width(int frame);
@@ -135,6 +138,24 @@
     return image_words[IMAGE_WORDS * image + address];
   endfunction
 
+  function automatic int confidence(int frame, int image, int pixel);
+    return int'(expect_words[expect_base(frame, image) + pixel][23:16]);
+  endfunction
+
+  // word 179 of an image with bits 31:24 replaced
+  function automatic logic [31:0] threshold_word(int image, int threshold);
+    logic [31:0] word;
+    word = image_word(image, THRESHOLD_WORD);
+    word[31:24] = 8'(threshold);
+    return word;
+  endfunction
+
+  function automatic logic [31:0] flagged(logic [31:0] word, int threshold);
+    if (int'(word[23:16]) < threshold)
+      return {5'b0, 1'b1, word[25:16], 16'h0};
+    return word;
+  endfunction
+
   // clocks
   real period_ns = 1.25;
   real ring_phase_ns = 3.7;
@@ -178,12 +199,15 @@
   // scoreboard
   int segment_frame [0:255];
   int segment_image [0:255];
+  int segment_threshold [0:255];
   bit segment_prefix [0:255];
   bit segment_measured [0:255];
   int segment_head = 0;
   int segment_tail = 0;
   int segment_index = 0;
   int words_taken = 0;
+  int beats_taken = 0;
+  int frame_threshold = 0;
   longint output_cycle [0:2047];
   longint accept_cycle [0:2047];
 
@@ -195,6 +219,7 @@
   task automatic expect_frame(input int frame, input int image, input bit measured);
     segment_frame[segment_tail] = frame;
     segment_image[segment_tail] = image;
+    segment_threshold[segment_tail] = frame_threshold;
     segment_prefix[segment_tail] = 1'b0;
     segment_measured[segment_tail] = measured;
     segment_tail++;
@@ -209,6 +234,9 @@
   task automatic score_word(input logic [31:0] word);
     int base;
     int pixels;
+    logic [31:0] want;
+    if (word[31:27] !== 5'b0 || (word[26] === 1'b1 && word[15:0] !== 16'h0))
+      fail($sformatf("depth word %08h breaks the word format", word));
     forever begin
       if (segment_head == segment_tail) begin
         fail($sformatf("depth word %08h with no frame expected", word));
@@ -216,8 +244,9 @@
       end
       base = expect_base(segment_frame[segment_head], segment_image[segment_head]);
       pixels = frame_pixels(segment_frame[segment_head]);
+      want = flagged(expect_words[base + segment_index], segment_threshold[segment_head]);
       if (segment_prefix[segment_head]) begin
-        if (segment_index < pixels && word === expect_words[base + segment_index]) begin
+        if (segment_index < pixels && word === want) begin
           segment_index++;
           return;
         end
@@ -226,10 +255,10 @@
         segment_head++;
         segment_index = 0;
       end else begin
-        if (word !== expect_words[base + segment_index])
-          fail($sformatf("frame %0d image %0d pixel %0d: depth word %08h, expected %08h",
-                         segment_frame[segment_head], segment_image[segment_head], segment_index,
-                         word, expect_words[base + segment_index]));
+        if (word !== want)
+          fail($sformatf("frame %0d image %0d threshold %0d pixel %0d: depth word %08h, expected %08h",
+                         segment_frame[segment_head], segment_image[segment_head],
+                         segment_threshold[segment_head], segment_index, word, want));
         if (segment_measured[segment_head])
           output_cycle[segment_index] = cycle;
         segment_index++;
@@ -277,6 +306,8 @@
     hist_taken = hist_valid === 1'b1 && hist_ready === 1'b1;
     // outputs are arbitrary in scan shift, until both resets
     if (!scan_active) begin
+      if (hist_taken)
+        beats_taken++;
       if (hist_taken && measuring && source_beat % 2 == 0)
         accept_cycle[source_beat / 2] = cycle;
 
@@ -641,6 +672,13 @@
     wait_hist_ready(4000, what);
   endtask
 
+  // a partial update of word 179, taken at once between frames
+  task automatic commit_threshold(input int image, input int threshold, input string what);
+    shadow_write(THRESHOLD_WORD, threshold_word(image, threshold));
+    commit_and_wait(what);
+    frame_threshold = threshold;
+  endtask
+
   task automatic ring_reset(input int length);
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
@@ -741,7 +779,12 @@
   task automatic test_stalls();
     int frames [0:5];
     int words_before;
+    int threshold;
     setup_model(IMAGE_A, 4, 4);
+    if ($value$plusargs("threshold=%d", threshold)) begin
+      section($sformatf("threshold %0d for every frame", threshold));
+      commit_threshold(IMAGE_A, threshold, "commit of the threshold");
+    end
 
     section("random gaps and backpressure");
     gap_percent = 30;
@@ -875,6 +918,8 @@
     send_frame(SMALL_A, IMAGE_A);
     wait_drain(20000);
 
+    threshold_checks();
+
     section("one-word update after a full load");
     shadow_write(patch_word, special_words[1]);
     commit_and_wait("partial commit");
@@ -946,11 +991,139 @@
     send_frame(SMALL_A, IMAGE_COPY);
     wait_drain(20000);
 
+    section("a release 1.0 image with bits 31:24 of word 179 cleared");
+    shadow_write(copy_word, image_word(IMAGE_PLAIN, copy_word));
+    shadow_write(THRESHOLD_WORD, image_word(IMAGE_PLAIN, THRESHOLD_WORD));
+    commit_and_wait("commit of the plain image");
+    expect_fetch(THRESHOLD_WORD, image_word(IMAGE_PLAIN, THRESHOLD_WORD), "word 179 of the plain image");
+    send_frame(SMALL_B, IMAGE_PLAIN);
+    send_frame(SMALL_A, IMAGE_PLAIN);
+    wait_drain(40000);
+
     section("extremes of depth and confidence");
     load_image(IMAGE_EDGE, frame_width(EDGES), frame_height(EDGES));
     commit_and_wait("commit of the edge image");
     send_frame(EDGES, IMAGE_EDGE);
     wait_drain(20000);
+    commit_threshold(IMAGE_EDGE, 255, "threshold 255 on the edge image");
+    send_frame(EDGES, IMAGE_EDGE);
+    wait_drain(20000);
+    commit_threshold(IMAGE_EDGE, 0, "threshold 0 on the edge image");
+  endtask
+
+  // Image A at 4 x 4 is active with T = 0, and is left so.
+  task automatic threshold_checks();
+    int pixels;
+    int lowest;
+    int highest;
+    int common;
+    int shared;
+    int count;
+    int high;
+    int limits [0:7];
+    int ends [0:1];
+    logic [31:0] values [0:3];
+    pixels = frame_pixels(SMALL_A);
+    ends = '{SMALL_A, SMALL_B};
+
+    section("thresholds below, at and above the confidences of a frame");
+    lowest = 255;
+    highest = 0;
+    shared = 0;
+    common = confidence(SMALL_A, IMAGE_A, 0);
+    for (int p = 0; p < pixels; p++) begin
+      if (confidence(SMALL_A, IMAGE_A, p) < lowest)
+        lowest = confidence(SMALL_A, IMAGE_A, p);
+      if (confidence(SMALL_A, IMAGE_A, p) > highest)
+        highest = confidence(SMALL_A, IMAGE_A, p);
+      count = 0;
+      for (int q = 0; q < pixels; q++)
+        if (confidence(SMALL_A, IMAGE_A, q) == confidence(SMALL_A, IMAGE_A, p))
+          count++;
+      if (count > shared) begin
+        shared = count;
+        common = confidence(SMALL_A, IMAGE_A, p);
+      end
+    end
+    limits = '{lowest, lowest + 1, common, common + 1, highest, highest + 1, 255, 1};
+    foreach (limits[k]) begin
+      count = 0;
+      for (int p = 0; p < pixels; p++)
+        if (confidence(SMALL_A, IMAGE_A, p) < limits[k])
+          count++;
+      $display("threshold %0d flags %0d of %0d pixels", limits[k], count, pixels);
+      commit_threshold(IMAGE_A, limits[k], $sformatf("commit of threshold %0d", limits[k]));
+      send_frame(SMALL_A, IMAGE_A);
+      wait_drain(20000);
+    end
+
+    // this threshold flags the first and last three pixels of both frames
+    high = 0;
+    foreach (ends[k]) begin
+      for (int p = 0; p < 3; p++) begin
+        if (confidence(ends[k], IMAGE_A, p) >= high)
+          high = confidence(ends[k], IMAGE_A, p) + 1;
+        if (confidence(ends[k], IMAGE_A, pixels - 1 - p) >= high)
+          high = confidence(ends[k], IMAGE_A, pixels - 1 - p) + 1;
+      end
+    end
+    if (high > 255)
+      high = 255;
+
+    section($sformatf("threshold raised to %0d at a swap, with the last words of a frame waiting", high));
+    commit_threshold(IMAGE_A, 0, "threshold 0 ahead of the swap");
+    threshold_swap(SMALL_A, SMALL_B, high);
+    expect_fetch(THRESHOLD_WORD, threshold_word(IMAGE_A, high), "word 179 after the copy");
+
+    section("threshold lowered to 0 at a swap, with the last words of a frame waiting");
+    threshold_swap(SMALL_B, SMALL_A, 0);
+    expect_fetch(THRESHOLD_WORD, image_word(IMAGE_A, THRESHOLD_WORD), "word 179 after the copy");
+
+    section("FETCH of word 179 returns all 32 bits");
+    values = '{32'hFFFF_FFFF, 32'h80E0_0000, threshold_word(IMAGE_A, 8'h5A) | 32'h00E0_0000,
+               image_word(IMAGE_A, THRESHOLD_WORD)};
+    foreach (values[k]) begin
+      shadow_write(THRESHOLD_WORD, values[k]);
+      expect_error(0, 0, "SHADOW_WRITE of word 179");
+      expect_fetch(THRESHOLD_WORD, values[k], "word 179 as written");
+    end
+  endtask
+
+  // The second frame follows the first back to back, and the new threshold is committed while the first
+  // is open. The output is held low across the swap, so that the last words of the first frame wait in the
+  // output buffer while the second frame starts under the new threshold.
+  task automatic threshold_swap(input int first, input int second, input int threshold);
+    int start;
+    int head;
+    int beats;
+    start = words_taken;
+    head = segment_tail;
+    fork
+      begin
+        send_frame(first, IMAGE_A);
+        frame_threshold = threshold;
+        send_frame(second, IMAGE_A);
+      end
+      begin
+        while (words_taken < start + 2)
+          @(posedge core_clk);
+        shadow_write(THRESHOLD_WORD, threshold_word(IMAGE_A, threshold));
+        commit();
+        expect_error(0, 0, "threshold commit in an open frame");
+        expect_status(SWAP_PENDING, SWAP_PENDING, "threshold commit in an open frame");
+        if (segment_head != head)
+          fail("the frame closed before the threshold commit");
+        while (segment_head == head && segment_index < frame_pixels(first) - 2)
+          @(posedge core_clk);
+        beats = beats_taken;
+        ready_hold_low = 1'b1;
+        core_cycles(3000);
+        if (segment_head != head || beats_taken == beats)
+          fail("the next frame did not start while the last words of the frame waited");
+        ready_hold_low = 1'b0;
+      end
+    join
+    wait_drain(40000);
   endtask
 
   task automatic test_core_reset();
@@ -1082,6 +1255,38 @@
     expect_fetch(179, image_word(IMAGE_A, 179), "model word 179 after the reload");
     send_frame(SMALL_A, IMAGE_A);
     wait_drain(20000);
+
+    section("core reset between a write of word 179 and its commit");
+    shadow_write(THRESHOLD_WORD, threshold_word(IMAGE_A, 255));
+    expect_error(0, 0, "SHADOW_WRITE of threshold 255");
+    core_reset(6);
+    source_abort = 1'b0;
+    commit();
+    expect_error(ERROR_INCOMPLETE, 0, "commit of word 179 written before a core reset");
+    allow_hist_ready = 1'b0;
+    expect_status(LOADED | SWAP_PENDING, 0, "after a refused commit of word 179");
+    load_image(IMAGE_A, 4, 4);
+    commit_and_wait("reload after a core reset between word 179 and its commit");
+    expect_fetch(THRESHOLD_WORD, image_word(IMAGE_A, THRESHOLD_WORD), "word 179 after the reload");
+    send_frame(SMALL_B, IMAGE_A);
+    wait_drain(20000);
+
+    section("core reset with threshold 255 active, then a release 1.0 image");
+    commit_threshold(IMAGE_A, 255, "commit of threshold 255");
+    send_frame(SMALL_A, IMAGE_A);
+    wait_drain(20000);
+    core_reset(6);
+    source_abort = 1'b0;
+    frame_threshold = 0;
+    load_image(IMAGE_PLAIN, 4, 4);
+    commit_and_wait("reload of the plain image after a core reset");
+    send_frame(SMALL_A, IMAGE_PLAIN);
+    wait_drain(20000);
+    shadow_write(THRESHOLD_WORD, image_word(IMAGE_B, THRESHOLD_WORD));
+    commit_and_wait("word 179 of image B");
+    send_frame(SMALL_A, IMAGE_B);
+    send_frame(SMALL_B, IMAGE_B);
+    wait_drain(40000);
   endtask
 
   task automatic test_ring_reset();
--- a/tests/gen_cases.py	2026-12-23 04:12:19.179551336 +0000
+++ b/tests/gen_cases.py	2026-12-23 04:39:26.244543364 +0000
@@ -210,11 +210,17 @@
     image_a = model_a.pack()
     image_b = model_b.pack()
 
-    # bits that the block must ignore, in the second image only
+    # bits that release 1.0 ignores, in the second image only
     for n in range(9):
         image_b[162 + 2 * n] |= ((0x5A + n) & 0xFF) << 24
         image_b[163 + 2 * n] |= (0x3A5 + n) << 21
-    assert hdn_model.Model.unpack(image_b).pack() == model_b.pack()
+
+    # Bits 31:24 of word 179 give the second image a threshold of 117, which flags its pixels.
+    # The plain copy clears those bits alone, so that its words equal release 1.0's.
+    image_plain = list(image_b)
+    image_plain[hdn_model.THRESHOLD_WORD] &= 0x00FFFFFF
+    assert hdn_model.Model.unpack(image_b).threshold == image_b[hdn_model.THRESHOLD_WORD] >> 24 == 117
+    assert hdn_model.Model.unpack(image_plain).pack() == model_b.pack()
 
     # the partial update sharpens the layer 3 logits by one bit of shift
     patch_value = image_a[PATCH_WORD] - (1 << 16)
@@ -224,7 +230,7 @@
     image_copy[COPY_WORD] = COPY_VALUE
     image_edge = edge_model(model_a).pack()
     image_fine = fine_model().pack()
-    images = [image_a, image_b, image_patch, image_copy, image_edge, image_fine]
+    images = [image_a, image_b, image_patch, image_copy, image_edge, image_fine, image_plain]
 
     # frames
     frames = {}
@@ -262,6 +268,14 @@
         count = row[0] * row[1]
         assert expected[a:a + count] != expected[b:b + count]
 
+    # the flag of the second image follows from its plain words
+    threshold = image_b[hdn_model.THRESHOLD_WORD] >> 24
+    for row in table:
+        count = row[0] * row[1]
+        plain = expected[row[3 + 6]:row[3 + 6] + count]
+        flagged = [(w & 0x03FF0000) | (1 << 26) if (w >> 16) & 0xFF < threshold else w for w in plain]
+        assert expected[row[3 + 1]:row[3 + 1] + count] == flagged
+
     write_hex("images.hex", [w for image in images for w in image], 8)
     write_hex("hist.hex", beats, 16)
     write_hex("expect.hex", expected, 8)
@@ -282,6 +296,7 @@
         words = np.array(expected[table[0][3 + (0 if label == "a" else 1)]:][:240 * 6])
         confidence = (words >> 16) & 0xFF
         parts.append(f"confidence {confidence.min()}..{confidence.max()} mean {confidence.mean():.0f}")
+        parts.append(f"flagged {np.mean((words >> 26) & 1):.2f}")
         print(f"image {label}: " + ", ".join(parts))
     edges = np.array(expected[table[-2][7]:][:32])
     print(f"edge image: depths {sorted(set((edges & 0xFFFF).tolist()))}, "
