// Ingress: input buffer, header hand-off and lane steering.
// Beats land in a head register with a skid behind it, so in_ready can come from a
// flop, and each header waits one cycle for the tracker's decision. We push all
// elements of a data beat to their lanes in one cycle, pad short packets with +0.0
// beats, and drop beats past the chunk's length and whole discarded packets.
module rre_ingress
  import rre_pkg::*;
#(
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int SEQ_W = STAGE_BEAT_W + 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // ingress stream
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_last,
  input  logic [511:0]        in_data,

  // tracker
  output logic                header_valid,
  output logic [111:0]        header,
  output logic                header_last,
  input  logic                response_valid,
  input  logic                response_accept,
  input  logic                response_first,
  input  logic                response_last,
  input  logic [LENGTH_W-1:0] response_length,
  input  logic [LANE_W-1:0]   response_lane,
  input  logic [ADDR_W-1:0]   response_addr,
  input  logic [SEQ_W-1:0]    response_start,
  output logic                length_error_valid,
  output logic                length_error_long,

  // egress
  input  logic                order_ready,
  input  logic [SEQ_W-1:0]    free_seq,

  // lanes
  output logic [LANES-1:0][PER_BEAT-1:0] push_valid,
  output lane_op_t [LANES-1:0][PER_BEAT-1:0] push_op,
  input  logic [LANES-1:0]    push_ready
);

  typedef enum logic [2:0] {
    S_HEADER,
    S_WAIT,
    S_DATA,
    S_FILL,
    S_DISCARD
  } state_t;

  // input buffer
  logic         in_ready_q;
  logic         in_fire;
  logic         head_valid;
  logic         head_last;
  logic [511:0] head_data;
  logic         skid_valid;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         head_pop;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_gated_clk;
  logic         skid_gated_clk;

  assign in_ready = in_ready_q & reset_n;
  assign in_fire = in_valid & in_ready;

  assign head_load = (!head_valid || head_pop) && (skid_valid || in_fire);
  assign skid_load = in_fire && head_valid && (!head_pop || skid_valid);
  assign head_valid_next = (head_valid && !head_pop) || skid_valid || in_fire;
  assign skid_valid_next = skid_load || (skid_valid && !head_pop);

  rre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  rre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= in_data;
      head_last <= in_last;
    end
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= in_data;
    skid_last <= in_last;
  end

  // The skid is kept free whenever in_ready is high, because a beat can arrive
  // at the next edge before the head has moved on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready_q <= !skid_valid_next;
    end
  end

  // packet state
  state_t state;
  state_t state_next;
  logic   header_last_q;
  logic   header_data_q;
  logic   header_open;

  // packet registers
  logic                packet_first;
  logic                packet_last;
  logic [6:0]          beats_left;
  logic [3:0]          final_count;
  logic [LANE_W-1:0]   beat_lane;
  logic [ADDR_W-1:0]   beat_addr;
  logic [SEQ_W-1:0]    beat_seq;
  logic                packet_gated_clk;

  // beat push
  logic       final_beat;
  logic [3:0] beat_count;
  logic       beat_pending;
  logic       claim_ok;
  logic       lanes_ready;
  logic       push_fire;
  logic [SEQ_W-1:0] claim_distance;
  logic [LANES-1:0] lane_used;
  logic [LANES-1:0][PER_BEAT-1:0] op_present;

  assign final_beat = beats_left == 7'd1;
  assign beat_count = final_beat ? final_count : 4'd8;

  // A last packet's beat k writes staging beat start + k, which the beat 64
  // places earlier must have left first.
  assign claim_distance = beat_seq - free_seq;
  assign claim_ok = !packet_last || claim_distance < SEQ_W'(STAGE_BEATS);

  assign beat_pending = (state == S_DATA && head_valid) || state == S_FILL;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = op_present[l][0];
    end
  end

  assign lanes_ready = &(push_ready | ~lane_used);
  assign push_fire = beat_pending && claim_ok && lanes_ready;

  // Header hand-off. A single-beat header that is not DATA leaves ingress in
  // S_HEADER whatever the tracker decides, so the next header may follow at once.
  assign header_open = state == S_HEADER
                    || (state == S_WAIT && header_last_q && !header_data_q);
  assign header_valid = header_open && head_valid && order_ready;
  assign header = head_data[111:0];
  assign header_last = head_last;

  // length errors of data beats
  assign length_error_valid = push_fire && state == S_DATA && (head_last != final_beat);
  assign length_error_long = final_beat;

  // buffer pops
  always_comb begin
    case (state)
      S_HEADER:  head_pop = header_valid;
      S_WAIT:    head_pop = header_valid;
      S_DATA:    head_pop = push_fire;
      S_DISCARD: head_pop = head_valid;
      default:   head_pop = 1'b0;
    endcase
  end

  // next state
  always_comb begin
    state_next = state;
    case (state)
      S_HEADER: begin
        if (header_valid) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (response_valid) begin
          if (response_accept) begin
            state_next = header_last_q ? S_FILL : S_DATA;
          end else if (!header_last_q) begin
            state_next = S_DISCARD;
          end else if (!header_valid) begin
            state_next = S_HEADER;
          end
        end
      end
      S_DATA: begin
        if (push_fire) begin
          if (final_beat) begin
            state_next = head_last ? S_HEADER : S_DISCARD;
          end else if (head_last) begin
            state_next = S_FILL;
          end
        end
      end
      S_FILL: begin
        if (push_fire && final_beat) begin
          state_next = S_HEADER;
        end
      end
      S_DISCARD: begin
        if (head_valid && head_last) begin
          state_next = S_HEADER;
        end
      end
      default: begin
        state_next = S_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= S_HEADER;
      header_last_q <= 1'b0;
      header_data_q <= 1'b0;
    end else begin
      state <= state_next;
      if (header_valid) begin
        header_last_q <= head_last;
        header_data_q <= head_data[7:0] == OP_DATA;
      end
    end
  end

  // packet registers, loaded by the decision and stepped by each beat
  logic packet_load;
  logic [LANE_W:0] lane_step;
  logic lane_wrap;

  assign packet_load = state == S_WAIT && response_valid && response_accept;

  assign lane_step = {1'b0, beat_lane} + (LANE_W + 1)'(ELEMENTS_PER_BEAT % LANES);
  assign lane_wrap = lane_step >= (LANE_W + 1)'(LANES);

  rre_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load | push_fire | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (packet_gated_clk)
  );

  always_ff @(posedge packet_gated_clk) begin
    if (packet_load) begin
      packet_first <= response_first;
      packet_last <= response_last;
      beats_left <= 7'((11'(response_length) + 11'd7) >> 3);
      final_count <= {response_length[2:0] == 3'd0, response_length[2:0]};
      beat_lane <= response_lane;
      beat_addr <= response_addr;
      beat_seq <= response_start;
    end else begin
      beats_left <= beats_left - 7'd1;
      beat_seq <= beat_seq + 1'b1;
      if (lane_wrap) begin
        beat_lane <= LANE_W'(lane_step - (LANE_W + 1)'(LANES));
        beat_addr <= beat_addr + ADDR_W'(ELEMENTS_PER_BEAT / LANES) + 1'b1;
      end else begin
        beat_lane <= LANE_W'(lane_step);
        beat_addr <= beat_addr + ADDR_W'(ELEMENTS_PER_BEAT / LANES);
      end
    end
  end

  // Steering. Element j of the beat goes to lane (beat_lane + j) mod LANES, so lane
  // l takes elements offset + p * LANES, where offset = (l - beat_lane) mod LANES,
  // and their address steps by one past the beat's address when l < beat_lane.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] offset;
      logic       behind;

      behind = LANE_W'(l) < beat_lane;
      if (behind) begin
        offset = 4'(l + LANES) - 4'(beat_lane);
      end else begin
        offset = 4'(l) - 4'(beat_lane);
      end

      for (int p = 0; p < PER_BEAT; p++) begin
        logic [3:0] element;

        element = offset + 4'(p * LANES);
        op_present[l][p] = element < beat_count;
        push_op[l][p].value = '0;
        if (state == S_DATA) begin
          for (int j = 0; j < ELEMENTS_PER_BEAT; j++) begin
            if (element == 4'(j)) begin
              push_op[l][p].value = head_data[64 * j +: 64];
            end
          end
        end
        push_op[l][p].addr = beat_addr + ADDR_W'(p) + ADDR_W'(behind);
        push_op[l][p].first = packet_first;
        push_op[l][p].last = packet_last;
        push_op[l][p].dest = {beat_seq[STAGE_BEAT_W-1:0], element[2:0]};
      end
    end
  end

  assign push_valid = push_fire ? op_present : '0;

  // checks
  buffer_never_overrun: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    in_fire |-> !skid_valid);

  wait_is_one_cycle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    state == S_WAIT |-> response_valid);

endmodule
