// Chunk tracker: the 16-entry chunk table and the decision on every header.
// We register a header from ingress, check it against the table in the next cycle
// and commit at the end of that cycle. A chunk's last DATA header frees its entry,
// takes the next staging beats and queues a descriptor for egress, and a rejected or
// discarded header queues a STATUS request instead.
module rre_tracker
  import rre_pkg::*;
#(
  localparam int SLOT_W = $clog2(SLOTS + 1),
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int SEQ_W = STAGE_BEAT_W + 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // header from ingress
  input  logic                header_valid,
  input  logic [111:0]        header,
  input  logic                header_last,

  // packet decision back to ingress
  output logic                response_valid,
  output logic                response_accept,
  output logic                response_first,
  output logic                response_last,
  output logic [LENGTH_W-1:0] response_length,
  output logic [LANE_W-1:0]   response_lane,
  output logic [ADDR_W-1:0]   response_addr,
  output logic [SEQ_W-1:0]    response_start,

  // short or long packet, seen by ingress on a data beat
  input  logic                length_error_valid,
  input  logic                length_error_long,

  // ordered requests to egress
  output logic                order_valid,
  output logic                order_result,
  output logic [7:0]          order_code,
  output logic [111:0]        order_header,
  output logic [31:0]         order_tag,
  output logic [LENGTH_W-1:0] order_length,
  output logic                order_short,
  output logic                order_long,
  output logic [SEQ_W-1:0]    order_start,
  output logic                order_late,
  output logic                late_valid
);

  typedef struct packed {
    logic [SLOT_W-1:0]   base;
    logic [SLOT_W-1:0]   limit;
    logic [LENGTH_W-1:0] length;
    logic [COUNT_W-1:0]  last_count;
    logic [31:0]         tag;
    logic [LANE_W-1:0]   lane;
    logic [ADDR_W-1:0]   addr;
  } chunk_config_t;

  typedef struct packed {
    logic                active;
    logic [COUNT_W-1:0]  count;
    logic                short_seen;
    logic                long_seen;
  } chunk_state_t;

  // header stage
  logic                h1_valid;
  logic [111:0]        h1_header;
  logic                h1_last;
  logic [16:0]         h1_limit;
  logic                h1_zero_tag;
  logic                h1_gated_clk;

  rre_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (header_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (h1_gated_clk)
  );

  always_ff @(posedge h1_gated_clk) begin
    h1_header <= header;
    h1_last <= header_last;
    h1_limit <= {1'b0, header[47:32]} + {1'b0, header[63:48]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= header_valid;
    end
  end

  // The zero tag compare is made a cycle early and held in a flop of its own, to keep
  // it out of the decision cycle. The flop loads at every edge, with no reset and no
  // enable, because that is what a spare flop on the core clock gives. This is safe,
  // since it is read only while h1_valid is high, after an edge at which header_valid
  // was high and h1_header took the same header.
  always_ff @(posedge clk) begin
    h1_zero_tag <= header[111:80] == 32'd0;
  end

  // header fields
  logic [7:0]          opcode;
  logic [CHUNK_W-1:0]  chunk;
  logic [15:0]         base;
  logic [15:0]         length;
  logic [15:0]         contributions;
  logic [31:0]         tag;

  assign opcode = h1_header[7:0];
  assign chunk = h1_header[11:8];
  assign base = h1_header[47:32];
  assign length = h1_header[63:48];
  assign contributions = h1_header[79:64];
  assign tag = h1_header[111:80];

  // chunk table
  chunk_config_t config_q [CHUNKS];
  chunk_state_t  state_q [CHUNKS];
  logic [LENGTH_W-1:0] entry_length;
  logic [COUNT_W-1:0]  entry_last_count;
  logic [31:0]         entry_tag;
  logic [LANE_W-1:0]   entry_lane;
  logic [ADDR_W-1:0]   entry_addr;
  chunk_state_t        entry_state;

  assign entry_length = config_q[chunk].length;
  assign entry_last_count = config_q[chunk].last_count;
  assign entry_tag = config_q[chunk].tag;
  assign entry_lane = config_q[chunk].lane;
  assign entry_addr = config_q[chunk].addr;
  assign entry_state = state_q[chunk];

  // CONFIG checks
  logic is_config;
  logic is_data;
  logic field_error;
  logic overlap_error;
  logic active_error;
  logic config_accept;

  assign is_config = opcode == OP_CONFIG;
  assign is_data = opcode == OP_DATA;

  assign field_error = !h1_last
                     || base[2:0] != 3'd0
                     || length == 16'd0
                     || length > 16'(MAX_LENGTH)
                     || contributions == 16'd0
                     || h1_limit > 17'(SLOTS);

  assign active_error = entry_state.active;

  always_comb begin
    overlap_error = 1'b0;
    for (int e = 0; e < CHUNKS; e++) begin
      if (state_q[e].active
          && {1'b0, base} < 17'(config_q[e].limit)
          && 17'(config_q[e].base) < h1_limit) begin
        overlap_error = 1'b1;
      end
    end
  end

  assign config_accept = is_config && !h1_zero_tag && !field_error && !active_error && !overlap_error;

  // lane and address of the base slot
  logic [SLOT_W-1:0] base_slot;
  logic [LANE_W-1:0] base_lane;
  logic [ADDR_W-1:0] base_addr;

  assign base_slot = base[SLOT_W-1:0];
  assign base_lane = LANE_W'(base_slot % SLOT_W'(LANES));
  assign base_addr = ADDR_W'(base_slot / SLOT_W'(LANES));

  // DATA decision
  logic data_accept;
  logic data_first;
  logic data_last;
  logic [6:0] data_beats;

  assign data_accept = is_data && entry_state.active;
  assign data_first = entry_state.count == '0;
  assign data_last = entry_state.count == entry_last_count;
  assign data_beats = 7'((11'(entry_length) + 11'd7) >> 3);

  // STATUS code, first match wins
  logic [7:0] status_code;

  always_comb begin
    if (is_config) begin
      if (h1_zero_tag) begin
        status_code = ST_ZERO_TAG;
      end else if (field_error) begin
        status_code = ST_FIELD_RANGE;
      end else if (active_error) begin
        status_code = ST_ENTRY_ACTIVE;
      end else begin
        status_code = ST_RANGE_OVERLAP;
      end
    end else if (is_data) begin
      status_code = ST_CHUNK_IDLE;
    end else begin
      status_code = ST_BAD_OPCODE;
    end
  end

  // response to ingress
  logic [SEQ_W-1:0] alloc_q;

  assign response_valid = h1_valid;
  assign response_accept = data_accept;
  assign response_first = data_first;
  assign response_last = data_last;
  assign response_length = entry_length;
  assign response_lane = entry_lane;
  assign response_addr = entry_addr;
  assign response_start = alloc_q;

  // descriptor or STATUS request
  logic commit_config;
  logic commit_data;
  logic commit_result;
  logic commit_status;

  assign commit_config = h1_valid && config_accept;
  assign commit_data = h1_valid && data_accept;
  assign commit_result = commit_data && data_last;
  assign commit_status = h1_valid && !config_accept && !data_accept;

  assign order_valid = commit_result || commit_status;
  assign order_result = commit_result;
  assign order_code = status_code;
  assign order_header = h1_header;
  assign order_tag = entry_tag;
  assign order_length = entry_length;
  assign order_short = entry_state.short_seen;
  assign order_long = entry_state.long_seen;
  assign order_start = alloc_q;

  // A header with in_last set is a short packet. For the chunk's last packet the
  // descriptor goes out now, so its trailing STATUS is flagged at once.
  assign order_late = h1_last;

  // staging allocation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_q <= '0;
    end else if (commit_result) begin
      alloc_q <= alloc_q + SEQ_W'(data_beats);
    end
  end

  // packet in progress, for length errors seen later
  logic [CHUNK_W-1:0] packet_chunk;
  logic               packet_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_chunk <= '0;
      packet_last <= 1'b0;
    end else if (commit_data) begin
      packet_chunk <= chunk;
      packet_last <= data_last;
    end
  end

  assign late_valid = length_error_valid && packet_last;

  // entry updates
  chunk_config_t new_config;

  assign new_config.base = base[SLOT_W-1:0];
  assign new_config.limit = h1_limit[SLOT_W-1:0];
  assign new_config.length = length[LENGTH_W-1:0];
  assign new_config.last_count = contributions - 16'd1;
  assign new_config.tag = tag;
  assign new_config.lane = base_lane;
  assign new_config.addr = base_addr;

  for (genvar e = 0; e < CHUNKS; e++) begin : gen_entry
    logic config_write;
    logic data_write;
    logic flag_write;
    logic config_gated_clk;
    logic state_gated_clk;

    assign config_write = commit_config && chunk == CHUNK_W'(e);
    assign data_write = commit_data && chunk == CHUNK_W'(e);
    assign flag_write = length_error_valid && !packet_last && packet_chunk == CHUNK_W'(e);

    rre_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_write | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (config_gated_clk)
    );

    rre_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (config_write | data_write | flag_write | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (state_gated_clk)
    );

    chunk_config_t config_entry;
    chunk_state_t  state_entry;

    always_ff @(posedge config_gated_clk) begin
      config_entry <= new_config;
    end

    always_ff @(posedge state_gated_clk) begin
      if (!reset_n) begin
        state_entry <= '0;
      end else if (config_write) begin
        state_entry.active <= 1'b1;
        state_entry.count <= '0;
        state_entry.short_seen <= 1'b0;
        state_entry.long_seen <= 1'b0;
      end else if (data_write) begin
        if (data_last) begin
          state_entry.active <= 1'b0;
        end
        state_entry.count <= state_entry.count + 1'b1;
        if (h1_last && !data_last) begin
          state_entry.short_seen <= 1'b1;
        end
      end else if (flag_write) begin
        if (length_error_long) begin
          state_entry.long_seen <= 1'b1;
        end else begin
          state_entry.short_seen <= 1'b1;
        end
      end
    end

    assign config_q[e] = config_entry;
    assign state_q[e] = state_entry;
  end

  // checks
  overlap_only_behind_single_beat: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    h1_valid && header_valid |-> h1_last && opcode != OP_DATA);

  no_error_during_header: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    h1_valid |-> !length_error_valid);

  zero_tag_of_header: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    h1_valid |-> h1_zero_tag == (tag == 32'd0));

endmodule
