--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -165,7 +165,7 @@
     end
   end
 
-  assign config_accept = is_config && !h1_zero_tag && !field_error && !active_error && !overlap_error;
+  assign config_accept = is_config && !field_error && !active_error && !overlap_error;
 
   // lane and address of the base slot
   logic [SLOT_W-1:0] base_slot;
