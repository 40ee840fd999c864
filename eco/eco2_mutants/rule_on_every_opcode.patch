--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -191,10 +191,10 @@
   logic [7:0] status_code;
 
   always_comb begin
-    if (is_config) begin
-      if (h1_zero_tag) begin
-        status_code = ST_ZERO_TAG;
-      end else if (field_error) begin
+    if (h1_zero_tag) begin
+      status_code = ST_ZERO_TAG;
+    end else if (is_config) begin
+      if (field_error) begin
         status_code = ST_FIELD_RANGE;
       end else if (active_error) begin
         status_code = ST_ENTRY_ACTIVE;
