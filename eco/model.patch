--- a/model/hdn_model.py	2026-12-23 04:12:19.178996616 +0000
+++ b/model/hdn_model.py	2026-12-23 04:12:27.634471339 +0000
@@ -17,6 +17,7 @@
 FIRST_CHANNEL = (0, 4, 8)
 WEIGHT_BASE = (0, 27, 135)
 PARAM_BASE = 162
+THRESHOLD_WORD = 179
 EXP_TABLE = (32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867)
 
 
@@ -26,14 +27,16 @@
 
 
 class Model:
-    """Weights, biases, scales and shifts of the three layers."""
+    """Weights, biases, scales and shifts of the three layers, and the confidence threshold."""
 
-    def __init__(self, weights, bias, scale, shift):
+    def __init__(self, weights, bias, scale, shift, threshold=0):
         # weights[L] has shape (outputs, inputs, 27), L = 0, 1, 2
         self.weights = [np.asarray(w, dtype=np.int64) for w in weights]
         self.bias = [int(b) for b in bias]
         self.scale = [int(s) for s in scale]
         self.shift = [int(s) for s in shift]
+        self.threshold = int(threshold)
+        assert 0 <= self.threshold <= 255
         for layer, w in enumerate(self.weights):
             assert w.shape == (CHANNELS[layer + 1], CHANNELS[layer], TAPS)
             assert w.min() >= -128 and w.max() <= 127
@@ -55,6 +58,7 @@
         for n in range(9):
             words[PARAM_BASE + 2 * n] = self.bias[n] & 0xFFFFFF
             words[PARAM_BASE + 2 * n + 1] = (self.scale[n] & 0xFFFF) | ((self.shift[n] & 0x1F) << 16)
+        words[THRESHOLD_WORD] |= self.threshold << 24
         return words
 
     @classmethod
@@ -72,7 +76,8 @@
         bias = [signed(words[PARAM_BASE + 2 * n], 24) for n in range(9)]
         scale = [words[PARAM_BASE + 2 * n + 1] & 0xFFFF for n in range(9)]
         shift = [(words[PARAM_BASE + 2 * n + 1] >> 16) & 0x1F for n in range(9)]
-        return cls(weights, bias, scale, shift)
+        threshold = (words[THRESHOLD_WORD] >> 24) & 0xFF
+        return cls(weights, bias, scale, shift, threshold)
 
 
 def pack_bytes(values):
@@ -143,20 +148,24 @@
     return depth, confidence
 
 
-def depth_word(depth, confidence, first, row_end):
-    return depth | (confidence << 16) | (int(first) << 24) | (int(row_end) << 25)
+def depth_word(depth, confidence, first, row_end, low=False):
+    if low:
+        depth = 0
+    return depth | (confidence << 16) | (int(first) << 24) | (int(row_end) << 25) | (int(low) << 26)
 
 
 def run_frame(hist, words):
     """Depth words of one frame in raster order; hist has shape (H, W, 16)."""
     hist = np.asarray(hist, dtype=np.int64)
     height, width, _ = hist.shape
-    logits = layer_outputs(hist, Model.unpack(words))[2]
+    model = Model.unpack(words)
+    logits = layer_outputs(hist, model)[2]
     output = []
     for r in range(height):
         for c in range(width):
             depth, confidence = head(logits[r, c])
-            output.append(depth_word(depth, confidence, r == 0 and c == 0, c == width - 1))
+            low = confidence < model.threshold
+            output.append(depth_word(depth, confidence, r == 0 and c == 0, c == width - 1, low))
     return output
 
 
@@ -230,6 +239,15 @@
     again = Model.unpack(words)
     expect("round trip", again.pack(), words)
     expect("bias sign", again.bias[8], -1)
+    expect("no threshold", again.threshold, 0)
+    flagged = Model(weights, bias, scale, shift, 0xA7).pack()
+    expect("threshold word", flagged[179], 0xA71FBEEF)
+    expect("threshold only in word 179", flagged[:179], words[:179])
+    expect("threshold read back", Model.unpack(flagged).threshold, 0xA7)
+    ignored = list(words)
+    ignored[177] |= 0xFF << 24
+    ignored[178] |= 0xFF << 24
+    expect("other high bytes ignored", Model.unpack(ignored).threshold, 0)
 
     # convolution taps
     hist = np.zeros((4, 4, 16), dtype=np.int64)
@@ -257,6 +275,20 @@
     expect("first flag", output[0], depth_word(1920, 16, 1, 0))
     expect("row end flag", output[4], depth_word(1920, 16, 0, 1))
     expect("peak pixel", output[13], depth_word(2304, 255, 0, 0))
+
+    # low confidence flag
+    expect("flag word", depth_word(1920, 16, 1, 1, True), 0x07100000)
+    model.threshold = 16
+    words = model.pack()
+    expect("threshold at the confidence", run_frame(frame, words), output)
+    model.threshold = 17
+    words = model.pack()
+    low = run_frame(frame, words)
+    expect("threshold above", low[0], depth_word(0, 16, 1, 0, True))
+    expect("row end kept", low[4], 0x06100000)
+    expect("full confidence", low[13], output[13])
+    model.threshold = 255
+    expect("threshold 255", run_frame(frame, model.pack())[13], output[13])
     expect("beats", pixel_beats(list(range(16))), (0x0706050403020100, 0x0F0E0D0C0B0A0908))
 
     print(f"model selftest: {checks} checks passed")
