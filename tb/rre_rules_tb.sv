// Directed tests of the host data register through a host reset, and of scan shift
`ifndef RRE_LANES
`define RRE_LANES 4
`endif

module rre_rules_tb;
  import rre_ref_pkg::*;
  import rre_stim_pkg::*;

  localparam int LANES = `RRE_LANES;
  localparam int SLOTS = 256 * LANES;
  localparam int RESET_CYCLES = 16;
  localparam int SHIFT_CYCLES = 40;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real SCAN_SPACING = 2.5;
  localparam real CORE_PERIOD = 1.0;
  localparam real HOST_PERIOD = 0.909;
  localparam int MISS_LINES = 3;
  localparam real TIMEOUT_NS = 200000.0;
  localparam real HOLD_NS = 0.1;

  // ports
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

  // run settings
  string test_name = "";
  int seed = 1;
  int shift_rounds = 8;
  rre_random rng;
  rre_random host_rng;
  rre_random sink_rng;
  rre_random core_scan_rng;
  rre_random host_scan_rng;
  rre_scoreboard sb;
  rre_traffic traffic;

  // misses, the first few of each step printed
  string step = "start";
  int misses = 0;
  int step_misses[string];
  string first_miss = "";

  function automatic void miss(string reason);
    misses = misses + 1;
    step_misses[step] = step_misses.exists(step) ? step_misses[step] + 1 : 1;
    if (misses == 1) begin
      first_miss = {step, ": ", reason};
    end
    if (step_misses[step] <= MISS_LINES) begin
      $display("RULES MISS at %0.3f ns, %s: %s", $realtime, step, reason);
    end
  endfunction

  // top and bottom 64 bits of a 512-bit word
  function automatic string word_ends(logic [511:0] word);
    return $sformatf("%h..%h", word[511:448], word[63:0]);
  endfunction

  // A run that the simulator stops on an error, such as a failed assertion, still ends on a verdict.
  bit finished = 1'b0;

  final begin
    if (!finished) begin
      $display("RULES FAIL: the run stopped before the test ended, at %0.3f ns in %s", $realtime, step);
    end
  end

  task automatic finish_rules();
    finished = 1'b1;
    if (misses > 0) begin
      foreach (step_misses[name]) begin
        $display("misses in %s: %0d", name, step_misses[name]);
      end
      $display("RULES FAIL: %s (%0d misses)", first_miss, misses);
      $fatal(1, "rre_rules_tb: %s failed", test_name);
    end
    $display("RULES PASS");
    $finish;
  endtask

  // clocks

  real core_period = CORE_PERIOD;
  real host_period = HOST_PERIOD;
  bit core_run = 1'b0;
  bit host_run = 1'b0;
  bit core_parked = 1'b1;
  bit host_parked = 1'b1;

  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  // Each clock starts with a rising edge and parks low at the end of a whole period.
  always begin
    core_parked = 1'b1;
    wait (core_run);
    core_parked = 1'b0;
    clk_core = 1'b1;
    #(high_time(core_period));
    clk_core = 1'b0;
    #(core_period - high_time(core_period));
  end

  always begin
    host_parked = 1'b1;
    wait (host_run);
    host_parked = 1'b0;
    clk_host = 1'b1;
    #(high_time(host_period));
    clk_host = 1'b0;
    #(host_period - high_time(host_period));
  end

  task automatic start_clocks(real host_delay);
    core_period = CORE_PERIOD;
    host_period = HOST_PERIOD;
    core_run = 1'b1;
    #(host_delay);
    host_run = 1'b1;
  endtask

  task automatic stop_clocks();
    core_run = 1'b0;
    host_run = 1'b0;
    wait (core_parked && host_parked);
  endtask

  // resets at their minimum length, released 0.4 of a period after an edge
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(0.4 * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic host_reset_pulse();
    rst_host_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_host);
    #(0.4 * host_period);
    rst_host_n = 1'b1;
  endtask

  // edges counted from the last fall and rise of each reset pin
  int core_after_fall = 0;
  int core_after_rise = 0;
  int host_after_fall = 0;
  int host_after_rise = 0;

  always @(negedge rst_core_n) core_after_fall = 0;
  always @(posedge rst_core_n) core_after_rise = 0;
  always @(negedge rst_host_n) host_after_fall = 0;
  always @(posedge rst_host_n) host_after_rise = 0;

  // core source, sink and scoreboard
  bit stream_on = 1'b0;
  bit feeding = 1'b0;
  bit presenting = 1'b0;
  bit reset_checks = 1'b0;
  bit ready_seen = 1'b0;
  int ready_edge = 0;
  int ready_percent = 30;
  int beats_in = 0;
  int beats_out = 0;
  int waiting_edges = 0;

  always @(posedge clk_core) begin
    string message;
    logic [511:0] expected;
    beat_t beat;

    core_after_fall = core_after_fall + 1;
    core_after_rise = core_after_rise + 1;

    // ports closed and egress quiet through each core reset
    if (reset_checks) begin
      if (!rst_core_n && core_after_fall >= 3 || rst_core_n && core_after_rise <= 2) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          miss($sformatf("in_ready=%b out_valid=%b at core edge %0d after rst_core_n fell, %0d after it rose",
                         in_ready, out_valid, core_after_fall, core_after_rise));
        end
      end
      if (!rst_core_n && core_after_fall >= 3 || rst_core_n) begin
        if (out_valid !== 1'b1 && (out_last !== 1'b0 || out_data !== '0)) begin
          miss($sformatf("out_last=%b out_data=%s while out_valid=%b after the reset acted", out_last,
                         word_ends(out_data), out_valid));
        end
      end
      if (rst_core_n && core_after_rise >= 3) begin
        if ($isunknown(in_ready) || $isunknown(out_valid)) begin
          miss($sformatf("unknown handshake after reset: in_ready=%b out_valid=%b", in_ready, out_valid));
        end
        if (!ready_seen && in_ready === 1'b1) begin
          ready_edge = core_after_rise;
        end
        ready_seen = ready_seen || in_ready === 1'b1;
        if (core_after_rise == 8 && !ready_seen) begin
          miss("in_ready still low at the eighth core edge after rst_core_n rose");
        end
      end
    end

    if (stream_on) begin
      // transfers at this edge
      if (in_valid && in_ready === 1'b1) begin
        void'(sb.ingress(in_data, in_last));
        beats_in = beats_in + 1;
        presenting = 1'b0;
        in_valid <= 1'b0;
      end
      if (out_valid === 1'b1 && out_ready) begin
        sb.egress(out_data, out_last, message, expected);
        if (message != "") begin
          miss(message);
        end
        beats_out = beats_out + 1;
      end
      if (out_valid === 1'b1 && !out_ready) begin
        waiting_edges = waiting_edges + 1;
      end

      // next beat and the sink's ready
      if (!presenting && feeding && traffic.queue.size() > 0) begin
        beat = traffic.queue.pop_front();
        in_valid <= 1'b1;
        in_data <= beat.data;
        in_last <= beat.last;
        presenting = 1'b1;
      end
      out_ready <= sink_rng.chance(ready_percent);
    end
  end

  // shift data, changed at the falling edges
  always @(negedge clk_core) begin
    if (scan_en) begin
      scan_in_core <= 16'(core_scan_rng.next());
    end
  end

  always @(negedge clk_host) begin
    if (scan_en) begin
      scan_in_host <= 2'(host_scan_rng.next());
    end
  end

  // Host model: the data register follows the last edge with write valid, whatever the reset does
  bit host_watch = 1'b0;
  bit host_known = 1'b0;
  logic [511:0] host_expected = '0;
  logic [31:0] host_previous_side = '0;
  realtime host_edge_time = -1.0;
  bit host_edge_write = 1'b0;
  int host_reset_writes = 0;
  int host_reset_holds = 0;
  int host_side_low_checks = 0;

  always @(posedge clk_host) begin
    host_after_fall = host_after_fall + 1;
    host_after_rise = host_after_rise + 1;

    if (host_watch) begin
      if (host_known && hbus_out_data !== host_expected) begin
        miss($sformatf("hbus_out_data %s, expected %s from the last write (host edge %0d after rst_host_n fell, %0d after it rose)",
                       word_ends(hbus_out_data), word_ends(host_expected), host_after_fall, host_after_rise));
      end

      // Write valid is low as sampled from the third edge after the fall to the second after the
      // rise. The full sideband is compared only away from the reset, since the edges at which
      // the register clears and takes its input again are not given.
      if (!rst_host_n && host_after_fall >= 3 || rst_host_n && host_after_rise <= 2) begin
        host_side_low_checks = host_side_low_checks + (host_previous_side[0] === 1'b1);
        if (hbus_out_side[0] !== 1'b0) begin
          miss($sformatf("hbus_out_side[0]=%b in host reset (edge %0d after rst_host_n fell, %0d after it rose)",
                         hbus_out_side[0], host_after_fall, host_after_rise));
        end
      end else if (!rst_host_n && host_after_fall <= 2 || rst_host_n && host_after_rise >= 6) begin
        if (hbus_out_side !== host_previous_side) begin
          miss($sformatf("hbus_out_side %h, expected %h from the edge before", hbus_out_side, host_previous_side));
        end
      end

      if (!rst_host_n) begin
        host_reset_writes = host_reset_writes + (hbus_in_side[0] === 1'b1);
        host_reset_holds = host_reset_holds + (hbus_in_side[0] !== 1'b1);
      end
    end

    // the register is part of a chain in shift, so its value is known again only after a write
    host_edge_time = $realtime;
    host_edge_write = hbus_in_side[0] === 1'b1;
    if (scan_en !== 1'b0) begin
      host_known = 1'b0;
    end else if (host_edge_write) begin
      host_known = 1'b1;
      host_expected = hbus_in_data;
    end
    host_previous_side = hbus_in_side;
  end

  // the data output moves only at an edge that carries a write
  always @(hbus_out_data) begin
    if (host_watch && $realtime != host_edge_time) begin
      miss($sformatf("hbus_out_data changed at %0.3f ns, between host edges", $realtime));
    end else if (host_watch && !host_edge_write) begin
      miss($sformatf("hbus_out_data changed without a write at %0.3f ns, host edge %0d after rst_host_n fell and %0d after it rose",
                     $realtime, host_after_fall, host_after_rise));
    end
  end

  // Drives the host inputs for the next edge, waits for it and returns HOLD_NS after it. The
  // inputs change away from the edge, because the data register sits behind a clock gate and
  // a change at the edge races with its gated clock in some simulators.
  task automatic host_step(bit write, logic [511:0] data);
    logic [31:0] side;
    side = 32'(host_rng.next());
    side[0] = write;
    hbus_in_side = side;
    hbus_in_data = data;
    @(posedge clk_host);
    #(HOLD_NS);
  endtask

  // called HOLD_NS after an edge, so the fall comes the given fraction of a cycle after it
  task automatic host_reset_at(real fraction, int cycles);
    #(fraction * host_period - HOLD_NS);
    rst_host_n = 1'b0;
    repeat (cycles) @(posedge clk_host);
    #(fraction * host_period);
    rst_host_n = 1'b1;
  endtask

  // Host data through a host reset, directed
  task automatic host_directed();
    logic [511:0] words[1:6];
    real fraction;

    step = "host directed";
    foreach (words[k]) begin
      words[k] = host_rng.word512();
    end
    fraction = 0.2 + 0.7 * real'(host_rng.range(0, 1000)) / 1000.0;

    // edges 1 to 5 write, then none until edge 51; each check reads the register after edge e
    for (int e = 1; e <= 53; e++) begin
      host_step(e <= 5 || e == 51, e <= 5 ? words[e] : e == 51 ? words[6] : host_rng.word512());

      if (e <= 5 && hbus_out_data !== words[e]) begin
        miss($sformatf("after write edge %0d hbus_out_data is %s, expected D%0d %s", e, word_ends(hbus_out_data), e,
                       word_ends(words[e])));
      end
      if (e >= 6 && e <= 50 && hbus_out_data !== words[5]) begin
        miss($sformatf("after edge %0d hbus_out_data left D5: %s (rst_host_n %s)", e, word_ends(hbus_out_data),
                       e <= 10 ? "not yet fallen" : e <= 26 ? "low" : "risen"));
      end
      if (e >= 51 && hbus_out_data !== words[6]) begin
        miss($sformatf("D6 not on hbus_out_data %0d cycles after its write: %s", e - 50, word_ends(hbus_out_data)));
      end
      if (e == 51 && hbus_out_side[0] !== 1'b1) begin
        miss("write valid of D6 not on hbus_out_side[0] one cycle after its write");
      end

      if (e == 10) begin
        fork
          host_reset_at(fraction, RESET_CYCLES);
        join_none
      end
    end
    $display("host directed: rst_host_n fell %0.2f of a host cycle after edge 10 and rose 16 cycles later, D5 checked after edges 5 to 50, D6 written at edge 51",
             fraction);
  endtask

  // Host resets at random phases in random writes
  task automatic host_random();
    int length;
    real fraction;

    step = "host random";
    for (int r = 0; r < 3; r++) begin
      repeat (host_rng.range(6, 30)) begin
        host_step(host_rng.chance(40), host_rng.word512());
      end
      length = host_rng.range(RESET_CYCLES, RESET_CYCLES + 8);
      fraction = 0.2 + 0.7 * real'(host_rng.range(0, 1000)) / 1000.0;
      fork
        host_reset_at(fraction, length);
      join_none
      repeat (length + host_rng.range(24, 40)) begin
        host_step(host_rng.chance(50), host_rng.word512());
      end
      $display("host random: reset %0d of %0d, %0d cycles long, %0.2f of a host cycle after an edge", r + 1, 3,
               length, fraction);
    end
    $display("host random: %0d write and %0d idle edges with rst_host_n low, write valid low checked against a high input at %0d edges",
             host_reset_writes, host_reset_holds, host_side_low_checks);
  endtask

  task automatic test_host_reset_data();
    repeat (4) @(posedge clk_host);
    #(HOLD_NS);
    host_watch = 1'b1;
    host_directed();
    host_random();
    host_watch = 1'b0;
  endtask

  // Scan shift in the middle of traffic, then resets and a short workload

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(0.1);
  endtask

  task automatic scan_round(int round);
    int traffic_cycles;
    int packets_before;
    int results_before;
    int chunk;
    int length;
    int first_slot;
    logic [511:0] host_word;
    realtime shift_start;

    // traffic with the sink mostly stalled
    step = $sformatf("round %0d traffic", round);
    traffic_cycles = rng.range(60, 260);
    traffic.reset();
    traffic.generate_packets(200, 0, 30, 32, 1, 8);
    beats_in = 0;
    beats_out = 0;
    waiting_edges = 0;
    ready_percent = 30;
    stream_on = 1'b1;
    feeding = 1'b1;
    core_wait(traffic_cycles);
    feeding = 1'b0;
    for (int k = 0; k < 5000 && presenting; k++) begin
      core_wait(1);
    end
    if (presenting) begin
      miss("the beat on offer was not taken within 5000 cycles");
    end
    $display("round %0d traffic: %0d core cycles, %0d beats in, %0d beats out, %0d edges with a beat waiting, %0d packets owed at the stop",
             round, traffic_cycles, beats_in, beats_out, waiting_edges, sb.queue.size());
    stream_on = 1'b0;
    reset_checks = 1'b0;

    // shift, both clocks in phase
    stop_clocks();
    step = $sformatf("round %0d shift", round);
    #(SCAN_SPACING);
    scan_en = 1'b1;
    shift_start = $realtime;
    #(SCAN_SPACING);
    repeat (SHIFT_CYCLES) begin
      clk_core = 1'b1;
      clk_host = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_host = 1'b0;
      #(SHIFT_PERIOD / 2.0);
    end
    $display("round %0d shift: scan_en high from %0.3f to %0.3f ns, %0d cycles of %0.1f ns", round, shift_start,
             $realtime + SCAN_SPACING, SHIFT_CYCLES, SHIFT_PERIOD);

    // Both resets are asserted while the clocks are stopped, so each counts its 16 cycles from
    // the first functional edge.
    step = $sformatf("round %0d after shift", round);
    #(SCAN_SPACING);
    scan_en = 1'b0;
    sb.reset();
    traffic.reset();
    traffic.queue.delete();
    ready_seen = 1'b0;
    reset_checks = 1'b1;
    fork
      core_reset_pulse();
      host_reset_pulse();
    join_none
    #(SCAN_SPACING);
    start_clocks(real'(rng.range(0, 1000)) / 1000.0 * HOST_PERIOD);
    wait (rst_core_n && rst_host_n);
    step = $sformatf("round %0d after reset", round);
    stream_on = 1'b1;

    // one chunk, three peers
    chunk = rng.range(0, 15);
    length = rng.range(1, 64);
    first_slot = 8 * rng.range(0, (SLOTS - length) / 8);
    traffic.send_config(chunk, first_slot, length, 3, 32'h5CA0_0000 | 32'(16 * seed + round));
    for (int p = 0; p < 3; p++) begin
      traffic.fill_values(length, 10, 2);
      traffic.send_data(chunk, p);
    end
    packets_before = sb.packets_checked;
    results_before = sb.results_checked;
    beats_in = 0;
    beats_out = 0;
    ready_percent = 70;
    feeding = 1'b1;
    for (int k = 0; k < 5000 && (traffic.queue.size() > 0 || presenting || !sb.idle()); k++) begin
      core_wait(1);
    end
    core_wait(50);
    if (!ready_seen) begin
      miss("in_ready never rose after the resets");
    end
    if (traffic.queue.size() > 0 || presenting || !sb.idle()) begin
      miss($sformatf("workload not done in 5000 cycles: %0d beats to send, %0d packets owed",
                     traffic.queue.size() + presenting, sb.queue.size()));
    end
    if (sb.packets_checked - packets_before != 1 || sb.results_checked - results_before != length) begin
      miss($sformatf("%0d packets and %0d of %0d results checked", sb.packets_checked - packets_before,
                     sb.results_checked - results_before, length));
    end
    $display("round %0d after reset: in_ready high at core edge %0d after release, %0d beats in, %0d beats out, RESULT of %0d elements checked",
             round, ready_edge, beats_in, beats_out, sb.results_checked - results_before);

    // a host write after its reset
    @(posedge clk_host);
    #(HOLD_NS);
    host_watch = 1'b1;
    host_word = host_rng.word512();
    host_step(1'b1, host_word);
    if (hbus_out_data !== host_word || hbus_out_side[0] !== 1'b1) begin
      miss($sformatf("host write: hbus_out_side[0]=%b hbus_out_data %s, expected %s one cycle after the write",
                     hbus_out_side[0], word_ends(hbus_out_data), word_ends(host_word)));
    end
    repeat (4) host_step(1'b0, host_rng.word512());
    host_watch = 1'b0;
  endtask

  // Each round shifts from another state of the egress window and staging.
  task automatic test_scan_shift();
    for (int round = 1; round <= shift_rounds; round++) begin
      scan_round(round);
    end
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", shift_rounds));
    rng = new(seed, 1);
    host_rng = new(seed, 3);
    sink_rng = new(seed, 2);
    core_scan_rng = new(seed, 6);
    host_scan_rng = new(seed, 7);
    sb = new(SLOTS);
    traffic = new(rng, SLOTS);
    $display("test=%s seed=%0d LANES=%0d", test_name, seed, LANES);

    fork
      begin
        #(TIMEOUT_NS);
        miss("time-out");
        finish_rules();
      end
    join_none

    // start-up resets
    reset_checks = 1'b1;
    fork
      core_reset_pulse();
      host_reset_pulse();
    join_none
    #(1.0);
    start_clocks(real'(rng.range(0, 1000)) / 1000.0 * HOST_PERIOD);
    wait (rst_core_n && rst_host_n);
    repeat (4) @(posedge clk_core);

    case (test_name)
      "host_reset_data": test_host_reset_data();
      "scan_shift": test_scan_shift();
      default: miss({"unknown test '", test_name, "'"});
    endcase
    finish_rules();
  end

endmodule
