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

    function new(bit result, logic [511:0] header, int length);
      this.result = result;
      this.header = header;
      this.length = length;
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

    function new(int slots);
      this.slots = slots;
      slot = new[slots];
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
      end
      state = HEADER;
      result = null;
      queue.delete();
      out_beat = 0;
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

    function void config_header(logic [511:0] word, bit last);
      int c;
      int b;
      int n;
      int k;
      c = int'(word[11:8]);
      b = int'(word[47:32]);
      n = int'(word[63:48]);
      k = int'(word[79:64]);

      if (!last || b % 8 != 0 || n == 0 || n > 512 || k == 0 || b + n > slots) begin
        status(CODE_FIELD_RANGE, '0, word, last);
        return;
      end
      if (active[c]) begin
        status(CODE_ENTRY_ACTIVE, '0, word, last);
        return;
      end
      for (int other = 0; other < 16; other++) begin
        if (active[other] && b < base[other] + length[other] && base[other] < b + n) begin
          status(CODE_RANGE_OVERLAP, '0, word, last);
          return;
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
    endfunction

    function void data_header(logic [511:0] word, bit last);
      logic [511:0] result_header;
      chunk = int'(word[11:8]);
      if (!active[chunk]) begin
        status(CODE_CHUNK_IDLE, '0, word, last);
        return;
      end

      first = count[chunk] == 0;
      final_packet = count[chunk] == contributions[chunk] - 1;
      count[chunk] = count[chunk] + 1;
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
      for (int index = 8 * beats_in; index < length[chunk]; index++) begin
        element(index, '0);
      end

      if (final_packet) begin
        if (is_short || is_long) begin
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
            default: status(CODE_BAD_OPCODE, '0, word, last);
          endcase
        end
        DISCARD: begin
          if (last) begin
            state = HEADER;
          end
        end
        default: begin
          data_beat = 1'b1;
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
      if (queue.size() == 0) begin
        message = "egress beat with no packet expected";
        return;
      end
      packet = queue[0];
      if (!packet.beat(out_beat, expected)) begin
        message = $sformatf("egress beat %0d of a RESULT before its results were computed", out_beat);
        return;
      end
      expected_last = out_beat == packet.beats() - 1;
      if (word !== expected || last !== expected_last) begin
        message = $sformatf("egress beat %0d of %0d: expected last=%0d %h, seen last=%0d %h",
                            out_beat, packet.beats(), expected_last, expected, last, word);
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
  endclass

endpackage
