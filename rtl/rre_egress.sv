// Egress: RESULT and STATUS packets in header order, from one ordered queue.
// Results for the next two data beats to leave go straight into a two-beat window,
// and results for later beats wait in two staging banks (even and odd elements)
// with a valid bit per entry. When a beat enters the window we read its waiting
// results back, and pipe writes to a bank give way to those reads.
module rre_egress
  import rre_pkg::*;
#(
  localparam int SEQ_W = STAGE_BEAT_W + 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // egress stream
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_last,
  output logic [511:0]        out_data,

  // ordered requests from the tracker
  input  logic                order_valid,
  input  logic                order_result,
  input  logic [7:0]          order_code,
  input  logic [111:0]        order_header,
  input  logic [31:0]         order_tag,
  input  logic [LENGTH_W-1:0] order_length,
  input  logic                order_short,
  input  logic                order_long,
  input  logic [SEQ_W-1:0]    order_start,
  input  logic                order_late,
  input  logic                late_valid,
  output logic                order_ready,

  // staging beats that have left, for the ingress claim
  output logic [SEQ_W-1:0]    free_seq,

  // finalizer pipes
  input  logic [1:0]          result_valid,
  input  result_t [1:0]       result,
  output logic [1:0]          result_ready
);

  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_W = 3;

  typedef struct packed {
    logic                result;
    logic [7:0]          code;
    logic [111:0]        header;
    logic [31:0]         tag;
    logic [LENGTH_W-1:0] length;
    logic                short_seen;
    logic                long_seen;
    logic [SEQ_W-1:0]    start;
  } order_t;

  typedef enum logic [1:0] {
    P_NEXT,
    P_DATA,
    P_TRAILER
  } phase_t;

  // ordered queue
  order_t             order_q [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] late_q;
  logic [ORDER_W-1:0] write_ptr;
  logic [ORDER_W-1:0] read_ptr;
  logic [ORDER_W:0]   order_count;
  logic               order_pop;
  order_t             order_in;
  order_t             head;
  logic               head_late;
  logic [ORDER_W-1:0] newest_ptr;

  // Two headers can be in the tracker at once, so one entry is kept in reserve.
  assign order_ready = order_count < (ORDER_W + 1)'(ORDER_DEPTH - 1);

  assign order_in.result = order_result;
  assign order_in.code = order_code;
  assign order_in.header = order_header;
  assign order_in.tag = order_tag;
  assign order_in.length = order_length;
  assign order_in.short_seen = order_short;
  assign order_in.long_seen = order_long;
  assign order_in.start = order_start;

  assign head = order_q[read_ptr];
  assign head_late = late_q[read_ptr];
  assign newest_ptr = write_ptr - 1'b1;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : gen_order
    logic entry_gated_clk;

    rre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((order_valid && write_ptr == ORDER_W'(i)) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk)
    );

    order_t entry;

    always_ff @(posedge entry_gated_clk) begin
      entry <= order_in;
    end

    assign order_q[i] = entry;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        late_q[i] <= 1'b0;
      end else if (order_valid && write_ptr == ORDER_W'(i)) begin
        late_q[i] <= order_late;
      end else if (late_valid && newest_ptr == ORDER_W'(i)) begin
        late_q[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      order_count <= '0;
    end else begin
      if (order_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (order_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      order_count <= order_count + (ORDER_W + 1)'(order_valid) - (ORDER_W + 1)'(order_pop);
    end
  end

  // window position
  logic [SEQ_W-1:0]        window_seq;
  logic [SEQ_W-1:0]        window_next_seq;
  logic [STAGE_BEAT_W-1:0] head_beat;
  logic [STAGE_BEAT_W-1:0] next_beat;
  logic                    head_slot;
  logic                    beat_leave;
  logic                    enter_pending;

  assign head_beat = window_seq[STAGE_BEAT_W-1:0];
  assign next_beat = window_next_seq[STAGE_BEAT_W-1:0];
  assign head_slot = window_seq[0];
  assign free_seq = window_seq;

  // Both window positions are registered, because they start the result steering
  // paths that end at the staging macros' pins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_seq <= '0;
      window_next_seq <= SEQ_W'(1);
      enter_pending <= 1'b0;
    end else begin
      if (beat_leave) begin
        window_seq <= window_next_seq;
        window_next_seq <= window_next_seq + 1'b1;
      end
      enter_pending <= beat_leave;
    end
  end

  // window contents
  logic [1:0][ELEMENTS_PER_BEAT-1:0][63:0] slot_value;
  logic [1:0][ELEMENTS_PER_BEAT-1:0] slot_valid;
  logic [1:0][ELEMENTS_PER_BEAT-1:0] to_read;

  // pipe results
  logic [1:0]                    direct;
  logic [1:0]                    stage_request;
  logic [1:0][STAGE_BEAT_W-1:0]  result_beat;
  logic [1:0][2:0]               result_element;
  logic [1:0]                    result_bank;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      result_beat[p] = result[p].dest[DEST_W-1:3];
      result_element[p] = result[p].dest[2:0];
      result_bank[p] = result[p].dest[0];
      direct[p] = result_beat[p] == head_beat || result_beat[p] == next_beat;
      stage_request[p] = result_valid[p] && !direct[p];
    end
  end

  // staging reads, head slot first, lowest element first
  logic [1:0]       read_issue;
  logic [1:0]       read_slot;
  logic [1:0][1:0]  read_index;
  logic [1:0][7:0]  read_addr;
  logic [1:0]       read_pending;
  logic [1:0]       read_pending_slot;
  logic [1:0][1:0]  read_pending_index;
  logic [1:0][63:0] read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] head_wants;
      logic [3:0] next_wants;
      logic [STAGE_BEAT_W-1:0] beat;

      for (int q = 0; q < 4; q++) begin
        head_wants[q] = to_read[head_slot][2 * q + b];
        next_wants[q] = to_read[!head_slot][2 * q + b];
      end

      read_issue[b] = 1'b0;
      for (int e = b; e < ELEMENTS_PER_BEAT; e += 2) begin
        read_issue[b] = read_issue[b] || to_read[0][e] || to_read[1][e];
      end
      read_slot[b] = (head_wants != 4'd0) ? head_slot : !head_slot;
      read_index[b] = '0;
      for (int q = 3; q >= 0; q--) begin
        if ((head_wants != 4'd0) ? head_wants[q] : next_wants[q]) begin
          read_index[b] = 2'(q);
        end
      end

      beat = (read_slot[b] == head_slot) ? head_beat : next_beat;
      read_addr[b] = {beat, read_index[b]};
    end
  end

  // Pipe writes to staging wait for a read of the same bank. The finalizer's
  // pipe p carries only results whose element has parity p, so pipe p writes
  // staging bank p alone (checked below by pipe_carries_its_parity).
  logic [1:0]      write_issue;
  logic [1:0][7:0] write_addr;
  logic [1:0][63:0] write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_issue[b] = stage_request[b] && !read_issue[b];
      write_addr[b] = result[b].dest[DEST_W-1:1];
      write_data[b] = result[b].value;
    end

    for (int p = 0; p < 2; p++) begin
      result_ready[p] = direct[p] || write_issue[p];
    end
  end

  // staging banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    rre_sram_256x64 u_stage (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_issue[b] | write_issue[b]),
      .write      (write_issue[b]),
      .addr       (read_issue[b] ? read_addr[b] : write_addr[b]),
      .write_data (write_data[b]),
      .read_data  (read_data[b])
    );
  end

  // read words are taken in the cycle after the read, before the macro output goes X
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_slot <= read_slot;
    read_pending_index <= read_index;
  end

  // staging valid bits, one gate per staging beat
  logic [STAGE_BEATS-1:0][ELEMENTS_PER_BEAT-1:0] staged;
  logic [ELEMENTS_PER_BEAT-1:0] entering;

  assign entering = staged[next_beat];

  for (genvar s = 0; s < STAGE_BEATS; s++) begin : gen_staged
    logic [ELEMENTS_PER_BEAT-1:0] set_mask;
    logic                         clear;
    logic                         staged_gated_clk;

    always_comb begin
      set_mask = '0;
      for (int p = 0; p < 2; p++) begin
        if (result_ready[p] && stage_request[p] && result_beat[p] == STAGE_BEAT_W'(s)) begin
          set_mask[{result_element[p][2:1], 1'(p)}] = 1'b1;
        end
      end
    end

    assign clear = enter_pending && next_beat == STAGE_BEAT_W'(s);

    rre_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      ((set_mask != '0) | clear | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (staged_gated_clk)
    );

    logic [ELEMENTS_PER_BEAT-1:0] bits;

    always_ff @(posedge staged_gated_clk) begin
      if (!reset_n || clear) begin
        bits <= '0;
      end else begin
        bits <= bits | set_mask;
      end
    end

    assign staged[s] = bits;
  end

  // Window writes. Entry e takes results from pipe e % 2 alone, the pipe of
  // its parity, and words read back from staging bank e % 2.
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    for (genvar e = 0; e < ELEMENTS_PER_BEAT; e++) begin : gen_entry
      logic       pipe_hit;
      logic       read_hit;
      logic       entry_write;
      logic       entry_gated_clk;

      assign pipe_hit = result_valid[e % 2] && direct[e % 2]
                      && result_beat[e % 2][0] == 1'(s) && result_element[e % 2][2:1] == 2'(e / 2);
      assign read_hit = read_pending[e % 2] && read_pending_slot[e % 2] == 1'(s)
                      && read_pending_index[e % 2] == 2'(e / 2);
      assign entry_write = pipe_hit || read_hit;

      rre_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_gated_clk)
      );

      logic [63:0] value;

      always_ff @(posedge entry_gated_clk) begin
        if (read_hit) begin
          value <= read_data[e % 2];
        end else begin
          value <= result[e % 2].value;
        end
      end

      assign slot_value[s][e] = value;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_valid[s][e] <= 1'b0;
          to_read[s][e] <= 1'b0;
        end else begin
          if (beat_leave && head_slot == 1'(s)) begin
            slot_valid[s][e] <= 1'b0;
          end else if (entry_write) begin
            slot_valid[s][e] <= 1'b1;
          end

          if (enter_pending && head_slot != 1'(s)) begin
            to_read[s][e] <= entering[e];
          end else if (read_issue[e % 2] && read_slot[e % 2] == 1'(s)
                       && read_index[e % 2] == 2'(e / 2)) begin
            to_read[s][e] <= 1'b0;
          end
        end
      end

      one_source_per_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
        !(pipe_hit && read_hit));

      no_window_overwrite: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
        entry_write |-> !slot_valid[s][e]);
    end
  end

  // sequencer
  phase_t      phase;
  logic [6:0]  beats_left;
  logic        out_room;
  logic        push;
  logic        push_last;
  logic [511:0] push_data;
  logic [6:0]  head_beats;
  logic [3:0]  final_count;
  logic [ELEMENTS_PER_BEAT-1:0] expected;
  logic        head_complete;
  logic        final_beat;

  assign head_beats = 7'((11'(head.length) + 11'd7) >> 3);
  assign final_count = {head.length[2:0] == 3'd0, head.length[2:0]};
  assign final_beat = beats_left == 7'd1;
  assign expected = final_beat ? 8'(8'hFF >> (4'd8 - final_count)) : 8'hFF;
  assign head_complete = &(slot_valid[head_slot] | ~expected);

  // RESULT header, STATUS beat and data beat
  logic [511:0] result_header;
  logic [511:0] status_beat;
  logic [511:0] data_beat;
  logic [7:0]   status_code;
  logic [31:0]  status_tag;

  assign status_code = (phase == P_TRAILER) ? ST_LAST_LENGTH : head.code;
  assign status_tag = (phase == P_TRAILER) ? head.tag : 32'd0;

  always_comb begin
    result_header = '0;
    result_header[7:0] = OP_RESULT;
    result_header[11:8] = head.header[11:8];
    result_header[12] = head.short_seen;
    result_header[13] = head.long_seen;
    result_header[31:16] = 16'(head.length);
    result_header[63:32] = head.tag;

    status_beat = '0;
    status_beat[7:0] = OP_STATUS;
    status_beat[15:8] = status_code;
    status_beat[47:16] = status_tag;
    status_beat[175:64] = head.header;

    for (int e = 0; e < ELEMENTS_PER_BEAT; e++) begin
      data_beat[64 * e +: 64] = expected[e] ? slot_value[head_slot][e] : 64'd0;
    end
  end

  always_comb begin
    push = 1'b0;
    push_last = 1'b1;
    push_data = status_beat;
    beat_leave = 1'b0;
    order_pop = 1'b0;
    case (phase)
      P_NEXT: begin
        if (order_count != '0 && out_room) begin
          push = 1'b1;
          if (head.result) begin
            push_last = 1'b0;
            push_data = result_header;
          end else begin
            order_pop = 1'b1;
          end
        end
      end
      P_DATA: begin
        if (head_complete && out_room) begin
          push = 1'b1;
          push_last = final_beat;
          push_data = data_beat;
          beat_leave = 1'b1;
          order_pop = final_beat && !head_late;
        end
      end
      P_TRAILER: begin
        if (out_room) begin
          push = 1'b1;
          order_pop = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= P_NEXT;
      beats_left <= '0;
    end else begin
      case (phase)
        P_NEXT: begin
          if (push && head.result) begin
            phase <= P_DATA;
            beats_left <= head_beats;
          end
        end
        P_DATA: begin
          if (beat_leave) begin
            beats_left <= beats_left - 7'd1;
            if (final_beat) begin
              phase <= head_late ? P_TRAILER : P_NEXT;
            end
          end
        end
        P_TRAILER: begin
          if (push) begin
            phase <= P_NEXT;
          end
        end
        default: begin
          phase <= P_NEXT;
        end
      endcase
    end
  end

  // Output stage. out_ready goes straight to the load enables, so a beat that the
  // sink takes is replaced at the same edge and never shown twice.
  logic         port_valid;
  logic         port_last;
  logic [511:0] port_data;
  logic         spare_valid;
  logic         spare_last;
  logic [511:0] spare_data;
  logic         port_load;
  logic         spare_load;
  logic         port_gated_clk;
  logic         spare_gated_clk;

  assign out_room = !spare_valid;
  assign port_load = (out_ready || !port_valid) && (spare_valid || push);
  assign spare_load = push && port_valid && !out_ready;

  rre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_gated_clk)
  );

  rre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (spare_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    if (spare_valid) begin
      port_data <= spare_data;
    end else begin
      port_data <= push_data;
    end
  end

  always_ff @(posedge port_gated_clk) begin
    if (!reset_n) begin
      port_last <= 1'b0;
    end else if (spare_valid) begin
      port_last <= spare_last;
    end else begin
      port_last <= push_last;
    end
  end

  always_ff @(posedge spare_gated_clk) begin
    spare_data <= push_data;
    spare_last <= push_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !port_valid) begin
        port_valid <= spare_valid || push;
      end
      if (spare_valid) begin
        spare_valid <= !out_ready;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  // Since release 1.3 (ECO 1), the beat's fields read 0 at every edge at which no beat is offered:
  // between packets, in gaps, in reset and from power-up reset on. The gate follows the
  // port registers, so it acts at the first edge of a reset, which the registers alone
  // (loaded only at an edge) could not.
  assign out_valid = port_valid & reset_n;
  assign out_last = port_last & out_valid;
  assign out_data = port_data & {512{out_valid}};

  // checks
  order_never_written_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    order_valid |-> order_count != (ORDER_W + 1)'(ORDER_DEPTH));

  late_flag_has_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    late_valid |-> order_count != '0 && order_q[newest_ptr].result);

  late_flag_in_time: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    late_valid && newest_ptr == read_ptr |-> phase != P_TRAILER && !(phase == P_DATA && final_beat && beat_leave));

  next_position_follows: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    window_next_seq == window_seq + 1'b1);

  result_starts_at_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    phase == P_NEXT && push && head.result |-> head.start == window_seq);

  entering_slot_is_drained: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    enter_pending |-> to_read[!head_slot] == '0);

  leaving_slot_is_drained: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    beat_leave |-> to_read[head_slot] == '0);

  for (genvar p = 0; p < 2; p++) begin : gen_result_checks
    // The finalizer's pipe p carries only results whose staging entry (element)
    // has parity p; the write paths above rely on it.
    pipe_carries_its_parity: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      result_valid[p] |-> result_bank[p] == 1'(p));

    no_staging_overwrite: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      stage_request[p] && result_ready[p] |-> !staged[result_beat[p]][result_element[p]]);

    no_staging_write_on_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      stage_request[p] && result_ready[p] && enter_pending |-> result_beat[p] != next_beat);
  end

endmodule
