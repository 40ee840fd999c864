--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -99,7 +99,7 @@
   // since it is read only while h1_valid is high, after an edge at which header_valid
   // was high and h1_header took the same header.
   always_ff @(posedge clk) begin
-    h1_zero_tag <= header[111:80] == 32'd0;
+    h1_zero_tag <= header[111:81] == 31'd0;
   end
 
   // header fields
