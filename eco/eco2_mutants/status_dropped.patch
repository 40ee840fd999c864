--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -229,7 +229,7 @@
   assign commit_config = h1_valid && config_accept;
   assign commit_data = h1_valid && data_accept;
   assign commit_result = commit_data && data_last;
-  assign commit_status = h1_valid && !config_accept && !data_accept;
+  assign commit_status = h1_valid && !config_accept && !data_accept && !(is_config && h1_zero_tag);
 
   assign order_valid = commit_result || commit_status;
   assign order_result = commit_result;
