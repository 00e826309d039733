diff --git a/model/bfc_model.py b/model/bfc_model.py
index 7e89741..439a493 100644
--- a/model/bfc_model.py
+++ b/model/bfc_model.py
@@ -5,6 +5,10 @@ import math
 NUM_LANES = 3
 WORDS = 512
 
+# lane code of a status read, where it names no lane
+STATUS_LANE = 3
+BROKEN_LIMIT = 7
+
 RESP_REQUEST = 0
 RESP_OK = 1
 RESP_ERROR = 2
@@ -149,6 +153,15 @@ class LaneState:
         self.complete = 0
         self.completed_grid = 0
         self.sram = [[0] * 256, [0] * 256]
+        self.tags = 0
+        self.broken = 0
+        self.finished = (0, 0)
+        self.status = 0
+
+    def take_status(self):
+        symbol, numerology = self.finished
+        self.status = symbol | (numerology << 5) | (self.tags << 8) | (self.broken << 12) | (1 << 15)
+        self.broken = 0
 
 
 class Bfc:
@@ -223,7 +236,12 @@ class Bfc:
         if self.indication_end is None:
             self.indication_end = max(edge + INDICATION_HOLD + 1, self.access_open_until)
 
+        # the status word is taken at the rise of fft_sym_ready, before this edge's events
         previous_complete = [lane.complete for lane in self.lanes]
+        for index, lane in enumerate(self.lanes):
+            if previous_complete[index] and not self.ready[index]:
+                lane.take_status()
+
         for event in self.events.pop(edge, []):
             kind = event[0]
             if kind == "vector":
@@ -232,8 +250,11 @@ class Bfc:
                 self.symbol_timing(*event[1:])
             elif kind == "write":
                 self.write_word(*event[1:])
-            elif kind == "clear":
+            elif kind == "broken":
                 event[1].complete = 0
+                event[1].broken = min(event[1].broken + 1, BROKEN_LIMIT)
+            elif kind == "status":
+                self.responses[event[1]] = event[2].status
         self.ready = previous_complete
 
         response = self.responses.pop(edge, None)
@@ -308,11 +329,12 @@ class Bfc:
     def symbol_timing(self, lane, output, tag, config, capture):
         edge = capture + 21
         if tag:
+            lane.tags = (lane.tags + 1) & 0xF
             if config is not None:
                 lane.timing_config = config
             if lane.state == "useful" and lane.count >= 1:
                 lane.short_symbols = min(lane.short_symbols + 1, 0xFFFF)
-                self.schedule(edge + 1, ("clear", lane))
+                self.schedule(edge + 1, ("broken", lane))
             lane.started = True
             lane.symbol = 0
             lane.count = 0
@@ -340,6 +362,7 @@ class Bfc:
                                      lane.count == samples, config["grid_words"]))
             lane.word = 0
         if lane.count == samples:
+            lane.finished = (lane.symbol, config["numerology_15khz"])
             lane.symbol += 1
             lane.count = 0
             if lane.symbol >= config["symbols"]:
@@ -359,6 +382,13 @@ class Bfc:
     # read path
 
     def read_request(self, edge, lane_index, address):
+        """A status read's word is known only after edge + 3, so it returns data None and its response is
+        filled in then."""
+        if lane_index == STATUS_LANE and self.lanes_count <= STATUS_LANE:
+            if address >= self.lanes_count:
+                return {"valid": 0, "data": 0}
+            self.schedule(edge + 3, ("status", edge + 5, self.lanes[address]))
+            return {"valid": 1, "data": None}
         if lane_index >= self.lanes_count:
             return {"valid": 0, "data": 0}
         lane = self.lanes[lane_index]
@@ -375,7 +405,7 @@ class Bfc:
                     complete = 0
                 if event[2] == address:
                     data = event[3]
-            elif event[0] == "clear" and event[1] is lane:
+            elif event[0] == "broken" and event[1] is lane:
                 complete = 0
         collision = any(event[0] == "write" and event[1] is lane and (event[2] >> 8) == (address >> 8)
                         for event in self.events.get(edge + 2, []))
