--- a/model/hdn_model.py	2026-12-23 23:15:12.741495342 +0000
+++ b/model/hdn_model.py	2026-12-23 23:15:12.747417999 +0000
@@ -18,6 +18,8 @@
 WEIGHT_BASE = (0, 27, 135)
 PARAM_BASE = 162
 THRESHOLD_WORD = 179
+CODE_SELECT_BIT = 23
+INVALID_DEPTH = 4095
 EXP_TABLE = (32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867)
 
 
@@ -27,9 +29,9 @@
 
 
 class Model:
-    """Weights, biases, scales and shifts of the three layers, and the confidence threshold."""
+    """Weights, biases, scales and shifts of the three layers, the confidence threshold and the code select."""
 
-    def __init__(self, weights, bias, scale, shift, threshold=0):
+    def __init__(self, weights, bias, scale, shift, threshold=0, code_select=0):
         # weights[L] has shape (outputs, inputs, 27), L = 0, 1, 2
         self.weights = [np.asarray(w, dtype=np.int64) for w in weights]
         self.bias = [int(b) for b in bias]
@@ -37,6 +39,8 @@
         self.shift = [int(s) for s in shift]
         self.threshold = int(threshold)
         assert 0 <= self.threshold <= 255
+        self.code_select = int(code_select)
+        assert self.code_select in (0, 1)
         for layer, w in enumerate(self.weights):
             assert w.shape == (CHANNELS[layer + 1], CHANNELS[layer], TAPS)
             assert w.min() >= -128 and w.max() <= 127
@@ -58,7 +62,7 @@
         for n in range(9):
             words[PARAM_BASE + 2 * n] = self.bias[n] & 0xFFFFFF
             words[PARAM_BASE + 2 * n + 1] = (self.scale[n] & 0xFFFF) | ((self.shift[n] & 0x1F) << 16)
-        words[THRESHOLD_WORD] |= self.threshold << 24
+        words[THRESHOLD_WORD] |= (self.threshold << 24) | (self.code_select << CODE_SELECT_BIT)
         return words
 
     @classmethod
@@ -77,7 +81,8 @@
         scale = [words[PARAM_BASE + 2 * n + 1] & 0xFFFF for n in range(9)]
         shift = [(words[PARAM_BASE + 2 * n + 1] >> 16) & 0x1F for n in range(9)]
         threshold = (words[THRESHOLD_WORD] >> 24) & 0xFF
-        return cls(weights, bias, scale, shift, threshold)
+        code_select = (words[THRESHOLD_WORD] >> CODE_SELECT_BIT) & 1
+        return cls(weights, bias, scale, shift, threshold, code_select)
 
 
 def pack_bytes(values):
@@ -148,9 +153,9 @@
     return depth, confidence
 
 
-def depth_word(depth, confidence, first, row_end, low=False):
+def depth_word(depth, confidence, first, row_end, low=False, code_select=0):
     if low:
-        depth = 0
+        depth = INVALID_DEPTH if code_select else 0
     return depth | (confidence << 16) | (int(first) << 24) | (int(row_end) << 25) | (int(low) << 26)
 
 
@@ -165,7 +170,7 @@
         for c in range(width):
             depth, confidence = head(logits[r, c])
             low = confidence < model.threshold
-            output.append(depth_word(depth, confidence, r == 0 and c == 0, c == width - 1, low))
+            output.append(depth_word(depth, confidence, r == 0 and c == 0, c == width - 1, low, model.code_select))
     return output
 
 
@@ -249,6 +254,24 @@
     ignored[178] |= 0xFF << 24
     expect("other high bytes ignored", Model.unpack(ignored).threshold, 0)
 
+    # code select
+    expect("no code select", again.code_select, 0)
+    coded_image = Model(weights, bias, scale, shift, 0xA7, 1).pack()
+    expect("code select word", coded_image[179], 0xA79FBEEF)
+    expect("code select only in bit 23", coded_image[179] ^ flagged[179], 1 << 23)
+    expect("code select only in word 179", coded_image[:179], words[:179])
+    expect("code select read back", Model.unpack(coded_image).code_select, 1)
+    expect("threshold beside the code select", Model.unpack(coded_image).threshold, 0xA7)
+    expect("code select round trip", Model.unpack(coded_image).pack(), coded_image)
+    for bits in (1, 2, 3):
+        loose = list(coded_image)
+        loose[179] = (coded_image[179] & ~(1 << 23)) | (bits << 21)
+        expect("bits 22:21 ignored", Model.unpack(loose).code_select, 0)
+        expect("bits 22:21 dropped", Model.unpack(loose).pack(), flagged)
+        loose[179] |= 1 << 23
+        expect("bits 22:21 beside the code select", Model.unpack(loose).pack(), coded_image)
+    expect("code select alone", Model.unpack([0] * 179 + [1 << 23]).pack()[179], 1 << 23)
+
     # convolution taps
     hist = np.zeros((4, 4, 16), dtype=np.int64)
     hist[1, 1, 5] = 10
@@ -289,6 +312,24 @@
     expect("full confidence", low[13], output[13])
     model.threshold = 255
     expect("threshold 255", run_frame(frame, model.pack())[13], output[13])
+
+    # invalid code
+    expect("invalid depth above the range", INVALID_DEPTH > 15 * 256, True)
+    expect("coded flag word", depth_word(1920, 16, 1, 1, True, 1), 0x07100FFF)
+    expect("code without the flag", depth_word(1920, 16, 1, 1, False, 1), depth_word(1920, 16, 1, 1))
+    model.code_select = 1
+    model.threshold = 0
+    expect("code select at threshold 0", run_frame(frame, model.pack()), output)
+    model.threshold = 17
+    coded = run_frame(frame, model.pack())
+    expect("coded first pixel", coded[0], 0x05100FFF)
+    expect("coded row end", coded[4], 0x06100FFF)
+    expect("coded full confidence", coded[13], output[13])
+    expect("code changes only the depth field", [w & ~0xFFFF for w in coded], [w & ~0xFFFF for w in low])
+    model.threshold = 255
+    coded = run_frame(frame, model.pack())
+    expect("code select at threshold 255", coded[13], output[13])
+    expect("code select at threshold 255, flagged", coded[0], 0x05100FFF)
     expect("beats", pixel_beats(list(range(16))), (0x0706050403020100, 0x0F0E0D0C0B0A0908))
 
     print(f"model selftest: {checks} checks passed")
