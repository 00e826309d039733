diff -ru a/rtl/bfc.sv b/rtl/bfc.sv
--- a/rtl/bfc.sv
+++ b/rtl/bfc.sv
@@ -173,7 +173,9 @@
     .lane_tag_event         (lane_tag_event),
     .lane_broken_event      (short_symbol_event),
     .lane_symbol_count      (lane_symbol_count),
-    .lane_numerology_active (lane_numerology_active)
+    .lane_numerology_active (lane_numerology_active),
+    .slot_tag               (slot_tag),
+    .slot_subframe_tag      (slot_subframe_tag)
   );
 
 endmodule
diff -ru a/rtl/bfc_read_path.sv b/rtl/bfc_read_path.sv
--- a/rtl/bfc_read_path.sv
+++ b/rtl/bfc_read_path.sv
@@ -19,7 +19,9 @@
   input  logic [NUM_LANES-1:0]          lane_tag_event,
   input  logic [NUM_LANES-1:0]          lane_broken_event,
   input  logic [NUM_LANES-1:0][4:0]     lane_symbol_count,
-  input  logic [NUM_LANES-1:0]          lane_numerology_active
+  input  logic [NUM_LANES-1:0]          lane_numerology_active,
+  input  logic                          slot_tag,
+  input  logic                          slot_subframe_tag
 );
 
   // request capture
@@ -53,6 +55,21 @@
                                   read_address == 9'(lane);
   end
 
+  // subframe flag of the last tag out of the input stage and of the last tag taken by the lanes
+  // The lanes take a tag at edge e + 21, after the readies of the symbols before it, so those keep
+  // their own flag. No reset is needed, since no symbol becomes ready before the first tag after a
+  // reset. Every lane takes a tag at the same edge, so lane 0's tag stands for all of them.
+  logic tag_subframe;
+  logic lane_subframe;
+
+  always_ff @(posedge clk)
+    if (slot_tag)
+      tag_subframe <= slot_subframe_tag;
+
+  always_ff @(posedge clk)
+    if (lane_tag_event[0])
+      lane_subframe <= tag_subframe;
+
   // status of each lane's finished symbol, taken when its fft_sym_ready rises
   logic [NUM_LANES-1:0][15:0] lane_status;
 
@@ -61,6 +78,7 @@
       .clk              (clk),
       .rst              (rst),
       .tag              (lane_tag_event[lane]),
+      .subframe         (lane_subframe),
       .broken           (lane_broken_event[lane]),
       .rise             (lane_complete[lane] & ~fft_sym_ready[lane]),
       .symbol_count     (lane_symbol_count[lane]),
diff -ru a/rtl/bfc_symbol_status.sv b/rtl/bfc_symbol_status.sv
--- a/rtl/bfc_symbol_status.sv
+++ b/rtl/bfc_symbol_status.sv
@@ -10,6 +10,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        tag,
+  input  logic        subframe,
   input  logic        broken,
   input  logic        rise,
   input  logic [4:0]  symbol_count,
@@ -32,10 +33,11 @@
     else if (broken & broken_count != 3'd7)
       broken_count <= broken_count + 3'd1;
 
-  // seen, broken count, tag count, numerology and symbol index
+  // seen, broken count, tag count, half subframe, numerology and symbol index
   logic        held_seen;
   logic [2:0]  held_broken;
   logic [3:0]  held_tags;
+  logic        held_second;
   logic        held_numerology;
   logic [4:0]  held_symbol;
 
@@ -44,16 +46,18 @@
       held_seen       <= 1'b0;
       held_broken     <= 3'd0;
       held_tags       <= 4'd0;
+      held_second     <= 1'b0;
       held_numerology <= 1'b0;
       held_symbol     <= 5'd0;
     end else if (rise) begin
       held_seen       <= 1'b1;
       held_broken     <= broken_count;
       held_tags       <= tags;
+      held_second     <= ~subframe;
       held_numerology <= numerology_15khz;
       held_symbol     <= symbol_count - 5'd1;
     end
 
-  assign status = {held_seen, held_broken, held_tags, 2'b00, held_numerology, held_symbol};
+  assign status = {held_seen, held_broken, held_tags, 1'b0, held_second, held_numerology, held_symbol};
 
 endmodule
