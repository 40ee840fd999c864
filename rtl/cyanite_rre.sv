// Cyanite-RRE top: reproducible FP64 sum engine with the host bus pass-through
module cyanite_rre
  import rre_pkg::*;
(
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [511:0] in_data,

  // egress stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [511:0] out_data,

  // host clock, reset and bus
  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic [511:0] hbus_in_data,
  input  logic [31:0]  hbus_in_side,
  output logic [511:0] hbus_out_data,
  output logic [31:0]  hbus_out_side,

  // test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in_core,
  input  logic [1:0]   scan_in_host,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out_core,
  output logic [1:0]   scan_out_host
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SEQ_W = STAGE_BEAT_W + 2;

  // Chains are stitched in layout, so the scan outputs are tied off here.
  assign scan_out_core = '0;
  assign scan_out_host = '0;

  // resets
  logic core_reset_n;
  logic host_reset_n;

  rre_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset_n    (core_reset_n)
  );

  rre_reset_sync u_reset_sync_host (
    .clk        (clk_host),
    .reset_n_in (rst_host_n),
    .reset_n    (host_reset_n)
  );

  // ingress to tracker
  logic                header_valid;
  logic [111:0]        header;
  logic                header_last;
  logic                response_valid;
  logic                response_accept;
  logic                response_first;
  logic                response_last;
  logic [LENGTH_W-1:0] response_length;
  logic [LANE_W-1:0]   response_lane;
  logic [ADDR_W-1:0]   response_addr;
  logic [SEQ_W-1:0]    response_start;
  logic                length_error_valid;
  logic                length_error_long;

  // tracker to egress
  logic                order_valid;
  logic                order_result;
  logic [7:0]          order_code;
  logic [111:0]        order_header;
  logic [31:0]         order_tag;
  logic [LENGTH_W-1:0] order_length;
  logic                order_short;
  logic                order_long;
  logic [SEQ_W-1:0]    order_start;
  logic                order_late;
  logic                late_valid;
  logic                order_ready;
  logic [SEQ_W-1:0]    free_seq;

  // lanes and finalizer
  logic [LANES-1:0][PER_BEAT-1:0] push_valid;
  lane_op_t [LANES-1:0][PER_BEAT-1:0] push_op;
  logic [LANES-1:0]    push_ready;
  logic [LANES-1:0]    sum_valid;
  lane_sum_t [LANES-1:0] sum;
  logic [LANES-1:0]    sum_credit;
  logic [1:0]          result_valid;
  result_t [1:0]       result;
  logic [1:0]          result_ready;

  rre_ingress u_ingress (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_last            (in_last),
    .in_data            (in_data),
    .header_valid       (header_valid),
    .header             (header),
    .header_last        (header_last),
    .response_valid     (response_valid),
    .response_accept    (response_accept),
    .response_first     (response_first),
    .response_last      (response_last),
    .response_length    (response_length),
    .response_lane      (response_lane),
    .response_addr      (response_addr),
    .response_start     (response_start),
    .length_error_valid (length_error_valid),
    .length_error_long  (length_error_long),
    .order_ready        (order_ready),
    .free_seq           (free_seq),
    .push_valid         (push_valid),
    .push_op            (push_op),
    .push_ready         (push_ready)
  );

  rre_tracker u_tracker (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .header_valid       (header_valid),
    .header             (header),
    .header_last        (header_last),
    .response_valid     (response_valid),
    .response_accept    (response_accept),
    .response_first     (response_first),
    .response_last      (response_last),
    .response_length    (response_length),
    .response_lane      (response_lane),
    .response_addr      (response_addr),
    .response_start     (response_start),
    .length_error_valid (length_error_valid),
    .length_error_long  (length_error_long),
    .order_valid        (order_valid),
    .order_result       (order_result),
    .order_code         (order_code),
    .order_header       (order_header),
    .order_tag          (order_tag),
    .order_length       (order_length),
    .order_short        (order_short),
    .order_long         (order_long),
    .order_start        (order_start),
    .order_late         (order_late),
    .late_valid         (late_valid)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    rre_lane #(.LANE(l)) u_lane (
      .clk        (clk_core),
      .reset_n    (core_reset_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[l]),
      .push_op    (push_op[l]),
      .push_ready (push_ready[l]),
      .sum_valid  (sum_valid[l]),
      .sum        (sum[l]),
      .sum_credit (sum_credit[l])
    );
  end

  rre_finalizer u_finalizer (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .sum_valid    (sum_valid),
    .sum          (sum),
    .sum_credit   (sum_credit),
    .result_valid (result_valid),
    .result       (result),
    .result_ready (result_ready)
  );

  rre_egress u_egress (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last),
    .out_data     (out_data),
    .order_valid  (order_valid),
    .order_result (order_result),
    .order_code   (order_code),
    .order_header (order_header),
    .order_tag    (order_tag),
    .order_length (order_length),
    .order_short  (order_short),
    .order_long   (order_long),
    .order_start  (order_start),
    .order_late   (order_late),
    .late_valid   (late_valid),
    .order_ready  (order_ready),
    .free_seq     (free_seq),
    .result_valid (result_valid),
    .result       (result),
    .result_ready (result_ready)
  );

  rre_host_pipe u_host_pipe (
    .clk      (clk_host),
    .reset_n  (host_reset_n),
    .scan_en  (scan_en),
    .in_data  (hbus_in_data),
    .in_side  (hbus_in_side),
    .out_data (hbus_out_data),
    .out_side (hbus_out_side)
  );

endmodule
