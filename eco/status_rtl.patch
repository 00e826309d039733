diff --git a/design.json b/design.json
index 19a3b6d..d84e302 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/bfc_sram.sv",
     "rtl/bfc_lane_channel.sv",
     "rtl/bfc_lane.sv",
+    "rtl/bfc_symbol_status.sv",
     "rtl/bfc_read_path.sv",
     "rtl/bfc.sv"
   ],
@@ -70,7 +71,8 @@
       "+test=reads",
       "+test=arith",
       "+test=strobe",
-      "+test=ring"
+      "+test=ring",
+      "+test=status"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/bfc.sv b/rtl/bfc.sv
index 91df7f3..4e90975 100644
--- a/rtl/bfc.sv
+++ b/rtl/bfc.sv
@@ -124,6 +124,8 @@ module bfc
   logic [8:0]                  read_address;
   logic [NUM_LANES-1:0][255:0] lane_read_data;
   logic [NUM_LANES-1:0]        lane_read_ok;
+  logic [NUM_LANES-1:0]        lane_tag_event;
+  logic [NUM_LANES-1:0][4:0]   lane_symbol_count;
 
   for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
     bfc_lane u_lane (
@@ -143,7 +145,9 @@ module bfc
       .read_ok            (lane_read_ok[lane]),
       .complete           (lane_complete[lane]),
       .short_symbol_event (short_symbol_event[lane]),
-      .numerology_15khz   (lane_numerology_active[lane])
+      .numerology_15khz   (lane_numerology_active[lane]),
+      .tag_event          (lane_tag_event[lane]),
+      .symbol_count       (lane_symbol_count[lane])
     );
   end
 
@@ -165,7 +169,11 @@ module bfc
     .lane_read_data  (lane_read_data),
     .lane_read_ok    (lane_read_ok),
     .lane_complete   (lane_complete),
-    .read_drop_event (read_drop_event)
+    .read_drop_event (read_drop_event),
+    .lane_tag_event         (lane_tag_event),
+    .lane_broken_event      (short_symbol_event),
+    .lane_symbol_count      (lane_symbol_count),
+    .lane_numerology_active (lane_numerology_active)
   );
 
 endmodule
diff --git a/rtl/bfc_lane.sv b/rtl/bfc_lane.sv
index 00c1d4d..b400d99 100644
--- a/rtl/bfc_lane.sv
+++ b/rtl/bfc_lane.sv
@@ -17,7 +17,9 @@ module bfc_lane
   output logic                       read_ok,
   output logic                       complete,
   output logic                       short_symbol_event,
-  output logic                       numerology_15khz
+  output logic                       numerology_15khz,
+  output logic                       tag_event,
+  output logic [4:0]                 symbol_count
 );
 
   // beam sum
@@ -122,9 +124,13 @@ module bfc_lane
     .out_slot                 (timing_slot),
     .out_last                 (timing_last),
     .out_broken               (short_symbol_event),
-    .numerology_15khz         (numerology_15khz)
+    .numerology_15khz         (numerology_15khz),
+    .symbol_count             (symbol_count)
   );
 
+  // a tagged sample taken by symbol timing
+  assign tag_event = resampler_valid & resampler_tag;
+
   // word assembly
   logic         write_valid;
   logic [8:0]   write_address;
diff --git a/rtl/bfc_read_path.sv b/rtl/bfc_read_path.sv
index a76c37d..5ccf86d 100644
--- a/rtl/bfc_read_path.sv
+++ b/rtl/bfc_read_path.sv
@@ -15,7 +15,11 @@ module bfc_read_path #(
   input  logic [NUM_LANES-1:0][255:0]   lane_read_data,
   input  logic [NUM_LANES-1:0]          lane_read_ok,
   input  logic [NUM_LANES-1:0]          lane_complete,
-  output logic [NUM_LANES-1:0]          read_drop_event
+  output logic [NUM_LANES-1:0]          read_drop_event,
+  input  logic [NUM_LANES-1:0]          lane_tag_event,
+  input  logic [NUM_LANES-1:0]          lane_broken_event,
+  input  logic [NUM_LANES-1:0][4:0]     lane_symbol_count,
+  input  logic [NUM_LANES-1:0]          lane_numerology_active
 );
 
   // request capture
@@ -39,8 +43,46 @@ module bfc_read_path #(
     assign read_request[lane] = request_valid & request_lane == 2'(lane);
   end
 
-  // lane select while the lane channels read
+  // A request for lane code 3, which names no lane when NUM_LANES is 2 or 3, reads the status word
+  // whose number is the address: word w below NUM_LANES is lane w's status. Other words select
+  // nothing. With four lanes, code 3 is lane 3 and no status word can be read.
+  logic [NUM_LANES-1:0] status_request;
+
+  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_status_select
+    assign status_request[lane] = NUM_LANES < 4 & request_valid & request_lane == 2'd3 &
+                                  read_address == 9'(lane);
+  end
+
+  // status of each lane's finished symbol, taken when its fft_sym_ready rises
+  logic [NUM_LANES-1:0][15:0] lane_status;
+
+  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_status
+    bfc_symbol_status u_status (
+      .clk              (clk),
+      .rst              (rst),
+      .tag              (lane_tag_event[lane]),
+      .broken           (lane_broken_event[lane]),
+      .rise             (lane_complete[lane] & ~fft_sym_ready[lane]),
+      .symbol_count     (lane_symbol_count[lane]),
+      .numerology_15khz (lane_numerology_active[lane]),
+      .status           (lane_status[lane])
+    );
+  end
+
+  // lane select while the lane channels read, and status select alongside
   logic [NUM_LANES-1:0] lane_hit [3];
+  logic [NUM_LANES-1:0] status_hit [3];
+
+  always_ff @(posedge clk)
+    if (rst) begin
+      status_hit[0] <= '0;
+      status_hit[1] <= '0;
+      status_hit[2] <= '0;
+    end else begin
+      status_hit[0] <= status_request;
+      status_hit[1] <= status_hit[0];
+      status_hit[2] <= status_hit[1];
+    end
 
   always_ff @(posedge clk)
     if (rst) begin
@@ -59,13 +101,17 @@ module bfc_read_path #(
   logic [255:0] east_data;
   logic [255:0] east_select;
 
-  assign east_active = |lane_hit[2];
+  // A status word is taken at edge t + 4, in bits [15:0], with the upper bits 0.
+  assign east_active = |lane_hit[2] | |status_hit[2];
 
   always_comb begin
     east_select = '0;
-    for (int lane = 0; lane < NUM_LANES; lane++)
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
       if (lane_hit[2][lane])
         east_select = east_select | lane_read_data[lane];
+      if (status_hit[2][lane])
+        east_select[15:0] = east_select[15:0] | lane_status[lane];
+    end
   end
 
   always_ff @(posedge clk)
@@ -73,7 +119,7 @@ module bfc_read_path #(
       east_ok         <= 1'b0;
       read_drop_event <= '0;
     end else begin
-      east_ok         <= |(lane_hit[2] & lane_read_ok);
+      east_ok         <= |(lane_hit[2] & lane_read_ok) | |status_hit[2];
       read_drop_event <= lane_hit[2] & ~lane_read_ok;
     end
 
diff --git a/rtl/bfc_symbol_status.sv b/rtl/bfc_symbol_status.sv
new file mode 100644
index 0000000..6dfa22a
--- /dev/null
+++ b/rtl/bfc_symbol_status.sv
@@ -0,0 +1,59 @@
+// Status of a lane's finished symbol, for the read port's status words.
+//
+// The running counts follow the lane's symbol timing: tags counts the tagged samples it takes,
+// broken counts the symbols it discards, from the last ready on. At the edge at which the lane's
+// fft_sym_ready rises, the finished symbol's index, its numerology and both counts are taken, and
+// held until the next rise. The symbol timing's counters cannot move in the three cycles between
+// the symbol's last useful sample and that rise, since its next sample comes at least eight
+// cycles after the last.
+module bfc_symbol_status (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        tag,
+  input  logic        broken,
+  input  logic        rise,
+  input  logic [4:0]  symbol_count,
+  input  logic        numerology_15khz,
+  output logic [15:0] status
+);
+
+  logic [3:0] tags;
+  logic [2:0] broken_count;
+
+  always_ff @(posedge clk)
+    if (rst)
+      tags <= 4'd0;
+    else if (tag)
+      tags <= tags + 4'd1;
+
+  always_ff @(posedge clk)
+    if (rst | rise)
+      broken_count <= 3'd0;
+    else if (broken & broken_count != 3'd7)
+      broken_count <= broken_count + 3'd1;
+
+  // seen, broken count, tag count, numerology and symbol index
+  logic        held_seen;
+  logic [2:0]  held_broken;
+  logic [3:0]  held_tags;
+  logic        held_numerology;
+  logic [4:0]  held_symbol;
+
+  always_ff @(posedge clk)
+    if (rst) begin
+      held_seen       <= 1'b0;
+      held_broken     <= 3'd0;
+      held_tags       <= 4'd0;
+      held_numerology <= 1'b0;
+      held_symbol     <= 5'd0;
+    end else if (rise) begin
+      held_seen       <= 1'b1;
+      held_broken     <= broken_count;
+      held_tags       <= tags;
+      held_numerology <= numerology_15khz;
+      held_symbol     <= symbol_count - 5'd1;
+    end
+
+  assign status = {held_seen, held_broken, held_tags, 2'b00, held_numerology, held_symbol};
+
+endmodule
diff --git a/rtl/bfc_symbol_timing.sv b/rtl/bfc_symbol_timing.sv
index 2b7d3fa..09817b9 100644
--- a/rtl/bfc_symbol_timing.sv
+++ b/rtl/bfc_symbol_timing.sv
@@ -20,7 +20,8 @@ module bfc_symbol_timing
   output logic [2:0]  out_slot,
   output logic        out_last,
   output logic        out_broken,
-  output logic        numerology_15khz
+  output logic        numerology_15khz,
+  output logic [4:0]  symbol_count
 );
 
   typedef enum logic [1:0] {
@@ -38,6 +39,9 @@ module bfc_symbol_timing
   logic [11:0] count;
   logic [4:0]  symbol;
 
+  // symbols ended since the tag, for the read port's status words
+  assign symbol_count = symbol;
+
   // active set, swapped in by the tagged sample that carries apply
   logic        swap;
   logic [11:0] prefix_first_now;
diff --git a/scripts/rtl.f b/scripts/rtl.f
index 3f4188a..428bbde 100644
--- a/scripts/rtl.f
+++ b/scripts/rtl.f
@@ -19,5 +19,6 @@ rtl/bfc_word_assembly.sv
 rtl/bfc_sram.sv
 rtl/bfc_lane_channel.sv
 rtl/bfc_lane.sv
+rtl/bfc_symbol_status.sv
 rtl/bfc_read_path.sv
 rtl/bfc.sv
