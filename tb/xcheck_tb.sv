// Four-state start from unknown: no control output or egress beat may be X once reset has acted
module xcheck_tb;
  import rre_ref_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [511:0] out_data;
  logic clk_host = 1'b0;
  logic rst_host_n = 1'b0;
  logic [511:0] hbus_in_data = '0;
  logic [31:0] hbus_in_side = '0;
  logic [511:0] hbus_out_data;
  logic [31:0] hbus_out_side;
  logic scan_en = 1'b0;
  logic [15:0] scan_in_core = '0;
  logic [15:0] scan_out_core;
  logic [1:0] scan_in_host = '0;
  logic [1:0] scan_out_host;

  cyanite_rre dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_data      (out_data),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .hbus_in_data  (hbus_in_data),
    .hbus_in_side  (hbus_in_side),
    .hbus_out_data (hbus_out_data),
    .hbus_out_side (hbus_out_side),
    .scan_en       (scan_en),
    .scan_in_core  (scan_in_core),
    .scan_out_core (scan_out_core),
    .scan_in_host  (scan_in_host),
    .scan_out_host (scan_out_host)
  );

  always #0.5 clk_core = ~clk_core;
  always #0.4545 clk_host = ~clk_host;

  int core_edges = 0;
  int host_edges = 0;
  int failures = 0;
  int packets_out = 0;

  // checked from the third edge of each reset on
  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (core_edges >= 3 && $isunknown({in_ready, out_valid, out_last, out_data, scan_out_core})) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("X at core edge %0d: in_ready=%b out_valid=%b out_last=%b scan_out_core=%b out_data=%h", core_edges,
                 in_ready, out_valid, out_last, scan_out_core, out_data);
      end
    end
    if (out_valid === 1'b1 && out_ready && out_last === 1'b1) begin
      packets_out = packets_out + 1;
    end
  end

  always @(posedge clk_host) begin
    host_edges = host_edges + 1;
    if (host_edges >= 3 && $isunknown({hbus_out_side[0], scan_out_host})) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("X at host edge %0d: hbus_out_side[0]=%b scan_out_host=%b", host_edges, hbus_out_side[0],
                 scan_out_host);
      end
    end
    hbus_in_side <= $urandom;
    hbus_in_data <= {16{$urandom}};
  end

  // one beat, offered until in_ready is seen before an edge
  task automatic send(logic [511:0] data, logic last);
    #0.1;
    in_data = data;
    in_last = last;
    in_valid = 1'b1;
    forever begin
      @(negedge clk_core);
      if (in_ready === 1'b1) begin
        break;
      end
    end
    @(posedge clk_core);
    #0.1;
    in_valid = 1'b0;
  endtask

  initial begin
    repeat (16) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
  end

  initial begin
    wait (rst_core_n === 1'b1);
    @(posedge clk_core);
    out_ready = 1'b1;

    // a RESULT, a STATUS and a rejected CONFIG
    send(config_word(0, 0, 8, 1, 32'h1), 1'b1);
    send(data_word(0, 0), 1'b0);
    send({8{64'h3FF0_0000_0000_0000}}, 1'b1);
    send(512'hC3, 1'b1);
    send(config_word(1, 3, 8, 1, 32'h2), 1'b1);

    for (int cycle = 0; cycle < 150; cycle++) begin
      @(posedge clk_core);
      out_ready <= cycle % 3 != 0;
    end

    if (packets_out != 3) begin
      failures = failures + 1;
      $display("%0d egress packets, expected 3", packets_out);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
