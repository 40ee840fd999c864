// Accumulate lane: each operation reads its slot, adds the element into the
// three bins of the slot's window and writes the slot back, one operation every
// two cycles. Reads are driven in even cycles and writes in odd cycles, so the
// single-port macros never see both at once. The read of an operation two cycles
// behind another on the same slot is captured before that write lands, so it
// takes the window top in L1 and the bins in L2 from the write data register.
module rre_lane
  import rre_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic      [PER_BEAT-1:0] push_valid,
  input  lane_op_t  [PER_BEAT-1:0] push_op,
  output logic                     push_ready,

  output logic                     sum_valid,
  output lane_sum_t                sum,
  input  logic                     sum_credit
);

  localparam int QUEUE_POINTER_W = $clog2(LANE_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int PUSH_COUNT_W = $clog2(PER_BEAT + 1);
  localparam int CREDIT_W = $clog2(SKID_DEPTH + 1);
  localparam int EXPONENT_W = 11;
  localparam int FRACTION_W = 52;
  localparam int ALIGNED_W = 3 * SLICE_W;

  // The significand is placed at bit 28 or above, so the low slice's bottom
  // bits are always zero and are not kept
  localparam int SHIFT_MIN = 28;

  // Slot word layout in the two macros
  localparam int HIGH_BIN0_LSB = 67;
  localparam int HIGH_BIN1_LSB = 6;
  localparam int LOW_BIN2_LSB = 3;

  // Free-running phase, even cycles read and odd cycles write
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane queue
  // ---------------------------------------------------------------------------

  lane_op_t                    queue_entry [LANE_QUEUE_DEPTH];
  logic [QUEUE_POINTER_W-1:0]  queue_write_pointer;
  logic [QUEUE_POINTER_W-1:0]  queue_read_pointer;
  logic [QUEUE_COUNT_W-1:0]    queue_count;
  logic [PUSH_COUNT_W-1:0]     push_count;
  logic [QUEUE_POINTER_W-1:0]  push_position [PER_BEAT];
  logic [LANE_QUEUE_DEPTH-1:0] entry_write;
  lane_op_t                    entry_data [LANE_QUEUE_DEPTH];
  logic [QUEUE_POINTER_W-1:0]  queue_write_pointer_next;
  logic [QUEUE_POINTER_W-1:0]  queue_read_pointer_next;
  logic [QUEUE_COUNT_W-1:0]    queue_count_next;
  logic                        queue_not_empty;
  lane_op_t                    queue_head;
  logic                        issue;

  // Pushes are contiguous from index 0
  always_comb begin
    push_count = '0;
    for (int index = 0; index < PER_BEAT; index++) begin
      push_count = push_count + PUSH_COUNT_W'(push_valid[index]);
    end
  end

  // Queue position of each pushed op
  always_comb begin
    for (int index = 0; index < PER_BEAT; index++) begin
      if (int'(queue_write_pointer) + index >= LANE_QUEUE_DEPTH) begin
        push_position[index] = QUEUE_POINTER_W'(int'(queue_write_pointer) + index - LANE_QUEUE_DEPTH);
      end else begin
        push_position[index] = QUEUE_POINTER_W'(int'(queue_write_pointer) + index);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < LANE_QUEUE_DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      entry_data[entry] = push_op[0];
      for (int index = 0; index < PER_BEAT; index++) begin
        if (push_valid[index] && int'(push_position[index]) == entry) begin
          entry_write[entry] = 1'b1;
          entry_data[entry] = push_op[index];
        end
      end
    end
  end

  for (genvar entry = 0; entry < LANE_QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic     entry_clk;
    lane_op_t stored_op;

    rre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_op <= entry_data[entry];
    end

    assign queue_entry[entry] = stored_op;
  end

  assign queue_not_empty = queue_count != '0;

  always_comb begin
    queue_head = queue_entry[0];
    for (int entry = 1; entry < LANE_QUEUE_DEPTH; entry++) begin
      if (int'(queue_read_pointer) == entry) begin
        queue_head = queue_entry[entry];
      end
    end
  end

  // Pointers and count
  always_comb begin
    if (int'(queue_write_pointer) + int'(push_count) >= LANE_QUEUE_DEPTH) begin
      queue_write_pointer_next = QUEUE_POINTER_W'(int'(queue_write_pointer) + int'(push_count) - LANE_QUEUE_DEPTH);
    end else begin
      queue_write_pointer_next = QUEUE_POINTER_W'(int'(queue_write_pointer) + int'(push_count));
    end
  end

  always_comb begin
    if (!issue) begin
      queue_read_pointer_next = queue_read_pointer;
    end else if (int'(queue_read_pointer) == LANE_QUEUE_DEPTH - 1) begin
      queue_read_pointer_next = '0;
    end else begin
      queue_read_pointer_next = queue_read_pointer + 1'b1;
    end
  end

  assign queue_count_next = queue_count + QUEUE_COUNT_W'(push_count) - QUEUE_COUNT_W'(issue);

  // Ready is registered from the count after this cycle's pushes and pop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      push_ready <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer_next;
      queue_read_pointer <= queue_read_pointer_next;
      queue_count <= queue_count_next;
      push_ready <= int'(queue_count_next) <= LANE_QUEUE_DEPTH - PER_BEAT;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid credits
  // ---------------------------------------------------------------------------

  // Nothing after L0 can stall, so a last op takes its skid entry when it
  // issues. A credit arriving in this cycle counts at once, because the two
  // lanes of a pipe finish together and the second one's credit comes back a
  // cycle later, in an odd cycle, which would cost it a whole issue slot.
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_available;
  logic                issue_last;

  assign credit_available = (credit_count != '0) | sum_credit;
  assign issue_last = issue & queue_head.last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= CREDIT_W'(SKID_DEPTH);
    end else begin
      credit_count <= credit_count + CREDIT_W'(sum_credit) - CREDIT_W'(issue_last);
    end
  end

  // ---------------------------------------------------------------------------
  // L0: pop the op and drive the read
  // ---------------------------------------------------------------------------

  logic              l1_valid;
  logic              l2_valid;
  logic [ADDR_W-1:0] l2_addr;
  logic              l3_write;
  logic [ADDR_W-1:0] l3_addr;
  logic              issue_forward;

  assign issue = ~phase_odd & queue_not_empty & (~queue_head.last | credit_available);

  // The op now in L2 is in L3 when this one reaches L1
  assign issue_forward = l2_valid & (l2_addr == queue_head.addr);

  // Slot memories
  logic [127:0] memory_high_write_data;
  logic [127:0] memory_high_read_data;
  logic [63:0]  memory_low_write_data;
  logic [63:0]  memory_low_read_data;
  logic         memory_enable;
  logic [7:0]   memory_addr;

  assign memory_enable = issue | l3_write;
  assign memory_addr = l3_write ? l3_addr : queue_head.addr;

  rre_sram_256x128 u_memory_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (l3_write),
    .addr       (memory_addr),
    .write_data (memory_high_write_data),
    .read_data  (memory_high_read_data)
  );

  rre_sram_256x64 u_memory_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (l3_write),
    .addr       (memory_addr),
    .write_data (memory_low_write_data),
    .read_data  (memory_low_read_data)
  );

  // Top position and alignment of the element, decoded here to keep the
  // divide by 40 out of L1. With e' = 40q + r, the top is q + 1 and the
  // leading bit is at r + 11 in it, or q + 2 and r - 29 once r reaches 29.
  logic [EXPONENT_W-1:0] issue_exponent;
  logic [EXPONENT_W-1:0] issue_exponent_floor;
  logic [EXPONENT_W-4:0] issue_exponent_high;
  logic [TOP_W-1:0]      issue_quotient;
  logic [5:0]            issue_remainder;
  logic                  issue_upper;
  logic [TOP_W-1:0]      issue_top;
  logic [5:0]            issue_top_offset;

  assign issue_exponent = queue_head.value[62:52];
  assign issue_exponent_floor = (issue_exponent == '0) ? EXPONENT_W'(1) : issue_exponent;
  assign issue_exponent_high = issue_exponent_floor[EXPONENT_W-1:3];
  assign issue_quotient = TOP_W'(issue_exponent_high / 8'd5);
  assign issue_remainder = {3'(issue_exponent_high % 8'd5), issue_exponent_floor[2:0]};
  assign issue_upper = issue_remainder >= 6'd29;
  assign issue_top = issue_upper ? issue_quotient + TOP_W'(2) : issue_quotient + TOP_W'(1);

  assign issue_top_offset = issue_upper ? issue_remainder - 6'd29 : issue_remainder + 6'd11;

  // L1 registers
  logic              l1_clk;
  logic [63:0]       l1_value;
  logic [TOP_W-1:0]  l1_element_top;
  logic [5:0]        l1_top_offset;
  logic [ADDR_W-1:0] l1_addr;
  logic              l1_first;
  logic              l1_last;
  logic [DEST_W-1:0] l1_dest;
  logic              l1_forward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
    end
  end

  rre_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_value <= queue_head.value;
    l1_element_top <= issue_top;
    l1_top_offset <= issue_top_offset;
    l1_addr <= queue_head.addr;
    l1_first <= queue_head.first;
    l1_last <= queue_head.last;
    l1_dest <= queue_head.dest;
    l1_forward <= issue_forward;
  end

  // ---------------------------------------------------------------------------
  // L1: read word arrives, window compare, slice alignment
  // ---------------------------------------------------------------------------

  logic             l3_nan;
  logic             l3_pinf;
  logic             l3_ninf;
  logic [TOP_W-1:0] l3_top;

  // Element decode
  logic                         element_sign;
  logic [EXPONENT_W-1:0]        element_exponent;
  logic [FRACTION_W-1:0]        element_fraction;
  logic                         element_nonfinite;
  logic                         element_nan;
  logic                         element_pinf;
  logic                         element_ninf;
  logic [FRACTION_W:0]          element_significand;
  logic [ALIGNED_W-1:SHIFT_MIN] element_aligned;
  logic [SLICE_W-1:0]           slice_top;
  logic [SLICE_W-1:0]           slice_middle;
  logic [SLICE_W-1:SHIFT_MIN]   slice_low;

  assign element_sign = l1_value[63];
  assign element_exponent = l1_value[62:52];
  assign element_fraction = l1_value[51:0];
  assign element_nonfinite = &element_exponent;
  assign element_nan = element_nonfinite & (element_fraction != '0);
  assign element_pinf = element_nonfinite & (element_fraction == '0) & ~element_sign;
  assign element_ninf = element_nonfinite & (element_fraction == '0) & element_sign;
  assign element_significand = {element_exponent != '0, element_fraction};

  // Bit 52 of the significand goes to bit 80 + offset, inside the top slice
  assign element_aligned = (ALIGNED_W - SHIFT_MIN)'(element_significand) << l1_top_offset;
  assign slice_top = element_aligned[3*SLICE_W-1:2*SLICE_W];
  assign slice_middle = element_aligned[2*SLICE_W-1:SLICE_W];
  assign slice_low = element_aligned[SLICE_W-1:SHIFT_MIN];

  // Slices negated for a negative element
  logic signed [SLICE_W:0]         signed_slice_top;
  logic signed [SLICE_W:0]         signed_slice_middle;
  logic signed [SLICE_W:SHIFT_MIN] signed_slice_low;

  assign signed_slice_top = element_sign ? -$signed({1'b0, slice_top}) : $signed({1'b0, slice_top});
  assign signed_slice_middle = element_sign ? -$signed({1'b0, slice_middle}) : $signed({1'b0, slice_middle});
  assign signed_slice_low = element_sign ? -$signed({1'b0, slice_low}) : $signed({1'b0, slice_low});

  // Window of the slot before this element
  logic [TOP_W-1:0] read_top;
  logic             read_nan;
  logic             read_pinf;
  logic             read_ninf;
  logic [TOP_W-1:0] previous_top;
  logic             previous_nan;
  logic             previous_pinf;
  logic             previous_ninf;

  assign read_top = memory_high_read_data[TOP_W-1:0];
  assign read_nan = memory_low_read_data[2];
  assign read_pinf = memory_low_read_data[1];
  assign read_ninf = memory_low_read_data[0];

  always_comb begin
    if (l1_first) begin
      previous_top = TOP_W'(2);
      previous_nan = 1'b0;
      previous_pinf = 1'b0;
      previous_ninf = 1'b0;
    end else if (l1_forward) begin
      previous_top = l3_top;
      previous_nan = l3_nan;
      previous_pinf = l3_pinf;
      previous_ninf = l3_ninf;
    end else begin
      previous_top = read_top;
      previous_nan = read_nan;
      previous_pinf = read_pinf;
      previous_ninf = read_ninf;
    end
  end

  // Window compare
  logic             window_move;
  logic [TOP_W-1:0] window_shift;
  logic [TOP_W-1:0] window_offset;
  logic [TOP_W-1:0] next_top;
  logic             keep_bins;
  logic             shift_one;
  logic             shift_two;
  logic             place_zero;
  logic             place_one;
  logic             place_two;

  assign window_move = ~element_nonfinite & (l1_element_top > previous_top);
  assign window_shift = l1_element_top - previous_top;
  assign window_offset = previous_top - l1_element_top;
  assign next_top = window_move ? l1_element_top : previous_top;

  // A first op starts from empty bins, so it selects none of the old ones
  assign keep_bins = ~l1_first & ~window_move;
  assign shift_one = ~l1_first & window_move & (window_shift == TOP_W'(1));
  assign shift_two = ~l1_first & window_move & (window_shift == TOP_W'(2));

  // Where the top slice lands: bin 0, 1 or 2, or below the window
  assign place_zero = ~element_nonfinite & (window_move | (window_offset == TOP_W'(0)));
  assign place_one = ~element_nonfinite & ~window_move & (window_offset == TOP_W'(1));
  assign place_two = ~element_nonfinite & ~window_move & (window_offset == TOP_W'(2));

  // L2 registers
  logic                     l2_clk;
  logic                     l2_last;
  logic [DEST_W-1:0]        l2_dest;
  logic [TOP_W-1:0]         l2_top;
  logic                     l2_nan;
  logic                     l2_pinf;
  logic                     l2_ninf;
  logic                     l2_forward;
  logic signed [BIN_W-1:0]  l2_read_bin0;
  logic signed [BIN_W-1:0]  l2_read_bin1;
  logic signed [BIN_W-1:0]  l2_read_bin2;
  logic signed [SLICE_W:0]  l2_slice_top;
  logic signed [SLICE_W:0]  l2_slice_middle;
  logic [SLICE_W:SHIFT_MIN] l2_slice_low;

  // Shift and placement selects, one set per bin
  logic l2_bin0_keep;
  logic l2_bin1_keep;
  logic l2_bin1_from_bin0;
  logic l2_bin2_keep;
  logic l2_bin2_from_bin1;
  logic l2_bin2_from_bin0;
  logic l2_bin0_add_top;
  logic l2_bin1_add_top;
  logic l2_bin1_add_middle;
  logic l2_bin2_add_top;
  logic l2_bin2_add_middle;
  logic l2_bin2_add_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  rre_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  // The read word is valid only in this cycle, so it is captured here
  always_ff @(posedge l2_clk) begin
    l2_addr <= l1_addr;
    l2_last <= l1_last;
    l2_dest <= l1_dest;
    l2_top <= next_top;
    l2_nan <= previous_nan | element_nan;
    l2_pinf <= previous_pinf | element_pinf;
    l2_ninf <= previous_ninf | element_ninf;
    l2_forward <= l1_forward;
    l2_read_bin0 <= memory_high_read_data[HIGH_BIN0_LSB +: BIN_W];
    l2_read_bin1 <= memory_high_read_data[HIGH_BIN1_LSB +: BIN_W];
    l2_read_bin2 <= memory_low_read_data[LOW_BIN2_LSB +: BIN_W];
    l2_slice_top <= signed_slice_top;
    l2_slice_middle <= signed_slice_middle;
    l2_slice_low <= signed_slice_low;
    l2_bin0_keep <= keep_bins;
    l2_bin1_keep <= keep_bins;
    l2_bin1_from_bin0 <= shift_one;
    l2_bin2_keep <= keep_bins;
    l2_bin2_from_bin1 <= shift_one;
    l2_bin2_from_bin0 <= shift_two;
    l2_bin0_add_top <= place_zero;
    l2_bin1_add_top <= place_one;
    l2_bin1_add_middle <= place_zero;
    l2_bin2_add_top <= place_two;
    l2_bin2_add_middle <= place_one;
    l2_bin2_add_low <= place_zero;
  end

  // ---------------------------------------------------------------------------
  // L2: forward mux, bin shift, slice placement and add
  // ---------------------------------------------------------------------------

  logic signed [BIN_W-1:0] l3_bin0;
  logic signed [BIN_W-1:0] l3_bin1;
  logic signed [BIN_W-1:0] l3_bin2;

  // Forward mux
  logic signed [BIN_W-1:0] ahead_bin0;
  logic signed [BIN_W-1:0] ahead_bin1;
  logic signed [BIN_W-1:0] ahead_bin2;

  assign ahead_bin0 = l2_forward ? l3_bin0 : l2_read_bin0;
  assign ahead_bin1 = l2_forward ? l3_bin1 : l2_read_bin1;
  assign ahead_bin2 = l2_forward ? l3_bin2 : l2_read_bin2;

  // Bin shift
  logic signed [BIN_W-1:0] shifted_bin0;
  logic signed [BIN_W-1:0] shifted_bin1;
  logic signed [BIN_W-1:0] shifted_bin2;

  assign shifted_bin0 = {BIN_W{l2_bin0_keep}} & ahead_bin0;
  assign shifted_bin1 = ({BIN_W{l2_bin1_keep}} & ahead_bin1) | ({BIN_W{l2_bin1_from_bin0}} & ahead_bin0);
  assign shifted_bin2 = ({BIN_W{l2_bin2_keep}} & ahead_bin2) | ({BIN_W{l2_bin2_from_bin1}} & ahead_bin1) | ({BIN_W{l2_bin2_from_bin0}} & ahead_bin0);

  // Slice placement
  logic signed [SLICE_W:0] addend_bin0;
  logic signed [SLICE_W:0] addend_bin1;
  logic signed [SLICE_W:0] addend_bin2;

  assign addend_bin0 = {(SLICE_W + 1){l2_bin0_add_top}} & l2_slice_top;
  assign addend_bin1 = ({(SLICE_W + 1){l2_bin1_add_top}} & l2_slice_top) | ({(SLICE_W + 1){l2_bin1_add_middle}} & l2_slice_middle);
  assign addend_bin2 = ({(SLICE_W + 1){l2_bin2_add_top}} & l2_slice_top) | ({(SLICE_W + 1){l2_bin2_add_middle}} & l2_slice_middle) | ({(SLICE_W + 1){l2_bin2_add_low}} & {l2_slice_low, SHIFT_MIN'(0)});

  // Bin adds
  logic signed [BIN_W-1:0] next_bin0;
  logic signed [BIN_W-1:0] next_bin1;
  logic signed [BIN_W-1:0] next_bin2;

  assign next_bin0 = shifted_bin0 + BIN_W'(addend_bin0);
  assign next_bin1 = shifted_bin1 + BIN_W'(addend_bin1);
  assign next_bin2 = shifted_bin2 + BIN_W'(addend_bin2);

  // L3 registers, which are also the forwarding source
  logic              l3_clk;
  logic              l3_sum;
  logic [DEST_W-1:0] l3_dest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l3_write <= 1'b0;
      l3_sum <= 1'b0;
    end else begin
      l3_write <= l2_valid & ~l2_last;
      l3_sum <= l2_valid & l2_last;
    end
  end

  rre_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_addr <= l2_addr;
    l3_dest <= l2_dest;
    l3_top <= l2_top;
    l3_nan <= l2_nan;
    l3_pinf <= l2_pinf;
    l3_ninf <= l2_ninf;
    l3_bin0 <= next_bin0;
    l3_bin1 <= next_bin1;
    l3_bin2 <= next_bin2;
  end

  // ---------------------------------------------------------------------------
  // L3: write back, or hand a last op's sums to the finalizer
  // ---------------------------------------------------------------------------

  assign memory_high_write_data = {l3_bin0, l3_bin1, l3_top};
  assign memory_low_write_data = {l3_bin2, l3_nan, l3_pinf, l3_ninf};

  assign sum_valid = l3_sum;
  assign sum.bin0 = l3_bin0;
  assign sum.bin1 = l3_bin1;
  assign sum.bin2 = l3_bin2;
  assign sum.top = l3_top;
  assign sum.nan = l3_nan;
  assign sum.pinf = l3_pinf;
  assign sum.ninf = l3_ninf;
  assign sum.dest = l3_dest;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Follow the oldest element of a push that finds the queue empty. A last op
  // held at L0 for a skid credit waits on egress, so it drops out of the check.
  logic       watch_queue;
  logic [3:0] watch_queue_age;
  logic       watch_l1;
  logic [3:0] watch_l1_age;
  logic       watch_l2;
  logic [3:0] watch_l2_age;
  logic       watch_l3;
  logic [3:0] watch_l3_age;
  logic       watch_credit_wait;

  assign watch_credit_wait = ~phase_odd & queue_head.last & ~credit_available;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      watch_queue <= 1'b0;
      watch_l1 <= 1'b0;
      watch_l2 <= 1'b0;
      watch_l3 <= 1'b0;
    end else begin
      if (push_valid[0] && !queue_not_empty) begin
        watch_queue <= 1'b1;
      end else if (issue || watch_credit_wait) begin
        watch_queue <= 1'b0;
      end
      watch_l1 <= watch_queue & issue;
      watch_l2 <= watch_l1;
      watch_l3 <= watch_l2;
    end
    if (push_valid[0] && !queue_not_empty) begin
      watch_queue_age <= 4'd0;
    end else begin
      watch_queue_age <= watch_queue_age + 4'd1;
    end
    watch_l1_age <= watch_queue_age + 4'd1;
    watch_l2_age <= watch_l1_age + 4'd1;
    watch_l3_age <= watch_l2_age + 4'd1;
  end

  // The write or the sum leaves at the end of L3, at most 7 edges after the push
  latency_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    watch_l3 |-> watch_l3_age <= 4'd6);

  push_when_ready : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    push_valid[0] |-> push_ready);

  push_contiguous : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    (push_valid & (push_valid + 1'b1)) == '0);

  credit_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    sum_credit |-> int'(credit_count) < SKID_DEPTH || issue_last);

  // With an even lane count a lane only ever sees its own element parity
  if (LANES % 2 == 0) begin : g_parity_check
    sum_parity : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      sum_valid |-> sum.dest[0] == 1'(LANE % 2));
  end
`endif

endmodule
