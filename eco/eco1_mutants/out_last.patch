--- a/rtl/rre_egress.sv
+++ b/rtl/rre_egress.sv
@@ -568,7 +568,7 @@
   // port registers, so it acts at the first edge of a reset, which the registers alone
   // (loaded only at an edge) could not.
   assign out_valid = port_valid & reset_n;
-  assign out_last = port_last & out_valid;
+  assign out_last = port_last;
   assign out_data = port_data & {512{out_valid}};
 
   // checks
