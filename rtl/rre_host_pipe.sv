// Host bus pass-through: one flop stage in clk_host
module rre_host_pipe (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_side,
  output logic [511:0] out_data,
  output logic [31:0]  out_side
);

  logic [31:0]  side_q;
  logic [511:0] data_q;
  logic         data_gated_clk;

  // sideband, every cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_q <= '0;
    end else begin
      side_q <= in_side;
    end
  end

  // data, on write valid
  rre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_side[0]),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    data_q <= in_data;
  end

  // Write valid drops with the synchronizer output, not a cycle later.
  assign out_side = {side_q[31:1], side_q[0] & reset_n};
  assign out_data = data_q;

endmodule
