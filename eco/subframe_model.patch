diff -ru a/model/bfc_model.py b/model/bfc_model.py
--- a/model/bfc_model.py
+++ b/model/bfc_model.py
@@ -154,13 +154,15 @@
         self.completed_grid = 0
         self.sram = [[0] * 256, [0] * 256]
         self.tags = 0
+        self.second = 0
         self.broken = 0
-        self.finished = (0, 0)
+        self.finished = (0, 0, 0)
         self.status = 0
 
     def take_status(self):
-        symbol, numerology = self.finished
-        self.status = symbol | (numerology << 5) | (self.tags << 8) | (self.broken << 12) | (1 << 15)
+        symbol, numerology, second = self.finished
+        self.status = (symbol | (numerology << 5) | (second << 6) | (self.tags << 8) | (self.broken << 12)
+                       | (1 << 15))
         self.broken = 0
 
 
@@ -304,7 +306,7 @@
             scale = lane.requant_config["scale"]
             output = self.resample(lane, requantize(sum_i, scale), requantize(sum_q, scale), tag)
             if output is not None:
-                self.schedule(capture + 21, ("timing", lane, output, tag, config, capture))
+                self.schedule(capture + 21, ("timing", lane, output, tag, subframe, config, capture))
 
     def resample(self, lane, y_i, y_q, tag):
         config = lane.resampler_config
@@ -326,10 +328,11 @@
 
     # symbol timing at edge 21, word assembly at 22, SRAM write at 23
 
-    def symbol_timing(self, lane, output, tag, config, capture):
+    def symbol_timing(self, lane, output, tag, subframe, config, capture):
         edge = capture + 21
         if tag:
             lane.tags = (lane.tags + 1) & 0xF
+            lane.second = int(not subframe)
             if config is not None:
                 lane.timing_config = config
             if lane.state == "useful" and lane.count >= 1:
@@ -362,7 +365,7 @@
                                      lane.count == samples, config["grid_words"]))
             lane.word = 0
         if lane.count == samples:
-            lane.finished = (lane.symbol, config["numerology_15khz"])
+            lane.finished = (lane.symbol, config["numerology_15khz"], lane.second)
             lane.symbol += 1
             lane.count = 0
             if lane.symbol >= config["symbols"]:
