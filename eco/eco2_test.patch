--- a/tb/rre_ref_pkg.sv
+++ b/tb/rre_ref_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] CODE_CHUNK_IDLE = 8'h04;
   localparam logic [7:0] CODE_BAD_OPCODE = 8'h05;
   localparam logic [7:0] CODE_LAST_LENGTH = 8'h06;
+  localparam logic [7:0] CODE_ZERO_TAG = 8'h07;
 
   localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
   localparam logic [63:0] POS_INF = 64'h7FF0_0000_0000_0000;
@@ -228,10 +229,20 @@
     logic [63:0] value[];
     bit known[];
 
+    // a STATUS for a CONFIG with a zero tag, and the code that the other checks give it
+    bit zero_tag;
+    logic [7:0] earlier_code;
+
+    // a STATUS 0x04 for an entry that a CONFIG with a zero tag left idle
+    bit left_idle;
+
     function new(bit result, logic [511:0] header, int length);
       this.result = result;
       this.header = header;
       this.length = length;
+      zero_tag = 1'b0;
+      earlier_code = '0;
+      left_idle = 1'b0;
       if (result) begin
         value = new[length];
         known = new[length];
@@ -282,6 +293,13 @@
 
     slot_t slot[];
 
+    // Entries and CONFIGs whose outcome would differ had a CONFIG with a zero tag been taken,
+    // so that a failure there can be put down to the rule
+    bit zero_tag_entry[16];
+    bit zero_tag_seen;
+    logic [111:0] zero_tag_header;
+    logic [111:0] zero_tag_next[$];
+
     // ingress packet in progress
     typedef enum {HEADER, DISCARD, DATA} state_e;
     state_e state;
@@ -297,6 +315,8 @@
     int out_beat;
     int results_checked;
     int packets_checked;
+    bit checked_zero_tag;
+    logic [7:0] checked_earlier_code;
 
     // bounds reached over the whole run, resets included
     int length_low;
@@ -344,7 +364,11 @@
         tag[c] = '0;
         short_flag[c] = 1'b0;
         long_flag[c] = 1'b0;
+        zero_tag_entry[c] = 1'b0;
       end
+      zero_tag_seen = 1'b0;
+      zero_tag_header = '0;
+      zero_tag_next.delete();
       state = HEADER;
       result = null;
       queue.delete();
@@ -364,7 +388,8 @@
       state = last ? HEADER : DISCARD;
     endfunction
 
-    function void config_header(logic [511:0] word, bit last);
+    // code and cause of the first CONFIG check that fails, code 0 when none does
+    function logic [7:0] config_check(logic [511:0] word, bit last, output string reason);
       int c;
       int b;
       int n;
@@ -373,34 +398,75 @@
       b = int'(word[47:32]);
       n = int'(word[63:48]);
       k = int'(word[79:64]);
+      reason = "";
 
-      if (!last || b % 8 != 0 || n == 0 || n > 512 || k == 0 || b + n > slots) begin
-        if (!last) begin
-          note_reject("config_not_one_beat");
-        end else if (b % 8 != 0) begin
-          note_reject("base_not_multiple_of_8");
-        end else if (n == 0) begin
-          note_reject("length_0");
-        end else if (n > 512) begin
-          note_reject("length_over_512");
-        end else if (k == 0) begin
-          note_reject("contributions_0");
-        end else begin
-          note_reject(b + n > 16'hFFFF ? "end_past_16_bits" : "end_past_last_slot");
-        end
-        status(CODE_FIELD_RANGE, '0, word, last);
-        return;
+      if (!last) begin
+        reason = "config_not_one_beat";
+      end else if (b % 8 != 0) begin
+        reason = "base_not_multiple_of_8";
+      end else if (n == 0) begin
+        reason = "length_0";
+      end else if (n > 512) begin
+        reason = "length_over_512";
+      end else if (k == 0) begin
+        reason = "contributions_0";
+      end else if (b + n > slots) begin
+        reason = b + n > 16'hFFFF ? "end_past_16_bits" : "end_past_last_slot";
+      end
+      if (reason != "") begin
+        return CODE_FIELD_RANGE;
       end
       if (active[c]) begin
-        note_reject(active_count() == 16 ? "entry_active_with_16_active" : "entry_active");
-        status(CODE_ENTRY_ACTIVE, '0, word, last);
-        return;
+        reason = active_count() == 16 ? "entry_active_with_16_active" : "entry_active";
+        return CODE_ENTRY_ACTIVE;
       end
       for (int other = 0; other < 16; other++) begin
         if (active[other] && b < base[other] + length[other] && base[other] < b + n) begin
-          note_reject("range_overlap");
-          status(CODE_RANGE_OVERLAP, '0, word, last);
-          return;
+          reason = "range_overlap";
+          return CODE_RANGE_OVERLAP;
+        end
+      end
+      return 8'h00;
+    endfunction
+
+    function void config_header(logic [511:0] word, bit last);
+      int c;
+      int b;
+      int n;
+      int k;
+      logic [7:0] code;
+      string reason;
+      rre_expected packet;
+      c = int'(word[11:8]);
+      b = int'(word[47:32]);
+      n = int'(word[63:48]);
+      k = int'(word[79:64]);
+      code = config_check(word, last, reason);
+
+      // a zero tag comes before every other check
+      if (word[111:80] == '0) begin
+        note_reject(code == 8'h00 ? "zero_tag" : {"zero_tag_over_", reason});
+        status(CODE_ZERO_TAG, '0, word, last);
+        packet = queue[queue.size() - 1];
+        packet.zero_tag = 1'b1;
+        packet.earlier_code = code;
+        zero_tag_entry[c] = 1'b1;
+        zero_tag_seen = 1'b1;
+        zero_tag_header = word[111:0];
+        return;
+      end
+      zero_tag_entry[c] = 1'b0;
+      if (code != 8'h00) begin
+        note_reject(reason);
+        status(code, '0, word, last);
+        return;
+      end
+      if (zero_tag_seen && (c == int'(zero_tag_header[11:8])
+                            || (b < int'(zero_tag_header[47:32]) + int'(zero_tag_header[63:48])
+                                && int'(zero_tag_header[47:32]) < b + n))) begin
+        zero_tag_next.push_back(word[111:0]);
+        if (zero_tag_next.size() > 16) begin
+          void'(zero_tag_next.pop_front());
         end
       end
 
@@ -437,10 +503,15 @@
 
     function void data_header(logic [511:0] word, bit last);
       logic [511:0] result_header;
+      rre_expected packet;
       chunk = int'(word[11:8]);
       if (!active[chunk]) begin
         note_reject("data_for_idle_entry");
         status(CODE_CHUNK_IDLE, '0, word, last);
+        if (zero_tag_entry[chunk]) begin
+          packet = queue[queue.size() - 1];
+          packet.left_idle = 1'b1;
+        end
         return;
       end
 
@@ -564,11 +635,22 @@
       bit expected_last;
       message = "";
       expected = '0;
+      checked_zero_tag = 1'b0;
+      checked_earlier_code = '0;
       if (queue.size() == 0) begin
         message = "egress beat with no packet expected";
+        if (zero_tag_status(word)) begin
+          message = {message, ", a STATUS 0x07 for a header that the zero tag rule does not reject"};
+        end else if (after_zero_tag_status(word)) begin
+          message = {message, ", a STATUS for a CONFIG taken after one with a zero tag"};
+        end else if (data_status(word)) begin
+          message = {message, ", a STATUS for a DATA header whose zero tag bits the rule must ignore"};
+        end
         return;
       end
       packet = queue[0];
+      checked_zero_tag = packet.zero_tag;
+      checked_earlier_code = packet.earlier_code;
       if (!packet.beat(out_beat, expected)) begin
         message = $sformatf("egress beat %0d of a RESULT before its results were computed", out_beat);
         return;
@@ -577,6 +659,17 @@
       if (word !== expected || last !== expected_last) begin
         message = $sformatf("egress beat %0d of %0d: expected last=%0d %h, seen last=%0d %h",
                             out_beat, packet.beats(), expected_last, expected, last, word);
+        if (packet.zero_tag) begin
+          message = {"STATUS 0x07 for a CONFIG with a zero tag expected: ", message};
+        end else if (out_beat == 0 && zero_tag_status(word)) begin
+          message = {"STATUS 0x07 for a header that the zero tag rule does not reject: ", message};
+        end else if (packet.left_idle) begin
+          message = {"DATA for an entry that a CONFIG with a zero tag left idle: ", message};
+        end else if (out_beat == 0 && after_zero_tag_status(word)) begin
+          message = {"STATUS for a CONFIG taken after one with a zero tag: ", message};
+        end else if (out_beat == 0 && data_status(word)) begin
+          message = {"STATUS for a DATA header whose zero tag bits the rule must ignore: ", message};
+        end
       end
       if (packet.result && out_beat > 0) begin
         staged = staged - 1;
@@ -596,6 +689,37 @@
       return queue.size() == 0 && state == HEADER;
     endfunction
 
+    function bit zero_tag_status(logic [511:0] word);
+      return word[7:0] == OP_STATUS && word[15:8] == CODE_ZERO_TAG;
+    endfunction
+
+    // A STATUS for a DATA header with zero tag bits that was not expected. Every DATA header of the
+    // bench has them, so this names the rule for any DATA packet wrongly rejected.
+    function bit data_status(logic [511:0] word);
+      return word[7:0] == OP_STATUS && word[71:64] == OP_DATA && word[175:144] == '0;
+    endfunction
+
+    function bit after_zero_tag_status(logic [511:0] word);
+      if (word[7:0] != OP_STATUS || !(word[15:8] inside {CODE_ENTRY_ACTIVE, CODE_RANGE_OVERLAP})) begin
+        return 1'b0;
+      end
+      foreach (zero_tag_next[k]) begin
+        if (zero_tag_next[k] == word[175:64]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // for a watchdog message: the packet that egress owes next, when the zero tag rule made it
+    function string owed_note();
+      if (queue.size() > 0 && queue[0].zero_tag && out_beat == 0) begin
+        return $sformatf(", the next a STATUS 0x07 for a CONFIG with a zero tag (header %h)",
+                         queue[0].header[175:64]);
+      end
+      return "";
+    endfunction
+
     // data beats of last packets taken at ingress and not yet sent at egress
     function void note_staged(int beats);
       staged = staged + beats;
--- a/tb/rre_stim_pkg.sv
+++ b/tb/rre_stim_pkg.sv
@@ -127,12 +127,19 @@
     int sent[16];
     int tag;
 
+    // Zero tags are drawn from a stream of their own, so the rest of the traffic is drawn as
+    // it would be without them.
+    rre_random zero_rng;
+    int zero_tag_percent;
+
     function new(rre_random rng, int slots);
       this.rng = rng;
       this.slots = slots;
       wide_percent = 10;
       special_percent = 2;
       tag = 0;
+      zero_rng = null;
+      zero_tag_percent = 0;
       reset();
     endfunction
 
@@ -154,12 +161,14 @@
       push_beat(config_word(chunk, first_slot, elements, packets, chunk_tag), 1'b1);
     endfunction
 
-    // a DATA packet of the elements in values; beats overrides the data beat count
-    function void send_data(int chunk, int peer, int beats = -1);
+    // a DATA packet of the elements in values; beats overrides the data beat count, and
+    // header_ones sets header bits that the block ignores
+    function void send_data(int chunk, int peer, int beats = -1, logic [511:0] header_ones = '0);
       logic [511:0] word;
       int count;
       count = beats < 0 ? beats_for(values.size()) : beats;
-      push_beat(data_word(chunk, peer), count == 0);
+      word = data_word(chunk, peer) | header_ones;
+      push_beat(word, count == 0);
       for (int k = 0; k < count; k++) begin
         word = '0;
         for (int j = 0; j < 8; j++) begin
@@ -178,6 +187,33 @@
       end
     endfunction
 
+    function bit zero_tag_drawn();
+      return zero_rng != null && zero_tag_percent > 0 && zero_rng.chance(zero_tag_percent);
+    endfunction
+
+    function logic [31:0] tag_or_zero(logic [31:0] chunk_tag);
+      return zero_tag_drawn() ? 32'h0 : chunk_tag;
+    endfunction
+
+    // A CONFIG with a zero tag on a free entry and range where there is one, so that any other
+    // tag would be accepted. Its fields come from the zero tag stream and the table view is
+    // left alone, so the traffic after it is drawn as it would be without it.
+    function void send_zero_tag_config(int max_length, int max_contributions);
+      int chunk;
+      int first_slot;
+      int elements;
+      chunk = zero_rng.range(0, 15);
+      for (int tries = 0; tries < 16 && active[chunk]; tries++) begin
+        chunk = (chunk + 1) % 16;
+      end
+      elements = zero_rng.range(1, max_length);
+      first_slot = 8 * zero_rng.range(0, (slots - elements) / 8);
+      for (int tries = 0; tries < 40 && overlaps(first_slot, elements); tries++) begin
+        first_slot = 8 * zero_rng.range(0, (slots - elements) / 8);
+      end
+      send_config(chunk, first_slot, elements, zero_rng.range(1, max_contributions), 32'h0);
+    endfunction
+
     function int active_count();
       int count;
       count = 0;
@@ -226,6 +262,9 @@
           contributions[chunk] = rng.range(1, max_contributions);
           sent[chunk] = 0;
           tag = tag + 1;
+          if (zero_tag_drawn()) begin
+            send_config(chunk, first_slot, elements, contributions[chunk], 32'h0);
+          end
           send_config(chunk, first_slot, elements, contributions[chunk], 32'(tag));
           return;
         end
@@ -255,24 +294,24 @@
       case (rng.range(0, 6))
         0: begin
           if (active[chunk]) begin
-            send_config(chunk, base[chunk], 8, 1, 32'hDEAD);
+            send_config(chunk, base[chunk], 8, 1, tag_or_zero(32'hDEAD));
           end else begin
-            send_config(chunk, 8 * rng.range(0, slots / 8), 0, 1, 32'hDEAD);
+            send_config(chunk, 8 * rng.range(0, slots / 8), 0, 1, tag_or_zero(32'hDEAD));
           end
         end
         1: begin
           for (int c = 0; c < 16; c++) begin
             if (active[c] && !active[chunk]) begin
-              send_config(chunk, base[c], 8, 1, 32'hBEEF);
+              send_config(chunk, base[c], 8, 1, tag_or_zero(32'hBEEF));
               return;
             end
           end
-          send_config(chunk, 8 * rng.range(0, 2 * slots), 513 + rng.range(0, 100), 1, 32'hBEEF);
+          send_config(chunk, 8 * rng.range(0, 2 * slots), 513 + rng.range(0, 100), 1, tag_or_zero(32'hBEEF));
         end
-        2: send_config(chunk, 8 * rng.range(0, slots / 8) + rng.range(1, 7), 8, 1, 32'hF00D);
-        3: send_config(chunk, 0, 8, 0, 32'hF00D);
+        2: send_config(chunk, 8 * rng.range(0, slots / 8) + rng.range(1, 7), 8, 1, tag_or_zero(32'hF00D));
+        3: send_config(chunk, 0, 8, 0, tag_or_zero(32'hF00D));
         4: begin
-          push_beat(config_word(chunk, 0, 8, 1, 32'hCAFE), 1'b0);
+          push_beat(config_word(chunk, 0, 8, 1, tag_or_zero(32'hCAFE)), 1'b0);
           push_beat(rng.word512(), 1'b1);
         end
         5: begin
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -83,6 +83,7 @@
   rre_random port_rng;
   rre_random host_rng;
   rre_random idle_rng;
+  rre_random zero_rng;
   rre_traffic traffic;
 
   // stimulus controls
@@ -141,6 +142,13 @@
   int capture_tag = 0;
   int capture_length = 0;
 
+  // STATUS packets 0x07 that left and matched the scoreboard
+  int zero_tag_statuses = 0;
+
+  // ingress cycles of headers that a test waits for
+  logic [511:0] watch_word[$];
+  longint watch_cycle[$];
+
   // directed vectors from the reference model
   logic [515:0] case_words[CASE_WORDS];
   beat_t file_expected[$];
@@ -254,6 +262,11 @@
         // ingress before egress, so results are known when they leave
         if (in_valid && in_ready) begin
           data_beat = sb.ingress(in_data, in_last);
+          foreach (watch_word[k]) begin
+            if (watch_cycle[k] < 0 && in_data === watch_word[k]) begin
+              watch_cycle[k] = core_cycle;
+            end
+          end
           if (data_beat) begin
             if (first_data_cycle < 0) begin
               first_data_cycle = core_cycle;
@@ -271,8 +284,22 @@
           if (message != "") begin
             fail(message);
           end
+          if (out_last && sb.checked_zero_tag) begin
+            zero_tag_statuses = zero_tag_statuses + 1;
+          end
           if (file_expected.size() > 0) begin
             beat = file_expected.pop_front();
+
+            // The vector files were written before the zero tag rule, so there a CONFIG with a zero tag
+            // gets the code of the checks after it. The scoreboard has judged the code already.
+            if (sb.checked_zero_tag) begin
+              if (sb.checked_earlier_code == 8'h00) begin
+                fail("the vector file accepts a CONFIG with tag 0 and must be written again");
+              end
+              if (beat.data[15:8] === sb.checked_earlier_code) begin
+                beat.data[15:8] = CODE_ZERO_TAG;
+              end
+            end
             if (beat.data !== out_data || beat.last !== out_last || beat.data !== expected) begin
               fail($sformatf("egress beat %0d differs from the vector file: file last=%b %h, seen %h, scoreboard %h",
                              file_checked, beat.last, beat.data, out_data, expected));
@@ -335,8 +362,8 @@
     end else if (presenting || traffic.queue.size() > 0 || !sb.idle() || sb.queue.size() > 0) begin
       idle_cycles = idle_cycles + 1;
       if (idle_cycles > WATCHDOG_CYCLES) begin
-        fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats to send, %0d packets expected",
-                       WATCHDOG_CYCLES, traffic.queue.size() + presenting, sb.queue.size()));
+        fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats to send, %0d packets expected%s",
+                       WATCHDOG_CYCLES, traffic.queue.size() + presenting, sb.queue.size(), sb.owed_note()));
       end
     end
     if (core_cycle > MAX_CYCLES) begin
@@ -495,18 +522,58 @@
     rst_host_n = 1'b1;
   endtask
 
-  // core reset in mid-traffic; new traffic waits at the port so it goes in the first cycle after
+  // Core reset in mid-traffic. New traffic waits at the port so it goes in the first cycle after,
+  // and its first header is a CONFIG with a zero tag, whose STATUS must leave before we go on.
   task automatic core_reset_with_restart(real offset, int cycles);
+    int statuses_before;
+    bit reached;
     fork
       core_reset(offset, cycles);
       begin
         while (core_low_edges < 4) begin
           @(posedge clk_core);
         end
+        statuses_before = zero_tag_statuses;
         traffic.reset();
+        traffic.send_zero_tag_config(128, 4);
         traffic.generate_packets(20, 5, 5, 128, 3, 4);
       end
     join
+
+    reached = 1'b0;
+    for (int waited = 0; waited < 5000 && !reached; waited++) begin
+      @(posedge clk_core);
+      reached = zero_tag_statuses > statuses_before;
+    end
+    wait_for("STATUS 0x07 for the first header after core reset", reached);
+  endtask
+
+  // Egress held until a CONFIG with a zero tag waits for its STATUS and another is offered at
+  // ingress, so the core reset that follows finds both in flight
+  task automatic zero_tag_in_flight();
+    bit accepted;
+    bit offered;
+    int owed;
+    wait_quiet();
+    ready_mode = READY_LOW;
+    for (int k = 0; k < ORDER_BURST; k++) begin
+      traffic.send_zero_tag_config(128, 4);
+    end
+
+    accepted = 1'b0;
+    offered = 1'b0;
+    for (int waited = 0; waited < 5000 && !(accepted && offered); waited++) begin
+      after_edge();
+      offered = in_valid && in_ready !== 1'b1 && in_data[7:0] == OP_CONFIG && in_data[111:80] == '0;
+      owed = 0;
+      foreach (sb.queue[k]) begin
+        owed = owed + sb.queue[k].zero_tag;
+      end
+      accepted = owed > 0;
+    end
+    wait_for("a CONFIG with a zero tag owed its STATUS and another offered", accepted && offered);
+    $display("zero tag in flight: %0d STATUS packets 0x07 owed and %0d CONFIGs with a zero tag not taken at core reset",
+             owed, traffic.queue.size() + presenting);
   endtask
 
   // vector files
@@ -633,7 +700,7 @@
       gap_mode = round == 3 ? GAP_RANDOM : GAP_NONE;
       ready_mode = round >= 2 ? READY_RANDOM : READY_HIGH;
       for (int c = 0; c < ORDER_CHUNKS; c++) begin
-        traffic.send_config(c, bases[c], lengths[c], peers[c], 32'(round * 256 + c));
+        traffic.send_config(c, bases[c], lengths[c], peers[c], 32'(round * 256 + c + 1));
       end
 
       // packet order: peer by peer, chunk by chunk with peers reversed, then shuffled
@@ -672,21 +739,21 @@
     end
     wait_quiet();
 
-    // every round gives the same bits
+    // every round gives the same bits; tags start at 1, since a CONFIG with a zero tag is rejected
     compared = 0;
     for (int round = 1; round < ORDER_ROUNDS; round++) begin
       for (int c = 0; c < ORDER_CHUNKS; c++) begin
-        if (!captured.exists(round * 256 + c) || !captured.exists(c)) begin
+        if (!captured.exists(round * 256 + c + 1) || !captured.exists(c + 1)) begin
           fail($sformatf("no RESULT captured for round %0d chunk %0d", round, c));
         end
-        if (captured[round * 256 + c].size() != lengths[c] || captured[c].size() != lengths[c]) begin
+        if (captured[round * 256 + c + 1].size() != lengths[c] || captured[c + 1].size() != lengths[c]) begin
           fail($sformatf("round %0d chunk %0d: RESULT with %0d and %0d values", round, c,
-                         captured[round * 256 + c].size(), captured[c].size()));
+                         captured[round * 256 + c + 1].size(), captured[c + 1].size()));
         end
         for (int i = 0; i < lengths[c]; i++) begin
-          if (captured[round * 256 + c][i] !== captured[c][i]) begin
+          if (captured[round * 256 + c + 1][i] !== captured[c + 1][i]) begin
             fail($sformatf("round %0d chunk %0d element %0d: %h, round 0 gave %h", round, c, i,
-                           captured[round * 256 + c][i], captured[c][i]));
+                           captured[round * 256 + c + 1][i], captured[c + 1][i]));
           end
         end
         compared = compared + lengths[c];
@@ -763,7 +830,9 @@
 
     // random mix with many errors
     traffic.reset();
+    traffic.zero_tag_percent = 15;
     traffic.generate_packets(250, 25, 20, 64, 4, 6);
+    traffic.zero_tag_percent = 0;
 
     // All 16 entries active over every slot. The next CONFIG finds its entry active, which comes
     // before its overlap, and one with a length of 0 is out of range before either.
@@ -772,6 +841,8 @@
     end
     traffic.send_config(7, 64 * 7, 8, 1, 32'h5110);
     traffic.send_config(12, 64 * 12, 0, 1, 32'h5111);
+    traffic.send_config(7, 64 * 7, 8, 1, 32'h0);
+    traffic.send_config(12, 64 * 12, 0, 1, 32'h0);
     for (int c = 15; c >= 0; c--) begin
       traffic.fill_values(64, 10, 5);
       traffic.send_data(c, 2);
@@ -783,9 +854,17 @@
       fail($sformatf("the chunk table held at most %0d active entries, and no CONFIG met a full table",
                      sb.active_high));
     end
+    if (!sb.rejected.exists("zero_tag_over_entry_active_with_16_active")) begin
+      fail("no CONFIG with tag 0 met a full table");
+    end
+    // every third header is a CONFIG with a zero tag, so some of those wait at ingress too
     ready_mode = READY_LOW;
     for (int k = 0; k < ORDER_BURST; k++) begin
-      traffic.push_beat(512'(8'h40 + k), 1'b1);
+      if (k % 3 == 2) begin
+        traffic.push_beat(config_word(k % 16, 8 * k, 8, 1, 32'h0), 1'b1);
+      end else begin
+        traffic.push_beat(512'(8'h40 + k), 1'b1);
+      end
     end
     wait_core(400);
     if (traffic.queue.size() + presenting == 0) begin
@@ -794,6 +873,211 @@
     $display("BOUNDS order queue full: %0d of %0d single-beat headers held at ingress after 400 cycles of out_ready low",
              traffic.queue.size() + presenting, ORDER_BURST);
     ready_mode = READY_RANDOM;
+
+    zero_tag_cases();
+  endtask
+
+  // CONFIG headers with a zero tag against each of the other checks, and the headers that the rule
+  // leaves alone. The chunk table must be idle at the start.
+  task automatic zero_tag_cases();
+    int ready_before;
+    int gap_before;
+    logic [511:0] word;
+    logic [511:0] ignored;
+    logic [7:0] near_config[8] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81};
+    logic [31:0] accepted_tags[$];
+    string reasons[16] = '{"zero_tag", "zero_tag_over_config_not_one_beat", "zero_tag_over_base_not_multiple_of_8",
+                           "zero_tag_over_length_0", "zero_tag_over_length_over_512",
+                           "zero_tag_over_contributions_0", "zero_tag_over_end_past_last_slot",
+                           "zero_tag_over_end_past_16_bits", "zero_tag_over_entry_active",
+                           "zero_tag_over_range_overlap", "base_not_multiple_of_8", "length_0", "length_over_512",
+                           "contributions_0", "end_past_last_slot", "end_past_16_bits"};
+
+    ready_before = ready_mode;
+    gap_before = gap_mode;
+    wait_quiet();
+    if (sb.active_count() != 0) begin
+      fail($sformatf("the tag cases need an idle chunk table, %0d entries are active", sb.active_count()));
+    end
+    captured.delete();
+    ignored = '0;
+    ignored[511:112] = '1;
+
+    // valid fields; the entry stays idle, so the DATA packet after it is discarded
+    traffic.send_config(2, 0, 8, 1, 32'h0);
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(2, 0);
+
+    // Each field out of range, with a zero tag and then with a tag. The out-of-range CONFIGs of the
+    // errors vector file carry a zero tag, so without the second set some causes of 0x03 go unsent.
+    for (int with_tag = 0; with_tag < 2; with_tag++) begin
+      traffic.send_config(2, 3, 8, 1, 32'(with_tag << 8));
+      traffic.send_config(2, 0, 0, 1, 32'(with_tag << 8));
+      traffic.send_config(2, 0, 513, 1, 32'(with_tag << 8));
+      traffic.send_config(2, 0, 8, 0, 32'(with_tag << 8));
+      traffic.send_config(2, SLOTS - 8, 16, 1, 32'(with_tag << 8));
+      traffic.send_config(2, 16'hFFF8, 16, 1, 32'(with_tag << 8));
+      traffic.send_config(2, 16'hFFF8, 8, 1, 32'(with_tag << 8));
+    end
+
+    // an active entry and an overlap; the entry keeps its length and tag
+    traffic.send_config(3, 64, 16, 2, 32'hA5C3_3C5A);
+    traffic.send_config(3, 64, 16, 2, 32'h0);
+    traffic.send_config(3, 512, 8, 1, 32'h0);
+    traffic.send_config(4, 72, 8, 1, 32'h0);
+    traffic.send_config(3, 65, 8, 0, 32'h0);
+    for (int peer = 0; peer < 2; peer++) begin
+      traffic.fill_values(16, 10, 5);
+      traffic.send_data(3, peer);
+    end
+    accepted_tags.push_back(32'hA5C3_3C5A);
+
+    // Packets of more than one beat. The beats after the header are a CONFIG, a DATA header for
+    // an active entry and a CONFIG with in_last, and each would change the table if it were taken.
+    traffic.send_config(7, 192, 8, 2, 32'h0000_C000);
+    traffic.push_beat(config_word(5, 128, 8, 1, 32'h0), 1'b0);
+    traffic.push_beat(config_word(5, 128, 8, 1, 32'h5A5A_0001), 1'b0);
+    traffic.push_beat(data_word(7, 50), 1'b0);
+    traffic.push_beat(rng.word512(), 1'b0);
+    traffic.push_beat(config_word(6, 136, 8, 1, 32'h5A5A_0002), 1'b1);
+    traffic.push_beat(config_word(5, 128, 0, 1, 32'h0), 1'b0);
+    traffic.push_beat(config_word(5, 128, 8, 1, 32'h5A5A_0003), 1'b1);
+    for (int c = 5; c <= 6; c++) begin
+      traffic.fill_values(8, 10, 5);
+      traffic.send_data(c, 0);
+    end
+    for (int peer = 0; peer < 2; peer++) begin
+      traffic.fill_values(8, 10, 5);
+      traffic.send_data(7, peer);
+    end
+    accepted_tags.push_back(32'h0000_C000);
+
+    // Every single tag bit is accepted, so a compare on fewer than the 32 bits fails one of them.
+    // Bit 79 (contributions 0x8001) and the ignored bits from 112 up are set around a zero tag.
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      traffic.send_config(6, 256, 8, 1, 32'h1 << bit_index);
+      traffic.fill_values(8, 10, 5);
+      traffic.send_data(6, 0);
+      accepted_tags.push_back(32'h1 << bit_index);
+    end
+    word = config_word(6, 256, 8, 16'h8001, 32'h0) | ignored;
+    traffic.push_beat(word, 1'b1);
+    word = config_word(6, 256, 8, 1, 32'hFFFF_FFFF) | ignored;
+    traffic.push_beat(word, 1'b1);
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(6, 0);
+    accepted_tags.push_back(32'hFFFF_FFFF);
+
+    // DATA headers with zero tag bits, and with the bits that a CONFIG's fields would use set
+    traffic.send_config(8, 320, 16, 3, 32'h8000_0001);
+    word = ignored;
+    word[79:32] = '1;
+    traffic.fill_values(16, 10, 5);
+    traffic.send_data(8, 0, -1, word);
+    word = ignored;
+    word[111:80] = '1;
+    traffic.fill_values(16, 10, 5);
+    traffic.send_data(8, 1, -1, word);
+    traffic.send_data(8, 2, 0, ignored);
+    accepted_tags.push_back(32'h8000_0001);
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(9, 0);
+
+    // opcodes a bit away from CONFIG, with a zero tag and valid CONFIG fields
+    foreach (near_config[k]) begin
+      word = config_word(9, 384, 8, 1, 32'h0);
+      word[7:0] = near_config[k];
+      traffic.push_beat(word, k != 3);
+      if (k == 3) begin
+        traffic.push_beat(config_word(9, 384, 8, 1, 32'h0), 1'b1);
+      end
+    end
+
+    // A zero tag, then at once a valid CONFIG for the same entry or the same slots, and the other way
+    // round. The seven must go in at consecutive edges, or the case was not made.
+    gap_mode = GAP_NONE;
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    watch_word.delete();
+    watch_cycle.delete();
+    watch_word.push_back(config_word(10, 384, 24, 2, 32'h0));
+    watch_word.push_back(config_word(10, 384, 24, 2, 32'h0000_0300));
+    watch_word.push_back(config_word(11, 448, 8, 1, 32'h0));
+    watch_word.push_back(config_word(12, 448, 8, 1, 32'h0003_0000));
+    watch_word.push_back(config_word(13, 512, 8, 1, 32'h0300_0000));
+    watch_word.push_back(config_word(13, 512, 8, 1, 32'h0));
+    watch_word.push_back(config_word(14, 512, 8, 1, 32'h0));
+    foreach (watch_word[k]) begin
+      traffic.push_beat(watch_word[k], 1'b1);
+      watch_cycle.push_back(-1);
+    end
+    for (int peer = 0; peer < 2; peer++) begin
+      traffic.fill_values(24, 10, 5);
+      traffic.send_data(10, peer);
+    end
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(12, 0);
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(13, 0);
+    accepted_tags.push_back(32'h0000_0300);
+    accepted_tags.push_back(32'h0003_0000);
+    accepted_tags.push_back(32'h0300_0000);
+    wait_sent();
+    foreach (watch_cycle[k]) begin
+      if (watch_cycle[k] != watch_cycle[0] + k) begin
+        fail($sformatf("back-to-back case not made: CONFIG %0d of the seven went in at cycle %0d, the first at %0d",
+                       k, watch_cycle[k], watch_cycle[0]));
+      end
+    end
+    watch_word.delete();
+
+    // With egress stalled: a RESULT, its STATUS 0x06, and then a zero tag CONFIG for the entry that
+    // the RESULT freed. Its STATUS must leave after both.
+    ready_mode = READY_LOW;
+    traffic.send_config(15, 576, 16, 1, 32'h7FFF_FFFF);
+    traffic.fill_values(8, 10, 5);
+    traffic.send_data(15, 0);
+    traffic.send_config(15, 576, 16, 1, 32'h0);
+    traffic.fill_values(16, 10, 5);
+    traffic.send_data(15, 1);
+    traffic.send_config(15, 576, 16, 1, 32'h0000_0003);
+    traffic.fill_values(16, 10, 5);
+    traffic.send_data(15, 0);
+    accepted_tags.push_back(32'h7FFF_FFFF);
+    accepted_tags.push_back(32'h0000_0003);
+    for (int waited = 0; waited < 2000 && (traffic.queue.size() > 0 || presenting); waited++) begin
+      @(posedge clk_core);
+    end
+    wait_core(20);
+    ready_mode = READY_HIGH;
+    wait_quiet();
+
+    // the scoreboard's view, from the packets that left
+    foreach (reasons[k]) begin
+      if (!sb.rejected.exists(reasons[k])) begin
+        fail($sformatf("case %s not reached", reasons[k]));
+      end
+    end
+    foreach (accepted_tags[k]) begin
+      if (!captured.exists(int'(accepted_tags[k]))) begin
+        fail($sformatf("no RESULT left for the CONFIG with tag %h, which the zero tag rule accepts", accepted_tags[k]));
+      end
+    end
+    $display("zero tag cases: %0d CONFIGs with a tag accepted and left as RESULTs", accepted_tags.size());
+    ready_mode = ready_before;
+    gap_mode = gap_before;
+  endtask
+
+  task automatic test_zero_tag();
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    gap_mode = GAP_RANDOM;
+    zero_tag_cases();
+
+    // random traffic with zero tags on new chunks and on errors
+    traffic.reset();
+    traffic.zero_tag_percent = 30;
+    traffic.generate_packets(200, 25, 10, 64, 4, 6);
   endtask
 
   task automatic test_stalls();
@@ -981,6 +1265,12 @@
       wait_core(rng.range(50, 600));
       core_reset_with_restart(0.05 + 0.3 * k, 16 + k);
     end
+
+    // CONFIGs with a zero tag taken and offered
+    zero_tag_in_flight();
+    #(core_period * 0.2);
+    ready_mode = READY_RANDOM;
+    core_reset_with_restart(-0.3, 16);
   endtask
 
   task automatic test_reset_host();
@@ -1019,6 +1309,15 @@
         join
       end
     end
+
+    // CONFIGs with a zero tag taken and offered
+    zero_tag_in_flight();
+    #(core_period * 0.2);
+    ready_mode = READY_RANDOM;
+    fork
+      host_reset(0.4, 16);
+      core_reset_with_restart(-0.3, 16);
+    join
   endtask
 
   task automatic test_random();
@@ -1029,6 +1328,7 @@
     traffic.wide_percent = rng.range(0, 60);
     traffic.special_percent = rng.range(0, 10);
     traffic.reset();
+    traffic.zero_tag_percent = 10;
     traffic.generate_packets(150, 5, 5, 512, 6, 8);
     wait_sent();
     ready_percent = rng.range(20, 100);
@@ -1115,7 +1415,9 @@
     port_rng = new(seed, 2);
     host_rng = new(seed, 3);
     idle_rng = new(seed, 4);
+    zero_rng = new(seed, 5);
     traffic = new(rng, SLOTS);
+    traffic.zero_rng = zero_rng;
     $display("test=%s seed=%0d core %0.3f ns host %0.3f ns LANES=%0d", test_name, seed, core_period, host_period,
              LANES);
 
@@ -1151,6 +1453,7 @@
       "orders": test_orders();
       "extremes": test_extremes();
       "errors": test_errors();
+      "zero_tag": test_zero_tag();
       "stalls": test_stalls();
       "odd_lengths": test_odd_lengths();
       "gaps": test_gaps();
