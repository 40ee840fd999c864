// Slot memory for bin B2 and flags, and for result staging
module rre_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Enables are held off during shift so scan patterns never touch the array
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
