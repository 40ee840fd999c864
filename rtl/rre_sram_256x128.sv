// Slot memory for bins B0, B1 and the window top
module rre_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Enables are held off during shift so scan patterns never touch the array
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
