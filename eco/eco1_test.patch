--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -211,6 +211,12 @@
     end
 
     if (core_armed) begin
+      // no stale beat while out_valid is low, in reset too
+      if (out_valid !== 1'b1 && (out_last !== 1'b0 || out_data !== '0)) begin
+        fail($sformatf("out_last and out_data not 0 while out_valid is low: out_valid=%b out_last=%b out_data=%h (edge %0d after reset fall, %0d after rise)",
+                       out_valid, out_last, out_data, core_low_edges, core_high_edges));
+      end
+
       if (core_window) begin
         if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
           fail($sformatf("in_ready=%b out_valid=%b during core reset (edge %0d after fall, %0d after rise)",
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -1,4 +1,4 @@
-// Four-state start from unknown: no control output may be X once reset has acted
+// Four-state start from unknown: no control output or egress beat may be X once reset has acted
 module xcheck_tb;
   import rre_ref_pkg::*;
 
@@ -59,11 +59,11 @@
   // checked from the third edge of each reset on
   always @(posedge clk_core) begin
     core_edges = core_edges + 1;
-    if (core_edges >= 3 && $isunknown({in_ready, out_valid, out_last, scan_out_core})) begin
+    if (core_edges >= 3 && $isunknown({in_ready, out_valid, out_last, out_data, scan_out_core})) begin
       failures = failures + 1;
       if (failures <= 10) begin
-        $display("X at core edge %0d: in_ready=%b out_valid=%b out_last=%b scan_out_core=%b", core_edges, in_ready,
-                 out_valid, out_last, scan_out_core);
+        $display("X at core edge %0d: in_ready=%b out_valid=%b out_last=%b scan_out_core=%b out_data=%h", core_edges,
+                 in_ready, out_valid, out_last, scan_out_core, out_data);
       end
     end
     if (out_valid === 1'b1 && out_ready && out_last === 1'b1) begin
@@ -132,7 +132,7 @@
     if (failures == 0) begin
       $display("XCHECK PASS");
     end else begin
-      $error("XCHECK FAIL: %0d unknown control outputs", failures);
+      $error("XCHECK FAIL: %0d unknown outputs", failures);
     end
     $finish;
   end
