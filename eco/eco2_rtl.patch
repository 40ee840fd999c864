--- a/rtl/rre_pkg.sv
+++ b/rtl/rre_pkg.sv
@@ -46,6 +46,7 @@
   localparam logic [7:0] ST_CHUNK_IDLE = 8'h04;
   localparam logic [7:0] ST_BAD_OPCODE = 8'h05;
   localparam logic [7:0] ST_LAST_LENGTH = 8'h06;
+  localparam logic [7:0] ST_ZERO_TAG = 8'h07;
 
   // one element on its way to a lane
   typedef struct packed {
--- a/rtl/rre_tracker.sv
+++ b/rtl/rre_tracker.sv
@@ -69,6 +69,7 @@
   logic [111:0]        h1_header;
   logic                h1_last;
   logic [16:0]         h1_limit;
+  logic                h1_zero_tag;
   logic                h1_gated_clk;
 
   rre_clock_gate u_h1_gate (
@@ -92,6 +93,15 @@
     end
   end
 
+  // The zero tag compare is made a cycle early and held in a flop of its own, to keep
+  // it out of the decision cycle. The flop loads at every edge, with no reset and no
+  // enable, because that is what a spare flop on the core clock gives. This is safe,
+  // since it is read only while h1_valid is high, after an edge at which header_valid
+  // was high and h1_header took the same header.
+  always_ff @(posedge clk) begin
+    h1_zero_tag <= header[111:80] == 32'd0;
+  end
+
   // header fields
   logic [7:0]          opcode;
   logic [CHUNK_W-1:0]  chunk;
@@ -155,7 +165,7 @@
     end
   end
 
-  assign config_accept = is_config && !field_error && !active_error && !overlap_error;
+  assign config_accept = is_config && !h1_zero_tag && !field_error && !active_error && !overlap_error;
 
   // lane and address of the base slot
   logic [SLOT_W-1:0] base_slot;
@@ -182,7 +192,9 @@
 
   always_comb begin
     if (is_config) begin
-      if (field_error) begin
+      if (h1_zero_tag) begin
+        status_code = ST_ZERO_TAG;
+      end else if (field_error) begin
         status_code = ST_FIELD_RANGE;
       end else if (active_error) begin
         status_code = ST_ENTRY_ACTIVE;
@@ -337,4 +349,7 @@
   no_error_during_header: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     h1_valid |-> !length_error_valid);
 
+  zero_tag_of_header: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    h1_valid |-> h1_zero_tag == (tag == 32'd0));
+
 endmodule
