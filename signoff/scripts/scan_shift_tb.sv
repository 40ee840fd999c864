// Scan shift through every chain of a netlist of cyanite_rre
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic [CORE_CHAINS-1:0] scan_in_core = '0;
  logic [HOST_CHAINS-1:0] scan_in_host = '0;
  wire [CORE_CHAINS-1:0] scan_out_core;
  wire [HOST_CHAINS-1:0] scan_out_host;

  wire in_ready;
  wire out_valid;
  wire out_last;
  wire [511:0] out_data;
  wire [511:0] hbus_out_data;
  wire [31:0] hbus_out_side;

  // Functional inputs stay quiet and both resets stay released, since shift
  // must not depend on them.
  cyanite_rre dut (
    .clk_core(clk_core),
    .clk_host(clk_host),
    .rst_core_n(1'b1),
    .rst_host_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_last(1'b0),
    .in_data('0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_last(out_last),
    .out_data(out_data),
    .hbus_in_data('0),
    .hbus_in_side('0),
    .hbus_out_data(hbus_out_data),
    .hbus_out_side(hbus_out_side),
    .scan_en(1'b1),
    .scan_in_core(scan_in_core),
    .scan_out_core(scan_out_core),
    .scan_in_host(scan_in_host),
    .scan_out_host(scan_out_host)
  );

  // Both clocks at 100 MHz, the host clock a quarter period later. Both
  // start low, so that time zero brings no rising edge.
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;

  initial begin
    #(HALF_PERIOD_NS / 2.0);
    forever #(HALF_PERIOD_NS) clk_host = ~clk_host;
  end

  // Pattern bit n of a chain, shifted in before rising edge n + 1. The run
  // loads a random pattern, shifts a 0011 flush in behind it while the first
  // comes out, then a second random pattern behind the flush.
  function automatic logic pattern_bit(int chain, int n, int longest);
    int unsigned hash;
    if (n >= longest && n < 2 * longest) begin
      return ((n - longest) % 4) >= 2;
    end
    hash = (n + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int core_mismatches [CORE_CHAINS];
  int core_compared [CORE_CHAINS];
  int host_mismatches [HOST_CHAINS];
  int host_compared [HOST_CHAINS];
  bit core_done = 0;
  bit host_done = 0;

  // The chain output after rising edge m is pattern bit m - length, inverted
  // when the chain inverts an odd number of times. Scan inputs change and
  // outputs are sampled at time zero and then at each falling edge.
  initial begin
    automatic int longest = 0;
    automatic int cycles;
    foreach (CORE_LENGTH[chain]) longest = (CORE_LENGTH[chain] > longest) ? CORE_LENGTH[chain] : longest;
    cycles = 3 * longest;
    for (int m = 0; m <= cycles; m++) begin
      if (m > 0) @(negedge clk_core);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        if (m >= CORE_LENGTH[chain]) begin
          logic expected;
          expected = pattern_bit(chain, m - CORE_LENGTH[chain], longest) ^ CORE_INVERSIONS[chain][0];
          core_compared[chain]++;
          if (scan_out_core[chain] !== expected) begin
            if (core_mismatches[chain] < 5) begin
              $display("core chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                chain, m - CORE_LENGTH[chain], scan_out_core[chain], m, expected);
            end
            core_mismatches[chain]++;
          end
        end
        scan_in_core[chain] = pattern_bit(chain, m, longest);
      end
    end
    core_done = 1;
  end

  initial begin
    automatic int longest = 0;
    automatic int cycles;
    foreach (HOST_LENGTH[chain]) longest = (HOST_LENGTH[chain] > longest) ? HOST_LENGTH[chain] : longest;
    cycles = 3 * longest;
    for (int m = 0; m <= cycles; m++) begin
      if (m > 0) @(negedge clk_host);
      for (int chain = 0; chain < HOST_CHAINS; chain++) begin
        if (m >= HOST_LENGTH[chain]) begin
          logic expected;
          expected = pattern_bit(CORE_CHAINS + chain, m - HOST_LENGTH[chain], longest) ^ HOST_INVERSIONS[chain][0];
          host_compared[chain]++;
          if (scan_out_host[chain] !== expected) begin
            if (host_mismatches[chain] < 5) begin
              $display("host chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                chain, m - HOST_LENGTH[chain], scan_out_host[chain], m, expected);
            end
            host_mismatches[chain]++;
          end
        end
        scan_in_host[chain] = pattern_bit(CORE_CHAINS + chain, m, longest);
      end
    end
    host_done = 1;
  end

  // Verdict
  initial begin
    automatic int failed = 0;
    wait (core_done && host_done);
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      $display("core chain %0d: length %0d, %0d bits compared, %0d mismatches",
        chain, CORE_LENGTH[chain], core_compared[chain], core_mismatches[chain]);
      failed += (core_mismatches[chain] != 0 || core_compared[chain] == 0);
    end
    for (int chain = 0; chain < HOST_CHAINS; chain++) begin
      $display("host chain %0d: length %0d, %0d bits compared, %0d mismatches",
        chain, HOST_LENGTH[chain], host_compared[chain], host_mismatches[chain]);
      failed += (host_mismatches[chain] != 0 || host_compared[chain] == 0);
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CORE_CHAINS + HOST_CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CORE_CHAINS + HOST_CHAINS);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL: time-out");
    $fatal(1);
  end

endmodule
