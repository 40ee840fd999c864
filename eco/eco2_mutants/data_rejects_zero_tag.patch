--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -182,7 +182,7 @@
   logic data_last;
   logic [6:0] data_beats;
 
-  assign data_accept = is_data && entry_state.active;
+  assign data_accept = is_data && !h1_zero_tag && entry_state.active;
   assign data_first = entry_state.count == '0;
   assign data_last = entry_state.count == entry_last_count;
   assign data_beats = 7'((11'(entry_length) + 11'd7) >> 3);
