// Two-flop reset synchronizer; assertion and release both follow the clock
module rre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= reset_n_in;
    reset_n <= meta_n;
  end

endmodule
