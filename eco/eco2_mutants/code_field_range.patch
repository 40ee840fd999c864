--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -193,7 +193,7 @@
   always_comb begin
     if (is_config) begin
       if (h1_zero_tag) begin
-        status_code = ST_ZERO_TAG;
+        status_code = ST_FIELD_RANGE;
       end else if (field_error) begin
         status_code = ST_FIELD_RANGE;
       end else if (active_error) begin
