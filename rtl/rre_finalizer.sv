// Finalizer: every lane's last-op sums wait in a three-entry skid of the lane's
// own, and each of the two rounding pipelines takes the results of one element
// parity, picking among its lanes round robin. A lane holds one credit per skid
// entry, and each entry freed here returns one credit a cycle later.
module rre_finalizer
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic      [LANES-1:0]  sum_valid,
  input  lane_sum_t [LANES-1:0]  sum,
  output logic      [LANES-1:0]  sum_credit,

  output logic      [1:0]        result_valid,
  output result_t   [1:0]        result,
  input  logic      [1:0]        result_ready
);

  localparam int PIPES = 2;
  localparam int SKID_POINTER_W = $clog2(SKID_DEPTH);
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);

  // With an even lane count a lane only holds one element parity, so each pipe
  // serves half the lanes. With an odd count every lane can reach both pipes.
  localparam int CANDIDATES = (LANES % 2 == 0) ? LANES / 2 : LANES;
  localparam int CANDIDATE_W = (CANDIDATES > 1) ? $clog2(CANDIDATES) : 1;

  // ---------------------------------------------------------------------------
  // Skids
  // ---------------------------------------------------------------------------

  logic      [LANES-1:0] skid_valid;
  lane_sum_t             skid_head [LANES];
  logic      [LANES-1:0] skid_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skid
    lane_sum_t                 entry [SKID_DEPTH];
    logic [SKID_POINTER_W-1:0] write_pointer;
    logic [SKID_POINTER_W-1:0] read_pointer;
    logic [SKID_COUNT_W-1:0]   count;

    for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_entry
      logic      entry_clk;
      logic      entry_write;
      lane_sum_t stored_sum;

      assign entry_write = sum_valid[lane] & (int'(write_pointer) == index);

      rre_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_sum <= sum[lane];
      end

      assign entry[index] = stored_sum;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (sum_valid[lane]) begin
          write_pointer <= (int'(write_pointer) == SKID_DEPTH - 1) ? '0 : write_pointer + 1'b1;
        end
        if (skid_pop[lane]) begin
          read_pointer <= (int'(read_pointer) == SKID_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
        count <= count + SKID_COUNT_W'(sum_valid[lane]) - SKID_COUNT_W'(skid_pop[lane]);
      end
    end

    assign skid_valid[lane] = count != '0;

    always_comb begin
      skid_head[lane] = entry[0];
      for (int index = 1; index < SKID_DEPTH; index++) begin
        if (int'(read_pointer) == index) begin
          skid_head[lane] = entry[index];
        end
      end
    end

`ifndef SYNTHESIS
    skid_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      sum_valid[lane] |-> int'(count) < SKID_DEPTH);
`endif
  end

  // Each freed entry returns a credit to its lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_credit <= '0;
    end else begin
      sum_credit <= skid_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Routing from skids to pipes
  // ---------------------------------------------------------------------------

  logic      [CANDIDATES-1:0] request [PIPES];
  logic      [CANDIDATES-1:0] grant [PIPES];
  lane_sum_t                  candidate [PIPES][CANDIDATES];
  logic      [PIPES-1:0]      pipe_ready;

  if (LANES % 2 == 0) begin : g_direct
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
        assign request[pipe][index] = skid_valid[2 * index + pipe];
        assign candidate[pipe][index] = skid_head[2 * index + pipe];
        assign skid_pop[2 * index + pipe] = grant[pipe][index] & pipe_ready[pipe];
      end
    end
  end else begin : g_crossbar
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
        assign request[pipe][index] = skid_valid[index] & (skid_head[index].dest[0] == 1'(pipe));
        assign candidate[pipe][index] = skid_head[index];
      end
    end
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
      assign skid_pop[lane] = (grant[0][lane] & pipe_ready[0]) | (grant[1][lane] & pipe_ready[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick and the rounding pipes
  // ---------------------------------------------------------------------------

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic [CANDIDATE_W-1:0] last_grant;
    logic [CANDIDATE_W-1:0] grant_index;
    logic                   pick_valid;
    lane_sum_t              pick_sum;

    // The lowest request above the last one served wins, else the lowest
    always_comb begin
      grant_index = last_grant;
      for (int index = CANDIDATES - 1; index >= 0; index--) begin
        if (request[pipe][index]) begin
          grant_index = CANDIDATE_W'(index);
        end
      end
      for (int index = CANDIDATES - 1; index >= 0; index--) begin
        if (request[pipe][index] && index > int'(last_grant)) begin
          grant_index = CANDIDATE_W'(index);
        end
      end
    end

    always_comb begin
      for (int index = 0; index < CANDIDATES; index++) begin
        grant[pipe][index] = request[pipe][index] && int'(grant_index) == index;
      end
    end

    always_comb begin
      pick_sum = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        pick_sum = pick_sum | ({$bits(lane_sum_t){grant[pipe][index]}} & candidate[pipe][index]);
      end
    end

    assign pick_valid = request[pipe] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_grant <= CANDIDATE_W'(CANDIDATES - 1);
      end else if (pick_valid && pipe_ready[pipe]) begin
        last_grant <= grant_index;
      end
    end

    rre_final_pipe u_final_pipe (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .in_valid     (pick_valid),
      .in_sum       (pick_sum),
      .in_ready     (pipe_ready[pipe]),
      .result_valid (result_valid[pipe]),
      .result       (result[pipe]),
      .result_ready (result_ready[pipe])
    );
  end

endmodule
