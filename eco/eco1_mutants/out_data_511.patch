--- a/rtl/rre_egress.sv
+++ b/rtl/rre_egress.sv
@@ -569,7 +569,7 @@
   // (loaded only at an edge) could not.
   assign out_valid = port_valid & reset_n;
   assign out_last = port_last & out_valid;
-  assign out_data = port_data & {512{out_valid}};
+  assign out_data = port_data & ({512{out_valid}} | (512'(1) << 511));
 
   // checks
   order_never_written_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
