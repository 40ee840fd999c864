// Testbench reference: grid arithmetic, chunk table and the expected egress packets
package rre_ref_pkg;

  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_DATA = 8'h02;
  localparam logic [7:0] OP_RESULT = 8'h81;
  localparam logic [7:0] OP_STATUS = 8'h82;

  localparam logic [7:0] CODE_ENTRY_ACTIVE = 8'h01;
  localparam logic [7:0] CODE_RANGE_OVERLAP = 8'h02;
  localparam logic [7:0] CODE_FIELD_RANGE = 8'h03;
  localparam logic [7:0] CODE_CHUNK_IDLE = 8'h04;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'h05;
  localparam logic [7:0] CODE_LAST_LENGTH = 8'h06;
  localparam logic [7:0] CODE_ZERO_TAG = 8'h07;

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] POS_INF = 64'h7FF0_0000_0000_0000;
  localparam logic [63:0] NEG_INF = 64'hFFF0_0000_0000_0000;

  // one slot's window top, bins and flags
  typedef struct packed {
    logic [5:0] top;
    logic signed [63:0] bin0;
    logic signed [63:0] bin1;
    logic signed [63:0] bin2;
    logic nan;
    logic pinf;
    logic ninf;
  } slot_t;

  function automatic slot_t slot_fresh();
    slot_t slot;
    slot = '0;
    slot.top = 6'd2;
    return slot;
  endfunction

  // bits 40p+39 to 40p of significand x 2^(shifted-1)
  function automatic logic [39:0] grid_slice(logic [52:0] significand, int shifted, int position);
    logic [127:0] wide;
    int offset;
    wide = {75'd0, significand};
    offset = shifted - 1 - 40 * position;
    if (offset >= 40 || offset <= -53) begin
      return '0;
    end
    if (offset >= 0) begin
      wide = wide << offset;
    end else begin
      wide = wide >> (-offset);
    end
    return wide[39:0];
  endfunction

  function automatic slot_t slot_add(slot_t slot, logic [63:0] value);
    logic sign;
    int exponent;
    int shifted;
    int top;
    logic [52:0] significand;
    logic signed [63:0] part;

    sign = value[63];
    exponent = int'(value[62:52]);

    // specials only raise flags
    if (exponent == 2047) begin
      if (value[51:0] != '0) begin
        slot.nan = 1'b1;
      end else if (sign) begin
        slot.ninf = 1'b1;
      end else begin
        slot.pinf = 1'b1;
      end
      return slot;
    end

    shifted = exponent > 0 ? exponent : 1;
    significand = {exponent > 0, value[51:0]};
    top = (shifted + 51) / 40;

    // window move
    if (top > int'(slot.top)) begin
      case (top - int'(slot.top))
        1: begin
          slot.bin2 = slot.bin1;
          slot.bin1 = slot.bin0;
          slot.bin0 = '0;
        end
        2: begin
          slot.bin2 = slot.bin0;
          slot.bin1 = '0;
          slot.bin0 = '0;
        end
        default: begin
          slot.bin2 = '0;
          slot.bin1 = '0;
          slot.bin0 = '0;
        end
      endcase
      slot.top = 6'(top);
    end

    // slice adds
    part = {24'd0, grid_slice(significand, shifted, int'(slot.top))};
    slot.bin0 = sign ? slot.bin0 - part : slot.bin0 + part;
    part = {24'd0, grid_slice(significand, shifted, int'(slot.top) - 1)};
    slot.bin1 = sign ? slot.bin1 - part : slot.bin1 + part;
    part = {24'd0, grid_slice(significand, shifted, int'(slot.top) - 2)};
    slot.bin2 = sign ? slot.bin2 - part : slot.bin2 + part;
    return slot;
  endfunction

  // total x 2^scale to nearest even FP64
  function automatic logic [63:0] round_to_fp64(logic signed [191:0] total, int scale);
    logic sign;
    logic [191:0] size;
    logic [191:0] kept;
    logic [191:0] rest;
    logic [191:0] half;
    int length;
    int unit;
    int drop;
    int biased;

    if (total == '0) begin
      return '0;
    end
    sign = total < 0;
    size = sign ? -total : total;

    length = 0;
    for (int i = 191; i >= 0; i--) begin
      if (size[i] && length == 0) begin
        length = i + 1;
      end
    end

    unit = scale + length - 53;
    if (unit < -1074) begin
      unit = -1074;
    end
    drop = unit - scale;

    if (drop > 0) begin
      kept = size >> drop;
      rest = size - (kept << drop);
      half = 192'd1 << (drop - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
    end else begin
      kept = size << (-drop);
    end

    if (kept == (192'd1 << 53)) begin
      kept = kept >> 1;
      unit = unit + 1;
    end

    biased = kept[52] ? unit + 1075 : 0;
    if (biased >= 2047) begin
      return {sign, 11'h7FF, 52'd0};
    end
    return {sign, 11'(biased), kept[51:0]};
  endfunction

  function automatic logic [63:0] slot_result(slot_t slot);
    logic signed [191:0] total;
    int scale;
    if (slot.nan || (slot.pinf && slot.ninf)) begin
      return QUIET_NAN;
    end
    if (slot.pinf) begin
      return POS_INF;
    end
    if (slot.ninf) begin
      return NEG_INF;
    end
    total = (192'(signed'(slot.bin0)) <<< 80) + (192'(signed'(slot.bin1)) <<< 40) + 192'(signed'(slot.bin2));
    scale = 40 * (int'(slot.top) - 2) - 1074;
    return round_to_fp64(total, scale);
  endfunction

  // packet words

  function automatic logic [511:0] config_word(int chunk, int base, int length, int contributions,
                                               logic [31:0] tag);
    logic [511:0] word;
    word = '0;
    word[7:0] = OP_CONFIG;
    word[11:8] = 4'(chunk);
    word[47:32] = 16'(base);
    word[63:48] = 16'(length);
    word[79:64] = 16'(contributions);
    word[111:80] = tag;
    return word;
  endfunction

  function automatic logic [511:0] data_word(int chunk, int peer);
    logic [511:0] word;
    word = '0;
    word[7:0] = OP_DATA;
    word[11:8] = 4'(chunk);
    word[31:16] = 16'(peer);
    return word;
  endfunction

  function automatic logic [511:0] status_word(logic [7:0] code, logic [31:0] tag, logic [511:0] header);
    logic [511:0] word;
    word = '0;
    word[7:0] = OP_STATUS;
    word[15:8] = code;
    word[47:16] = tag;
    word[175:64] = header[111:0];
    return word;
  endfunction

  function automatic int beats_for(int length);
    return (length + 7) / 8;
  endfunction

  // one expected egress packet; RESULT values arrive as the last DATA packet is accepted
  class rre_expected;
    bit result;
    logic [511:0] header;
    int length;
    logic [63:0] value[];
    bit known[];

    // a STATUS for a CONFIG with a zero tag, and the code that the other checks give it
    bit zero_tag;
    logic [7:0] earlier_code;

    // a STATUS 0x04 for an entry that a CONFIG with a zero tag left idle
    bit left_idle;

    function new(bit result, logic [511:0] header, int length);
      this.result = result;
      this.header = header;
      this.length = length;
      zero_tag = 1'b0;
      earlier_code = '0;
      left_idle = 1'b0;
      if (result) begin
        value = new[length];
        known = new[length];
        foreach (known[i]) begin
          known[i] = 1'b0;
        end
      end
    endfunction

    function int beats();
      return result ? 1 + beats_for(length) : 1;
    endfunction

    // 0 when a result in the beat is not computed yet
    function bit beat(int index, output logic [511:0] word);
      word = '0;
      if (index == 0) begin
        word = header;
        return 1'b1;
      end
      for (int j = 0; j < 8; j++) begin
        int element;
        element = 8 * (index - 1) + j;
        if (element < length) begin
          if (!known[element]) begin
            return 1'b0;
          end
          word[64*j+:64] = value[element];
        end
      end
      return 1'b1;
    endfunction
  endclass

  // the block at its streams: accepted ingress beats in, egress beats checked in order
  class rre_scoreboard;
    int slots;

    // chunk table
    bit active[16];
    int base[16];
    int length[16];
    int contributions[16];
    int count[16];
    logic [31:0] tag[16];
    bit short_flag[16];
    bit long_flag[16];

    slot_t slot[];

    // Entries and CONFIGs whose outcome would differ had a CONFIG with a zero tag been taken,
    // so that a failure there can be put down to the rule
    bit zero_tag_entry[16];
    bit zero_tag_seen;
    logic [111:0] zero_tag_header;
    logic [111:0] zero_tag_next[$];

    // ingress packet in progress
    typedef enum {HEADER, DISCARD, DATA} state_e;
    state_e state;
    int chunk;
    int beats_in;
    bit first;
    bit final_packet;
    logic [511:0] header;
    rre_expected result;

    // egress
    rre_expected queue[$];
    int out_beat;
    int results_checked;
    int packets_checked;
    bit checked_zero_tag;
    logic [7:0] checked_earlier_code;

    // bounds reached over the whole run, resets included
    int length_low;
    int length_high;
    int end_high;
    int active_high;
    int contributions_low;
    int contributions_high;
    int counted_high;
    int beats_low;
    int beats_over;
    int staged;
    int staged_high;
    int rejected[string];
    logic signed [63:0] bin_high[3];
    logic signed [63:0] bin_low[3];

    function new(int slots);
      this.slots = slots;
      slot = new[slots];
      length_low = 1 << 16;
      length_high = 0;
      end_high = 0;
      active_high = 0;
      contributions_low = 1 << 16;
      contributions_high = 0;
      counted_high = 0;
      beats_low = 1 << 16;
      beats_over = 0;
      staged_high = 0;
      for (int k = 0; k < 3; k++) begin
        bin_high[k] = '0;
        bin_low[k] = '0;
      end
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 16; c++) begin
        active[c] = 1'b0;
        base[c] = 0;
        length[c] = 0;
        contributions[c] = 0;
        count[c] = 0;
        tag[c] = '0;
        short_flag[c] = 1'b0;
        long_flag[c] = 1'b0;
        zero_tag_entry[c] = 1'b0;
      end
      zero_tag_seen = 1'b0;
      zero_tag_header = '0;
      zero_tag_next.delete();
      state = HEADER;
      result = null;
      queue.delete();
      out_beat = 0;
      staged = 0;
    endfunction

    function void status(logic [7:0] code, logic [31:0] status_tag, logic [511:0] word, bit last);
      rre_expected packet;
      logic [511:0] beat;

      // A wide function result passed straight to new() arrives as zero in Verilator 5.046, so it goes
      // through a variable
      beat = status_word(code, status_tag, word);
      packet = new(1'b0, beat, 0);
      queue.push_back(packet);
      state = last ? HEADER : DISCARD;
    endfunction

    // code and cause of the first CONFIG check that fails, code 0 when none does
    function logic [7:0] config_check(logic [511:0] word, bit last, output string reason);
      int c;
      int b;
      int n;
      int k;
      c = int'(word[11:8]);
      b = int'(word[47:32]);
      n = int'(word[63:48]);
      k = int'(word[79:64]);
      reason = "";

      if (!last) begin
        reason = "config_not_one_beat";
      end else if (b % 8 != 0) begin
        reason = "base_not_multiple_of_8";
      end else if (n == 0) begin
        reason = "length_0";
      end else if (n > 512) begin
        reason = "length_over_512";
      end else if (k == 0) begin
        reason = "contributions_0";
      end else if (b + n > slots) begin
        reason = b + n > 16'hFFFF ? "end_past_16_bits" : "end_past_last_slot";
      end
      if (reason != "") begin
        return CODE_FIELD_RANGE;
      end
      if (active[c]) begin
        reason = active_count() == 16 ? "entry_active_with_16_active" : "entry_active";
        return CODE_ENTRY_ACTIVE;
      end
      for (int other = 0; other < 16; other++) begin
        if (active[other] && b < base[other] + length[other] && base[other] < b + n) begin
          reason = "range_overlap";
          return CODE_RANGE_OVERLAP;
        end
      end
      return 8'h00;
    endfunction

    function void config_header(logic [511:0] word, bit last);
      int c;
      int b;
      int n;
      int k;
      logic [7:0] code;
      string reason;
      rre_expected packet;
      c = int'(word[11:8]);
      b = int'(word[47:32]);
      n = int'(word[63:48]);
      k = int'(word[79:64]);
      code = config_check(word, last, reason);

      // a zero tag comes before every other check
      if (word[111:80] == '0) begin
        note_reject(code == 8'h00 ? "zero_tag" : {"zero_tag_over_", reason});
        status(CODE_ZERO_TAG, '0, word, last);
        packet = queue[queue.size() - 1];
        packet.zero_tag = 1'b1;
        packet.earlier_code = code;
        zero_tag_entry[c] = 1'b1;
        zero_tag_seen = 1'b1;
        zero_tag_header = word[111:0];
        return;
      end
      zero_tag_entry[c] = 1'b0;
      if (code != 8'h00) begin
        note_reject(reason);
        status(code, '0, word, last);
        return;
      end
      if (zero_tag_seen && (c == int'(zero_tag_header[11:8])
                            || (b < int'(zero_tag_header[47:32]) + int'(zero_tag_header[63:48])
                                && int'(zero_tag_header[47:32]) < b + n))) begin
        zero_tag_next.push_back(word[111:0]);
        if (zero_tag_next.size() > 16) begin
          void'(zero_tag_next.pop_front());
        end
      end

      active[c] = 1'b1;
      base[c] = b;
      length[c] = n;
      contributions[c] = k;
      count[c] = 0;
      tag[c] = word[111:80];
      short_flag[c] = 1'b0;
      long_flag[c] = 1'b0;
      state = HEADER;

      length_low = n < length_low ? n : length_low;
      length_high = n > length_high ? n : length_high;
      end_high = b + n > end_high ? b + n : end_high;
      contributions_low = k < contributions_low ? k : contributions_low;
      contributions_high = k > contributions_high ? k : contributions_high;
      active_high = active_count() > active_high ? active_count() : active_high;
    endfunction

    function int active_count();
      int total;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        total = total + active[c];
      end
      return total;
    endfunction

    function void note_reject(string reason);
      rejected[reason] = rejected.exists(reason) ? rejected[reason] + 1 : 1;
    endfunction

    function void data_header(logic [511:0] word, bit last);
      logic [511:0] result_header;
      rre_expected packet;
      chunk = int'(word[11:8]);
      if (!active[chunk]) begin
        note_reject("data_for_idle_entry");
        status(CODE_CHUNK_IDLE, '0, word, last);
        if (zero_tag_entry[chunk]) begin
          packet = queue[queue.size() - 1];
          packet.left_idle = 1'b1;
        end
        return;
      end

      first = count[chunk] == 0;
      final_packet = count[chunk] == contributions[chunk] - 1;
      count[chunk] = count[chunk] + 1;
      counted_high = count[chunk] > counted_high ? count[chunk] : counted_high;
      header = word;
      beats_in = 0;
      result = null;

      if (final_packet) begin
        result_header = '0;
        result_header[7:0] = OP_RESULT;
        result_header[11:8] = 4'(chunk);
        result_header[12] = short_flag[chunk];
        result_header[13] = long_flag[chunk];
        result_header[31:16] = 16'(length[chunk]);
        result_header[63:32] = tag[chunk];
        result = new(1'b1, result_header, length[chunk]);
        queue.push_back(result);
      end

      state = DATA;
      if (last) begin
        data_end();
      end
    endfunction

    function void element(int index, logic [63:0] value);
      int s;
      s = base[chunk] + index;
      if (first) begin
        slot[s] = slot_fresh();
      end
      slot[s] = slot_add(slot[s], value);
      note_bins(slot[s]);
      if (final_packet) begin
        result.value[index] = slot_result(slot[s]);
        result.known[index] = 1'b1;
      end
    endfunction

    function void data_end();
      int expected;
      bit is_short;
      bit is_long;
      logic [511:0] word;
      rre_expected packet;

      expected = beats_for(length[chunk]);
      is_short = beats_in < expected;
      is_long = beats_in > expected;
      beats_low = beats_in < beats_low ? beats_in : beats_low;
      beats_over = beats_in - expected > beats_over ? beats_in - expected : beats_over;
      for (int index = 8 * beats_in; index < length[chunk]; index++) begin
        element(index, '0);
      end

      if (final_packet) begin
        note_staged(is_short ? expected - beats_in : 0);
        if (is_short || is_long) begin
          note_reject(is_short ? "last_packet_short" : "last_packet_long");
          word = status_word(CODE_LAST_LENGTH, tag[chunk], header);
          packet = new(1'b0, word, 0);
          queue.push_back(packet);
        end
        active[chunk] = 1'b0;
      end else begin
        short_flag[chunk] = short_flag[chunk] | is_short;
        long_flag[chunk] = long_flag[chunk] | is_long;
      end
      result = null;
      state = HEADER;
    endfunction

    // returns 1 for a data beat of an accepted DATA packet
    function bit ingress(logic [511:0] word, bit last);
      bit data_beat;
      data_beat = 1'b0;
      case (state)
        HEADER: begin
          case (word[7:0])
            OP_CONFIG: config_header(word, last);
            OP_DATA: data_header(word, last);
            default: begin
              note_reject("unknown_opcode");
              status(CODE_BAD_OPCODE, '0, word, last);
            end
          endcase
        end
        DISCARD: begin
          if (last) begin
            state = HEADER;
          end
        end
        default: begin
          data_beat = 1'b1;
          if (final_packet && beats_in < beats_for(length[chunk])) begin
            note_staged(1);
          end
          if (beats_in < beats_for(length[chunk])) begin
            for (int j = 0; j < 8; j++) begin
              if (8 * beats_in + j < length[chunk]) begin
                element(8 * beats_in + j, word[64*j+:64]);
              end
            end
          end
          beats_in = beats_in + 1;
          if (last) begin
            data_end();
          end
        end
      endcase
      return data_beat;
    endfunction

    // checks one egress beat; message is empty when it matches
    function void egress(logic [511:0] word, bit last, output string message, output logic [511:0] expected);
      rre_expected packet;
      bit expected_last;
      message = "";
      expected = '0;
      checked_zero_tag = 1'b0;
      checked_earlier_code = '0;
      if (queue.size() == 0) begin
        message = "egress beat with no packet expected";
        if (zero_tag_status(word)) begin
          message = {message, ", a STATUS 0x07 for a header that the zero tag rule does not reject"};
        end else if (after_zero_tag_status(word)) begin
          message = {message, ", a STATUS for a CONFIG taken after one with a zero tag"};
        end else if (data_status(word)) begin
          message = {message, ", a STATUS for a DATA header whose zero tag bits the rule must ignore"};
        end
        return;
      end
      packet = queue[0];
      checked_zero_tag = packet.zero_tag;
      checked_earlier_code = packet.earlier_code;
      if (!packet.beat(out_beat, expected)) begin
        message = $sformatf("egress beat %0d of a RESULT before its results were computed", out_beat);
        return;
      end
      expected_last = out_beat == packet.beats() - 1;
      if (word !== expected || last !== expected_last) begin
        message = $sformatf("egress beat %0d of %0d: expected last=%0d %h, seen last=%0d %h",
                            out_beat, packet.beats(), expected_last, expected, last, word);
        if (packet.zero_tag) begin
          message = {"STATUS 0x07 for a CONFIG with a zero tag expected: ", message};
        end else if (out_beat == 0 && zero_tag_status(word)) begin
          message = {"STATUS 0x07 for a header that the zero tag rule does not reject: ", message};
        end else if (packet.left_idle) begin
          message = {"DATA for an entry that a CONFIG with a zero tag left idle: ", message};
        end else if (out_beat == 0 && after_zero_tag_status(word)) begin
          message = {"STATUS for a CONFIG taken after one with a zero tag: ", message};
        end else if (out_beat == 0 && data_status(word)) begin
          message = {"STATUS for a DATA header whose zero tag bits the rule must ignore: ", message};
        end
      end
      if (packet.result && out_beat > 0) begin
        staged = staged - 1;
      end
      out_beat = out_beat + 1;
      if (expected_last) begin
        void'(queue.pop_front());
        out_beat = 0;
        packets_checked = packets_checked + 1;
        if (packet.result) begin
          results_checked = results_checked + packet.length;
        end
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && state == HEADER;
    endfunction

    function bit zero_tag_status(logic [511:0] word);
      return word[7:0] == OP_STATUS && word[15:8] == CODE_ZERO_TAG;
    endfunction

    // A STATUS for a DATA header with zero tag bits that was not expected. Every DATA header of the
    // bench has them, so this names the rule for any DATA packet wrongly rejected.
    function bit data_status(logic [511:0] word);
      return word[7:0] == OP_STATUS && word[71:64] == OP_DATA && word[175:144] == '0;
    endfunction

    function bit after_zero_tag_status(logic [511:0] word);
      if (word[7:0] != OP_STATUS || !(word[15:8] inside {CODE_ENTRY_ACTIVE, CODE_RANGE_OVERLAP})) begin
        return 1'b0;
      end
      foreach (zero_tag_next[k]) begin
        if (zero_tag_next[k] == word[175:64]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // for a watchdog message: the packet that egress owes next, when the zero tag rule made it
    function string owed_note();
      if (queue.size() > 0 && queue[0].zero_tag && out_beat == 0) begin
        return $sformatf(", the next a STATUS 0x07 for a CONFIG with a zero tag (header %h)",
                         queue[0].header[175:64]);
      end
      return "";
    endfunction

    // data beats of last packets taken at ingress and not yet sent at egress
    function void note_staged(int beats);
      staged = staged + beats;
      staged_high = staged > staged_high ? staged : staged_high;
    endfunction

    function void note_bins(slot_t now);
      logic signed [63:0] held[3];
      held = '{now.bin0, now.bin1, now.bin2};
      for (int k = 0; k < 3; k++) begin
        bin_high[k] = held[k] > bin_high[k] ? held[k] : bin_high[k];
        bin_low[k] = held[k] < bin_low[k] ? held[k] : bin_low[k];
      end
    endfunction

    // the largest magnitude of bin k of either sign, as a share of 2^56
    function real bin_reach(int k, bit negative);
      return (negative ? -real'(bin_low[k]) : real'(bin_high[k])) / (2.0 ** 56);
    endfunction

    function void report_bounds();
      string line;
      if (length_high == 0) begin
        $display("BOUNDS config none accepted");
      end else begin
        $display("BOUNDS config length %0d to %0d, end %0d of %0d slots, %0d active at once, contributions %0d to %0d",
                 length_low, length_high, end_high, slots, active_high, contributions_low, contributions_high);
      end
      if (counted_high > 0) begin
        $display("BOUNDS data %0d packets counted on one chunk, %0d to B+%0d data beats", counted_high, beats_low,
                 beats_over);
        $display("BOUNDS staging %0d data beats of last packets between ingress and egress at once", staged_high);
      end
      line = "";
      foreach (rejected[reason]) begin
        line = {line, $sformatf(" %s=%0d", reason, rejected[reason])};
      end
      $display("BOUNDS errors%s", line == "" ? " none" : line);
      $display("BOUNDS bins B0 %.6f to %.6f, B1 %.6f to %.6f, B2 %.6f to %.6f of 2^56", -bin_reach(0, 1),
               bin_reach(0, 0), -bin_reach(1, 1), bin_reach(1, 0), -bin_reach(2, 1), bin_reach(2, 0));
    endfunction
  endclass

endpackage
