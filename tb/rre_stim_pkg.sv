// Testbench stimulus: random numbers, FP64 values and ingress packets
package rre_stim_pkg;
  import rre_ref_pkg::*;

  typedef struct {
    logic [511:0] data;
    logic last;
  } beat_t;

  // xorshift, so a seed gives the same traffic in every simulator
  class rre_random;
    logic [63:0] state;

    function new(int seed, int stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ (64'(stream) << 32);
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] word512();
      logic [511:0] word;
      for (int i = 0; i < 8; i++) begin
        word[64*i+:64] = next();
      end
      return word;
    endfunction

    // FP64 values

    function logic [63:0] finite_value(int low, int high);
      logic [63:0] value;
      value = next();
      value[62:52] = 11'(range(low, high));
      return value;
    endfunction

    function logic [63:0] typical_value();
      return finite_value(1023 - 40, 1023 + 40);
    endfunction

    function logic [63:0] special_value();
      logic [63:0] value;
      value = next();
      case (range(0, 13))
        0: value = {value[63], 63'h7FEF_FFFF_FFFF_FFFF};
        1: value = {value[63], 63'd1};
        2: value = {value[63], 63'h000F_FFFF_FFFF_FFFF};
        3: value = {value[63], 63'h0010_0000_0000_0000};
        4: value = {value[63], 63'd0};
        5: value = POS_INF;
        6: value = NEG_INF;
        7: value[62:52] = 11'h7FF;
        8: value[62:52] = 11'(range(0, 2));
        9: value[62:52] = 11'(range(2040, 2046));
        10: value[62:52] = 11'd0;
        11: value = {value[63], 11'(range(1, 2046)), 52'd0};
        12: value = {value[63], 11'(range(1, 2046)), 52'hF_FFFF_FFFF_FFFF};
        default: value[62:52] = 11'(range(0, 2046));
      endcase
      return value;
    endfunction

    // percentages of wide-range and special values, the rest typical
    function logic [63:0] mixed_value(int wide_percent, int special_percent);
      int pick;
      pick = range(0, 99);
      if (pick < special_percent) begin
        return special_value();
      end
      if (pick < special_percent + wide_percent) begin
        return finite_value(0, 2046);
      end
      return typical_value();
    endfunction
  endclass

  // contribution limit
  localparam logic [63:0] FULL_TOP = 64'h404F_FFFF_FFFF_FFFF;
  localparam logic [63:0] FULL_MIDDLE = 64'h3DDF_FFFF_FFFF_FFFF;
  localparam logic [63:0] LOW_27 = 64'h4050_0000_0000_0000;
  localparam int LIMIT_PACKETS = 65535;
  localparam int LIMIT_LENGTH = 4;
  localparam int LIMIT_MOVE_PEER = 60000;

  // FULL_TOP fills the slice at its top position and the upper 13 bits of the next,
  // FULL_MIDDLE fills the slice below its top and the upper 12 bits of the one below that.
  // Elements 2 and 3 move the window up by one with 64.0, the lowest bit of position 27,
  // at the last packet and at peer 60000. A larger value there would round the full bins away.
  function automatic logic [63:0] limit_value(int element, int peer);
    case (element)
      0: return FULL_TOP;
      1: return {1'b1, FULL_TOP[62:0]};
      2: return peer == LIMIT_PACKETS - 1 ? LOW_27 : FULL_MIDDLE;
      default: return peer == LIMIT_MOVE_PEER ? LOW_27 : {1'b1, FULL_MIDDLE[62:0]};
    endcase
  endfunction

  // ingress packets queued for the source, and a stream-order view of the chunk table
  // that keeps generated traffic mostly legal
  class rre_traffic;
    rre_random rng;
    int slots;
    beat_t queue[$];
    logic [63:0] values[$];
    int wide_percent;
    int special_percent;

    bit active[16];
    int base[16];
    int length[16];
    int contributions[16];
    int sent[16];
    int tag;

    // Zero tags are drawn from a stream of their own, so the rest of the traffic is drawn as
    // it would be without them.
    rre_random zero_rng;
    int zero_tag_percent;

    function new(rre_random rng, int slots);
      this.rng = rng;
      this.slots = slots;
      wide_percent = 10;
      special_percent = 2;
      tag = 0;
      zero_rng = null;
      zero_tag_percent = 0;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 16; c++) begin
        active[c] = 1'b0;
        sent[c] = 0;
      end
    endfunction

    function void push_beat(logic [511:0] data, logic last);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      queue.push_back(beat);
    endfunction

    function void send_config(int chunk, int first_slot, int elements, int packets, logic [31:0] chunk_tag);
      push_beat(config_word(chunk, first_slot, elements, packets, chunk_tag), 1'b1);
    endfunction

    // a DATA packet of the elements in values; beats overrides the data beat count, and
    // header_ones sets header bits that the block ignores
    function void send_data(int chunk, int peer, int beats = -1, logic [511:0] header_ones = '0);
      logic [511:0] word;
      int count;
      count = beats < 0 ? beats_for(values.size()) : beats;
      word = data_word(chunk, peer) | header_ones;
      push_beat(word, count == 0);
      for (int k = 0; k < count; k++) begin
        word = '0;
        for (int j = 0; j < 8; j++) begin
          if (8 * k + j < values.size()) begin
            word[64*j+:64] = values[8*k+j];
          end
        end
        push_beat(word, k == count - 1);
      end
    endfunction

    function void fill_values(int count, int wide, int special);
      values.delete();
      for (int i = 0; i < count; i++) begin
        values.push_back(rng.mixed_value(wide, special));
      end
    endfunction

    function bit zero_tag_drawn();
      return zero_rng != null && zero_tag_percent > 0 && zero_rng.chance(zero_tag_percent);
    endfunction

    function logic [31:0] tag_or_zero(logic [31:0] chunk_tag);
      return zero_tag_drawn() ? 32'h0 : chunk_tag;
    endfunction

    // A CONFIG with a zero tag on a free entry and range where there is one, so that any other
    // tag would be accepted. Its fields come from the zero tag stream and the table view is
    // left alone, so the traffic after it is drawn as it would be without it.
    function void send_zero_tag_config(int max_length, int max_contributions);
      int chunk;
      int first_slot;
      int elements;
      chunk = zero_rng.range(0, 15);
      for (int tries = 0; tries < 16 && active[chunk]; tries++) begin
        chunk = (chunk + 1) % 16;
      end
      elements = zero_rng.range(1, max_length);
      first_slot = 8 * zero_rng.range(0, (slots - elements) / 8);
      for (int tries = 0; tries < 40 && overlaps(first_slot, elements); tries++) begin
        first_slot = 8 * zero_rng.range(0, (slots - elements) / 8);
      end
      send_config(chunk, first_slot, elements, zero_rng.range(1, max_contributions), 32'h0);
    endfunction

    function int active_count();
      int count;
      count = 0;
      for (int c = 0; c < 16; c++) begin
        count = count + active[c];
      end
      return count;
    endfunction

    function bit overlaps(int first_slot, int elements);
      for (int c = 0; c < 16; c++) begin
        if (active[c] && first_slot < base[c] + length[c] && base[c] < first_slot + elements) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int random_length(int max_length);
      case (rng.range(0, 9))
        0, 1, 2: return rng.range(1, 16 < max_length ? 16 : max_length);
        3, 4, 5, 6: return rng.range(1, 96 < max_length ? 96 : max_length);
        default: return rng.range(1, max_length);
      endcase
    endfunction

    // a new chunk on a free entry and range
    function void new_chunk(int max_length, int max_contributions);
      int chunk;
      int first_slot;
      int elements;
      chunk = rng.range(0, 15);
      for (int tries = 0; tries < 16 && active[chunk]; tries++) begin
        chunk = (chunk + 1) % 16;
      end
      if (active[chunk]) begin
        return;
      end
      elements = random_length(max_length);
      for (int tries = 0; tries < 40; tries++) begin
        first_slot = 8 * rng.range(0, (slots - elements) / 8);
        if (!overlaps(first_slot, elements)) begin
          active[chunk] = 1'b1;
          base[chunk] = first_slot;
          length[chunk] = elements;
          contributions[chunk] = rng.range(1, max_contributions);
          sent[chunk] = 0;
          tag = tag + 1;
          if (zero_tag_drawn()) begin
            send_config(chunk, first_slot, elements, contributions[chunk], 32'h0);
          end
          send_config(chunk, first_slot, elements, contributions[chunk], 32'(tag));
          return;
        end
      end
    endfunction

    // one DATA packet for an active chunk, short or long with the given chance
    function void next_packet(int chunk, int odd_percent);
      int beats;
      beats = beats_for(length[chunk]);
      fill_values(8 * beats + 16, wide_percent, special_percent);
      if (rng.chance(odd_percent)) begin
        beats = rng.chance(50) ? rng.range(0, beats - 1) : beats + rng.range(1, 2);
      end
      send_data(chunk, sent[chunk], beats);
      sent[chunk] = sent[chunk] + 1;
      if (sent[chunk] == contributions[chunk]) begin
        active[chunk] = 1'b0;
      end
    endfunction

    // a packet that must be rejected or discarded
    function void error_packet();
      int chunk;
      logic [511:0] word;
      chunk = rng.range(0, 15);
      case (rng.range(0, 6))
        0: begin
          if (active[chunk]) begin
            send_config(chunk, base[chunk], 8, 1, tag_or_zero(32'hDEAD));
          end else begin
            send_config(chunk, 8 * rng.range(0, slots / 8), 0, 1, tag_or_zero(32'hDEAD));
          end
        end
        1: begin
          for (int c = 0; c < 16; c++) begin
            if (active[c] && !active[chunk]) begin
              send_config(chunk, base[c], 8, 1, tag_or_zero(32'hBEEF));
              return;
            end
          end
          send_config(chunk, 8 * rng.range(0, 2 * slots), 513 + rng.range(0, 100), 1, tag_or_zero(32'hBEEF));
        end
        2: send_config(chunk, 8 * rng.range(0, slots / 8) + rng.range(1, 7), 8, 1, tag_or_zero(32'hF00D));
        3: send_config(chunk, 0, 8, 0, tag_or_zero(32'hF00D));
        4: begin
          push_beat(config_word(chunk, 0, 8, 1, tag_or_zero(32'hCAFE)), 1'b0);
          push_beat(rng.word512(), 1'b1);
        end
        5: begin
          word = rng.word512();
          if (word[7:0] == OP_CONFIG || word[7:0] == OP_DATA) begin
            word[7:0] = 8'hC3;
          end
          for (int k = rng.range(0, 2); k >= 0; k--) begin
            push_beat(word, k == 0);
            word = rng.word512();
          end
        end
        default: begin
          if (!active[chunk]) begin
            fill_values(rng.range(1, 24), 0, 0);
            send_data(chunk, 99);
          end
        end
      endcase
    endfunction

    // random interleaved traffic; every chunk is completed at the end
    function void generate_packets(int packets, int error_percent, int odd_percent, int max_length,
                                   int max_contributions, int max_active);
      int chunk;
      for (int p = 0; p < packets; p++) begin
        if (rng.chance(error_percent)) begin
          error_packet();
        end else if (active_count() == 0 || (active_count() < max_active && rng.chance(30))) begin
          new_chunk(max_length, max_contributions);
        end else begin
          chunk = rng.range(0, 15);
          while (!active[chunk]) begin
            chunk = (chunk + 1) % 16;
          end
          next_packet(chunk, odd_percent);
        end
      end
      complete();
    endfunction

    function void complete();
      for (int c = 0; c < 16; c++) begin
        while (active[c]) begin
          next_packet(c, 0);
        end
      end
    endfunction
  endclass

endpackage
