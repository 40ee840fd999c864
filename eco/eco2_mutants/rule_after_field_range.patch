--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -192,10 +192,10 @@
 
   always_comb begin
     if (is_config) begin
-      if (h1_zero_tag) begin
-        status_code = ST_ZERO_TAG;
-      end else if (field_error) begin
+      if (field_error) begin
         status_code = ST_FIELD_RANGE;
+      end else if (h1_zero_tag) begin
+        status_code = ST_ZERO_TAG;
       end else if (active_error) begin
         status_code = ST_ENTRY_ACTIVE;
       end else begin
