--- a/rtl/rre_egress.sv
+++ b/rtl/rre_egress.sv
@@ -563,9 +563,13 @@
     end
   end
 
+  // From ECO 1 on, the beat's fields read 0 at every edge at which no beat is offered:
+  // between packets, in gaps, in reset and from power-up reset on. The gate follows the
+  // port registers, so it acts at the first edge of a reset, which the registers alone
+  // (loaded only at an edge) could not.
   assign out_valid = port_valid & reset_n;
-  assign out_last = port_last;
-  assign out_data = port_data;
+  assign out_last = port_last & out_valid;
+  assign out_data = port_data & {512{out_valid}};
 
   // checks
   order_never_written_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
