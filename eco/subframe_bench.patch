diff -ru a/tb/bfc_tb.sv b/tb/bfc_tb.sv
--- a/tb/bfc_tb.sv
+++ b/tb/bfc_tb.sv
@@ -7,7 +7,13 @@
 
 module bfc_tb;
 
+  // A build for another lane count defines BENCH_LANES and runs that count's own case files.
+`ifdef BENCH_LANES
+  localparam int LANES = `BENCH_LANES;
+`else
   localparam int LANES = 3;
+`endif
+  localparam bit STATUS_READS = LANES < 4;
   localparam int DEPTH = 20000;
   localparam int MAX_ERRORS = 10;
 
@@ -69,7 +75,11 @@
   logic [10:0] scan_in = '0;
   logic [10:0] scan_out;
 
+`ifdef BENCH_LANES
+  bfc #(.NUM_LANES(LANES)) dut (
+`else
   bfc dut (
+`endif
     .clk(clk),
     .rst_n(rst_n),
     .ring_clk(ring_clk),
@@ -138,10 +148,10 @@
     forever #5.0 ring_clk = ~ring_clk;
   end
 
-  logic [2:0] core_reset_history = '0;
+  logic [7:0] core_reset_history = '0;
   always @(posedge clk) begin
     core_edge <= core_edge + 1;
-    core_reset_history <= {core_reset_history[1:0], rst_n};
+    core_reset_history <= {core_reset_history[6:0], rst_n};
   end
 
   logic [2:0] ring_reset_history = '0;
@@ -200,6 +210,9 @@
     int edge_number;
     bit valid;
     logic [255:0] data;
+    bit status;
+    bit own;
+    int lane;
   } read_expect_t;
 
   typedef struct {
@@ -231,9 +244,158 @@
   logic [31:0] captured [16];
   bit captured_valid [16] = '{default: 1'b0};
 
+  // half subframe bit, followed from the west port
+  int tag_edges[$];
+  bit tag_seconds[$];
+  int last_accept = -1;
+  bit strobe_held = 1'b0;
+  bit subframe_held = 1'b0;
+  int word_edge [LANES] = '{default: 0};
+  bit word_second [LANES] = '{default: 1'b0};
+  bit word_seen [LANES] = '{default: 1'b0};
+  int older_edge [LANES] = '{default: 0};
+  bit older_second [LANES] = '{default: 1'b0};
+  bit older_seen [LANES] = '{default: 1'b0};
+  bit unread [LANES] = '{default: 1'b0};
+  int unread_rise [LANES];
+  bit asked [LANES] = '{default: 1'b0};
+  int status_turn = 0;
+  int checked_status = 0;
+  int checked_second = 0;
+  int own_status_reads = 0;
+  int reset_symbols = 0;
+
+  task automatic set_word(input int lane, input int edge_number, input bit second, input bit seen);
+    older_edge[lane] = word_edge[lane];
+    older_second[lane] = word_second[lane];
+    older_seen[lane] = word_seen[lane];
+    word_edge[lane] = edge_number;
+    word_second[lane] = second;
+    word_seen[lane] = seen;
+  endtask
+
+  // The inputs still hold the values sampled at this edge. Inputs count only with rst_n high two edges
+  // before, and the reset clears the lanes, the held strobe and the acceptance history.
+  task automatic follow_tags();
+    if (!core_reset_history[2]) begin
+      if (core_reset_history[3])
+        for (int lane = 0; lane < LANES; lane++) begin
+          reset_symbols += int'(unread[lane]);
+          unread[lane] = 1'b0;
+          set_word(lane, core_edge, 1'b0, 1'b0);
+        end
+      tag_edges.delete();
+      tag_seconds.delete();
+      last_accept = -1;
+      strobe_held = 1'b0;
+      subframe_held = 1'b0;
+      return;
+    end
+    if (slot_strobe) begin
+      strobe_held = 1'b1;
+      subframe_held |= slot_subframe;
+    end
+    if (ant_valid && (last_accept < 0 || core_edge - last_accept >= 8)) begin
+      last_accept = core_edge;
+      if (strobe_held) begin
+        tag_edges.push_back(core_edge);
+        tag_seconds.push_back(!subframe_held);
+        if (tag_edges.size() > 4) begin
+          void'(tag_edges.pop_front());
+          void'(tag_seconds.pop_front());
+        end
+      end
+      strobe_held = 1'b0;
+      subframe_held = 1'b0;
+    end
+  endtask
+
+  // The last useful sample of a ready symbol was captured 24 edges before the rise, and a tag after its
+  // first sample would have broken it, so the latest tag up to that capture began its half subframe.
+  task automatic take_rise(input int lane);
+    int found;
+    found = -1;
+    for (int index = 0; index < tag_edges.size(); index++)
+      if (tag_edges[index] <= core_edge - 24)
+        found = index;
+    if (found < 0) begin
+      fail($sformatf("lane %0d ready with no tag since reset", lane));
+      return;
+    end
+    if (unread[lane])
+      fail($sformatf("lane %0d: status of the symbol ready at edge %0d never read", lane, unread_rise[lane]));
+    set_word(lane, core_edge, tag_seconds[found], 1'b1);
+    unread[lane] = STATUS_READS;
+    unread_rise[lane] = core_edge;
+  endtask
+
+  // a status read sampled at edge t returns the word as it stands after edge t + 3
+  task automatic check_status_word(input int lane, input bit own);
+    int request;
+    int taken;
+    bit second;
+    bit seen;
+    request = core_edge - 5;
+    if (request + 3 >= word_edge[lane]) begin
+      taken = word_edge[lane];
+      second = word_second[lane];
+      seen = word_seen[lane];
+    end else begin
+      taken = older_edge[lane];
+      second = older_second[lane];
+      seen = older_seen[lane];
+    end
+    if (fft_rd_data[6] !== second || fft_rd_data[15] !== seen)
+      fail($sformatf("lane %0d status %h: SECOND %b, expected %b with SEEN %b", lane, fft_rd_data[15:0],
+                     fft_rd_data[6], second, seen));
+    if (own && (fft_rd_data[255:16] !== '0 || fft_rd_data[7] !== 1'b0))
+      fail($sformatf("lane %0d status %h has bits outside its fields", lane, fft_rd_data));
+    checked_status++;
+    checked_second += int'(second);
+    if (unread[lane] && taken == unread_rise[lane])
+      unread[lane] = 1'b0;
+  endtask
+
+  // A lane whose ready symbol has not had its status read gets a status read at the next edge that the
+  // program leaves free. The model does not know of these reads, which no count or output but
+  // fft_rd_valid and fft_rd_data shows.
+  task automatic ask_status();
+    read_expect_t entry;
+    int lane;
+    if (fft_rd_en || rst_n !== 1'b1 || !(&core_reset_history[2:0]))
+      return;
+    for (int offset = 0; offset < LANES; offset++) begin
+      lane = (status_turn + offset) % LANES;
+      if (unread[lane] && !asked[lane]) begin
+        fft_rd_en = 1'b1;
+        fft_rd_lane = 2'd3;
+        fft_rd_addr = 9'(lane);
+        entry.edge_number = core_edge + 6;
+        entry.valid = 1'b1;
+        entry.data = '0;
+        entry.status = 1'b1;
+        entry.own = 1'b1;
+        entry.lane = lane;
+        read_expects.push_back(entry);
+        asked[lane] = 1'b1;
+        status_turn = lane + 1;
+        own_status_reads++;
+        return;
+      end
+    end
+  endtask
+
+  function automatic bit status_wanted();
+    for (int lane = 0; lane < LANES; lane++)
+      if (unread[lane])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic check_core();
     read_expect_t expect_now;
     bit valid_now;
+    bit own_now;
     logic [255:0] data_now;
 
     while (ready_expects.size() > 0 && ready_expects[0].edge_number <= core_edge) begin
@@ -241,13 +403,23 @@
       void'(ready_expects.pop_front());
     end
     valid_now = 1'b0;
+    own_now = 1'b0;
     data_now = '0;
+    expect_now.status = 1'b0;
     if (read_expects.size() > 0 && read_expects[0].edge_number < core_edge)
       fail("read expectation left behind");
     if (read_expects.size() > 0 && read_expects[0].edge_number == core_edge) begin
       expect_now = read_expects.pop_front();
       valid_now = expect_now.valid;
       data_now = expect_now.data;
+
+      // own status read: answered unless rst_n was low from two edges before the request to edge t + 3
+      if (expect_now.own) begin
+        own_now = 1'b1;
+        asked[expect_now.lane] = 1'b0;
+        valid_now = &core_reset_history[7:2];
+        data_now = fft_rd_data;
+      end
       checked_reads++;
       checked_valid += int'(valid_now);
     end
@@ -264,6 +436,11 @@
       fail($sformatf("fft_rd_valid %b, expected %b", fft_rd_valid, valid_now));
     if (fft_rd_data !== held_data)
       fail($sformatf("fft_rd_data %h, expected %h", fft_rd_data, held_data));
+    if (expect_now.status && valid_now)
+      check_status_word(expect_now.lane, own_now);
+    for (int lane = 0; lane < LANES; lane++)
+      if (fft_sym_ready[lane] === 1'b1 && previous_ready[lane] === 1'b0)
+        take_rise(lane);
 
     for (int slot = 0; slot < 4; slot++) begin
       if (latency_armed[slot] && marker_edge[latency_marker[slot]] >= 0 && core_edge > marker_edge[latency_marker[slot]]
@@ -276,7 +453,8 @@
         latency_armed[slot] = 1'b0;
       end
     end
-    if (read_latency_armed && read_request_edge >= 0 && core_edge > read_request_edge && fft_rd_valid) begin
+    if (read_latency_armed && read_request_edge >= 0 && core_edge > read_request_edge && fft_rd_valid
+        && !own_now) begin
       $display("FIGURE read_latency %0d", core_edge - read_request_edge);
       if (core_edge - read_request_edge != read_latency_expected)
         fail($sformatf("read latency %0d, specified %0d", core_edge - read_request_edge, read_latency_expected));
@@ -372,6 +550,9 @@
           entry.edge_number = core_edge + 6;
           entry.valid = misc[11];
           entry.data = payload;
+          entry.status = STATUS_READS && misc[1:0] == 2'd3 && int'(misc[10:2]) < LANES;
+          entry.own = 1'b0;
+          entry.lane = int'(misc[10:2]);
           read_expects.push_back(entry);
           if (misc[12])
             read_request_edge = core_edge + 1;
@@ -436,8 +617,10 @@
   endtask
 
   always @(negedge clk) begin
+    follow_tags();
     check_core();
     drive_core();
+    ask_status();
   end
 
   function automatic bit ring_idle();
@@ -622,6 +805,11 @@
       fail("read latency was never measured");
     $display("%0d vectors, %0d reads (%0d valid), %0d ring frames checked", checked_vectors, checked_reads,
              checked_valid, checked_responses);
+    $display("%0d status words checked for SECOND (%0d with SECOND 1, %0d by own reads), %0d reset unread",
+             checked_status, checked_second, own_status_reads, reset_symbols);
+    for (int lane = 0; lane < LANES; lane++)
+      if (unread[lane])
+        fail($sformatf("lane %0d: status of the symbol ready at edge %0d never read", lane, unread_rise[lane]));
     if (errors == 0 && finished)
       $display("BENCH PASS");
     else
@@ -630,7 +818,7 @@
   endtask
 
   always @(posedge clk) begin
-    if (finished && read_expects.size() == 0) begin
+    if (finished && read_expects.size() == 0 && !status_wanted()) begin
       repeat (10) @(posedge clk);
       finish_run();
     end
