// Rounding pipeline: turns a slot's three bins and window top into an FP64
// result, one result a cycle. The bins are merged into one signed 141-bit sum,
// which is normalized and rounded to nearest even. A stall at the output holds
// every stage, and in_ready falls with it.
module rre_final_pipe
  import rre_pkg::*;
(
  input  logic      clk,
  input  logic      reset_n,
  input  logic      scan_en,

  input  logic      in_valid,
  input  lane_sum_t in_sum,
  output logic      in_ready,

  output logic      result_valid,
  output result_t   result,
  input  logic      result_ready
);

  localparam int LEAD_COUNT_W = 8;
  localparam int EXPONENT_W = 12;
  localparam int SIGNIFICAND_W = 53;
  localparam int FRACTION_W = SIGNIFICAND_W - 1;
  localparam int ROUND_BIT = SUM_W - SIGNIFICAND_W - 1;
  localparam int LEAD_W = 256;

  logic advance;
  logic compress_valid;
  logic add_valid;
  logic magnitude_valid;
  logic normalize_valid;

  assign advance = ~result_valid | result_ready;
  assign in_ready = advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compress_valid <= 1'b0;
      add_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      normalize_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      compress_valid <= in_valid;
      add_valid <= compress_valid;
      magnitude_valid <= add_valid;
      normalize_valid <= magnitude_valid;
      result_valid <= normalize_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // 3:2 compression of the shifted bins
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0]       word0;
  logic [SUM_W-1:0]       word1;
  logic [SUM_W-1:0]       word2;
  logic [SUM_W-1:0]       partial_sum;
  logic [SUM_W-2:SLICE_W] partial_carry;

  assign word0 = {in_sum.bin0, {(2 * SLICE_W){1'b0}}};
  assign word1 = {{SLICE_W{in_sum.bin1[BIN_W-1]}}, in_sum.bin1, {SLICE_W{1'b0}}};
  assign word2 = {{(2 * SLICE_W){in_sum.bin2[BIN_W-1]}}, in_sum.bin2};
  assign partial_sum = word0 ^ word1 ^ word2;

  // Below bit 40 only bin 2 has ones, so the carries start at bit 41
  assign partial_carry = (word0[SUM_W-2:SLICE_W] & word1[SUM_W-2:SLICE_W]) | (word0[SUM_W-2:SLICE_W] & word2[SUM_W-2:SLICE_W]) | (word1[SUM_W-2:SLICE_W] & word2[SUM_W-2:SLICE_W]);

  logic                     compress_clk;
  logic [SUM_W-1:0]         compress_sum;
  logic [SUM_W-1:SLICE_W+1] compress_carry;
  logic [TOP_W-1:0]         compress_top;
  logic                     compress_nan;
  logic                     compress_pinf;
  logic                     compress_ninf;
  logic [DEST_W-1:0]        compress_dest;

  rre_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      ((advance & in_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    compress_sum <= partial_sum;
    compress_carry <= partial_carry;
    compress_top <= in_sum.top;
    compress_nan <= in_sum.nan;
    compress_pinf <= in_sum.pinf;
    compress_ninf <= in_sum.ninf;
    compress_dest <= in_sum.dest;
  end

  // ---------------------------------------------------------------------------
  // 141-bit add
  // ---------------------------------------------------------------------------

  logic              add_clk;
  logic [SUM_W-1:0]  add_total;
  logic [TOP_W-1:0]  add_top;
  logic              add_nan;
  logic              add_pinf;
  logic              add_ninf;
  logic [DEST_W-1:0] add_dest;

  rre_clock_gate u_add_gate (
    .clk         (clk),
    .enable      ((advance & compress_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_total <= compress_sum + {compress_carry, {(SLICE_W + 1){1'b0}}};
    add_top <= compress_top;
    add_nan <= compress_nan;
    add_pinf <= compress_pinf;
    add_ninf <= compress_ninf;
    add_dest <= compress_dest;
  end

  // ---------------------------------------------------------------------------
  // Magnitude and leading-one count
  // ---------------------------------------------------------------------------

  logic             total_negative;
  logic [SUM_W-1:0] total_magnitude;
  logic             total_zero;
  logic [SUM_W-1:0] subnormal_floor;
  logic [LEAD_W-1:0]      lead_input;
  logic [LEAD_COUNT_W-1:0] lead_count;

  assign total_negative = add_total[SUM_W-1];
  assign total_magnitude = total_negative ? -add_total : add_total;
  assign total_zero = add_total == '0;

  // The result's lowest bit is 2^-1074, so the shift stops where the window's
  // position 0 meets the significand's last bit. A marker bit in the count's
  // input caps the count there: 88 for top 2 and 128 for top 3.
  always_comb begin
    subnormal_floor = '0;
    if (add_top == TOP_W'(2)) begin
      subnormal_floor[SUM_W - 89] = 1'b1;
    end
    if (add_top == TOP_W'(3)) begin
      subnormal_floor[SUM_W - 129] = 1'b1;
    end
  end

  assign lead_input = {total_magnitude | subnormal_floor, {(LEAD_W - SUM_W){1'b0}}};

  // Leading-zero count as a tree of halves
  logic [LEAD_W-1:0]       level_found [LEAD_COUNT_W+1];
  logic [LEAD_COUNT_W-1:0] level_count [LEAD_COUNT_W+1][LEAD_W];

  always_comb begin
    for (int node = 0; node < LEAD_W; node++) begin
      level_found[0][node] = lead_input[node];
      level_count[0][node] = '0;
    end
    for (int level = 1; level <= LEAD_COUNT_W; level++) begin
      for (int node = 0; node < LEAD_W; node++) begin
        level_found[level][node] = 1'b0;
        level_count[level][node] = '0;
      end
      for (int node = 0; node < (LEAD_W >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node+1] | level_found[level-1][2*node];
        if (level_found[level-1][2*node+1]) begin
          level_count[level][node] = level_count[level-1][2*node+1];
        end else begin
          level_count[level][node] = level_count[level-1][2*node] | LEAD_COUNT_W'(1 << (level - 1));
        end
      end
    end
  end

  assign lead_count = level_count[LEAD_COUNT_W][0];

  logic                    magnitude_clk;
  logic [SUM_W-1:0]        magnitude_value;
  logic [LEAD_COUNT_W-1:0] magnitude_count;
  logic [EXPONENT_W-1:3]   magnitude_shift_limit;
  logic                    magnitude_negative;
  logic                    magnitude_zero;
  logic                    magnitude_nan;
  logic                    magnitude_pinf;
  logic                    magnitude_ninf;
  logic [DEST_W-1:0]       magnitude_dest;

  rre_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      ((advance & add_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_value <= total_magnitude;
    magnitude_count <= lead_count;
    magnitude_negative <= total_negative;
    magnitude_zero <= total_zero;
    magnitude_shift_limit <= (EXPONENT_W - 3)'(add_top) * (EXPONENT_W - 3)'(SLICE_W / 8) + (EXPONENT_W - 3)'(1);
    magnitude_nan <= add_nan;
    magnitude_pinf <= add_pinf;
    magnitude_ninf <= add_ninf;
    magnitude_dest <= add_dest;
  end

  // ---------------------------------------------------------------------------
  // Normalize shift
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0]      normalized;
  logic [EXPONENT_W-1:0] base_exponent;

  assign normalized = magnitude_value << magnitude_count;

  // A shift of 40 * top + 8 puts position 0 at the significand's last bit,
  // which is the exponent field's zero. The leading bit adds one later.
  assign base_exponent = {magnitude_shift_limit, 3'b000} - EXPONENT_W'(magnitude_count);

  logic                     normalize_clk;
  logic [SIGNIFICAND_W-1:0] normalize_significand;
  logic                     normalize_round;
  logic                     normalize_sticky;
  logic [EXPONENT_W-1:0]    normalize_exponent;
  logic                     normalize_negative;
  logic                     normalize_zero;
  logic                     normalize_nan;
  logic                     normalize_pinf;
  logic                     normalize_ninf;
  logic [DEST_W-1:0]        normalize_dest;

  rre_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      ((advance & magnitude_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalize_significand <= normalized[SUM_W-1 -: SIGNIFICAND_W];
    normalize_round <= normalized[ROUND_BIT];
    normalize_sticky <= normalized[ROUND_BIT-1:0] != '0;
    normalize_exponent <= base_exponent;
    normalize_negative <= magnitude_negative;
    normalize_zero <= magnitude_zero;
    normalize_nan <= magnitude_nan;
    normalize_pinf <= magnitude_pinf;
    normalize_ninf <= magnitude_ninf;
    normalize_dest <= magnitude_dest;
  end

  // ---------------------------------------------------------------------------
  // Rounding, exponent and special cases
  // ---------------------------------------------------------------------------

  logic                             round_up;
  logic [EXPONENT_W-1:0]            field_exponent;
  logic [EXPONENT_W+FRACTION_W-1:0] rounded_field;
  logic                             overflow;
  logic [63:0]                      rounded_value;

  // The leading bit adds one to the exponent, and a carry out of the fraction
  // moves into the exponent by itself
  assign round_up = normalize_round & (normalize_sticky | normalize_significand[0]);
  assign field_exponent = normalize_exponent + EXPONENT_W'(normalize_significand[SIGNIFICAND_W-1]);
  assign rounded_field = {field_exponent, normalize_significand[FRACTION_W-1:0]} + (EXPONENT_W + FRACTION_W)'(round_up);
  assign overflow = rounded_field[EXPONENT_W+FRACTION_W-1:FRACTION_W] >= EXPONENT_W'(2047);

  always_comb begin
    if (normalize_nan || (normalize_pinf && normalize_ninf)) begin
      rounded_value = 64'h7FF8_0000_0000_0000;
    end else if (normalize_pinf) begin
      rounded_value = 64'h7FF0_0000_0000_0000;
    end else if (normalize_ninf) begin
      rounded_value = 64'hFFF0_0000_0000_0000;
    end else if (normalize_zero) begin
      rounded_value = 64'h0000_0000_0000_0000;
    end else if (overflow) begin
      rounded_value = {normalize_negative, 11'h7FF, 52'h0};
    end else begin
      rounded_value = {normalize_negative, rounded_field[62:0]};
    end
  end

  logic result_clk;

  rre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((advance & normalize_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.value <= rounded_value;
    result.dest <= normalize_dest;
  end

endmodule
