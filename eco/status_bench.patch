--- a/tb/bfc_tb.sv
+++ b/tb/bfc_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns / 1ps
 
+// the case files of a patched copy lie in that copy, named by the bench's define
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 module bfc_tb;
 
   localparam int LANES = 3;
@@ -156,9 +161,9 @@
       $display("BENCH FAIL");
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, ".hex"}, program_memory);
+    $readmemh({`CASE_DIR, test_name, ".hex"}, program_memory);
     if (program_memory[0] === 'x || program_memory[0] == '0) begin
-      $display("ERROR cannot read tests/cases/%s.hex", test_name);
+      $display("ERROR cannot read %s%s.hex", `CASE_DIR, test_name);
       $display("BENCH FAIL");
       $finish;
     end
