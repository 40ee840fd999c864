// Self-checking top-level testbench of cyanite_rre
`ifndef RRE_LANES
`define RRE_LANES 4
`endif

module rre_tb;
  import rre_ref_pkg::*;
  import rre_stim_pkg::*;

  localparam int LANES = `RRE_LANES;
  localparam int SLOTS = 256 * LANES;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_CYCLES = 400000;
  localparam int CASE_WORDS = 4096;
  localparam int ORDER_CHUNKS = 6;
  localparam int ORDER_ROUNDS = 4;
  localparam int ORDER_BURST = 24;

  // sink and source behaviour
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_ONE_TWO = 2;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b1;
  logic [511:0] in_data = '1;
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
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real host_period = 0.909;
  real host_low = 0.454;
  rre_scoreboard sb;
  rre_random rng;
  rre_random port_rng;
  rre_random host_rng;
  rre_random idle_rng;
  rre_random zero_rng;
  rre_traffic traffic;

  // stimulus controls
  int ready_mode = READY_HIGH;
  int ready_percent = 70;
  int gap_mode = GAP_NONE;
  int gap_percent = 20;
  int gap_max = 3;
  int gap_step = 0;

  // ingress source
  bit presenting = 1'b0;
  bit in_packet = 1'b0;
  int gap_left = 0;

  // core reset tracking and monitor state
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_armed = 1'b0;
  bit core_window = 1'b0;
  bit ready_seen = 1'b0;
  longint core_cycle = 0;
  longint idle_cycles = 0;
  bit hold_pending = 1'b0;
  logic [511:0] hold_data = '0;
  logic hold_last = 1'b0;
  int out_index = 0;
  int core_resets = 0;
  int core_releases = 0;
  int first_cycle_beats = 0;
  bit first_ready_pending = 1'b0;
  int core_reset_shortest = 0;
  int ready_edge_latest = 0;

  // throughput
  longint first_data_cycle = -1;
  longint last_data_cycle = -1;
  longint data_beats = 0;

  // host reset tracking and monitor state
  int host_low_edges = 0;
  int host_high_edges = 0;
  bit host_armed = 1'b0;
  bit host_window = 1'b0;
  bit host_check = 1'b0;
  bit host_prev_window = 1'b0;
  logic [31:0] host_prev_side = '0;
  int host_reset_shortest = 0;
  bit host_data_known = 1'b0;
  logic [511:0] host_data = '0;
  longint host_writes = 0;
  int host_resets = 0;

  // RESULT values seen at egress, by tag
  logic [63:0] captured[int][$];
  int capture_tag = 0;
  int capture_length = 0;

  // STATUS packets 0x07 that left and matched the scoreboard
  int zero_tag_statuses = 0;

  // ingress cycles of headers that a test waits for
  logic [511:0] watch_word[$];
  longint watch_cycle[$];

  // directed vectors from the reference model
  logic [515:0] case_words[CASE_WORDS];
  beat_t file_expected[$];
  int file_checked = 0;

  // failure report

  task automatic fail(string message);
    $display("BENCH FAIL test=%s seed=%0d time=%0.3f ns core cycle %0d: %s", test_name, seed, $realtime,
             core_cycle, message);
    $finish;
  endtask

  // Handshake outputs may change only at a rising edge of their own clock, never when
  // a reset pin falls between edges (S2). Checked once the domain's reset has acted.
  realtime core_edge_time = -1.0;
  realtime host_edge_time = -1.0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_host) host_edge_time = $realtime;

  always @(in_ready or out_valid) begin
    if (core_armed && $realtime != core_edge_time) begin
      fail($sformatf("in_ready=%b out_valid=%b changed at %0.3f ns, away from a clk_core edge (last %0.3f ns)",
                     in_ready, out_valid, $realtime, core_edge_time));
    end
  end

  always @(hbus_out_side[0]) begin
    if (host_armed && $realtime != host_edge_time) begin
      fail($sformatf("hbus_out_side[0]=%b changed at %0.3f ns, away from a clk_host edge (last %0.3f ns)",
                     hbus_out_side[0], $realtime, host_edge_time));
    end
  end

  // core domain: reset, monitors, ingress source and egress sink on one edge
  always @(posedge clk_core) begin
    bit data_beat;
    string message;
    logic [511:0] expected;
    beat_t beat;

    core_cycle = core_cycle + 1;
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0 && (core_reset_shortest == 0 || core_low_edges < core_reset_shortest)) begin
        core_reset_shortest = core_low_edges;
      end
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end
    core_window = core_low_edges >= 3 || (core_armed && core_high_edges >= 1 && core_high_edges <= 2);

    // reset acts: table, queues and packets in progress are gone
    if (core_low_edges == 3) begin
      core_armed = 1'b1;
      sb.reset();
      traffic.queue.delete();
      presenting = 1'b0;
      in_packet = 1'b0;
      in_valid <= 1'b0;
      gap_left = 0;
      out_index = 0;
      hold_pending = 1'b0;
      ready_seen = 1'b0;
    end

    if (core_armed) begin
      // no stale beat while out_valid is low, in reset too
      if (out_valid !== 1'b1 && (out_last !== 1'b0 || out_data !== '0)) begin
        fail($sformatf("out_last and out_data not 0 while out_valid is low: out_valid=%b out_last=%b out_data=%h (edge %0d after reset fall, %0d after rise)",
                       out_valid, out_last, out_data, core_low_edges, core_high_edges));
      end

      if (core_window) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in_ready=%b out_valid=%b during core reset (edge %0d after fall, %0d after rise)",
                         in_ready, out_valid, core_low_edges, core_high_edges));
        end
      end else begin
        if ($isunknown(in_ready) || $isunknown(out_valid) || (out_valid && $isunknown(out_last))) begin
          fail($sformatf("unknown control output: in_ready=%b out_valid=%b out_last=%b", in_ready, out_valid,
                         out_last));
        end
        if (core_high_edges == 3) begin
          core_releases = core_releases + 1;
          first_ready_pending = 1'b1;
        end
        if (core_low_edges == 0 && in_ready) begin
          if (!ready_seen && core_high_edges > ready_edge_latest) begin
            ready_edge_latest = core_high_edges;
          end
          ready_seen = 1'b1;
          if (first_ready_pending && in_valid) begin
            first_cycle_beats = first_cycle_beats + 1;
          end
          first_ready_pending = 1'b0;
        end
        if (core_high_edges == 9 && !ready_seen) begin
          fail("in_ready still low at the ninth edge after rst_core_n rose");
        end

        // egress beat held while not taken
        if (hold_pending && (out_valid !== 1'b1 || out_data !== hold_data || out_last !== hold_last)) begin
          fail($sformatf("egress beat changed or withdrawn before it was taken: held last=%b %h, now valid=%b last=%b %h",
                         hold_last, hold_data, out_valid, out_last, out_data));
        end

        // ingress before egress, so results are known when they leave
        if (in_valid && in_ready) begin
          data_beat = sb.ingress(in_data, in_last);
          foreach (watch_word[k]) begin
            if (watch_cycle[k] < 0 && in_data === watch_word[k]) begin
              watch_cycle[k] = core_cycle;
            end
          end
          if (data_beat) begin
            if (first_data_cycle < 0) begin
              first_data_cycle = core_cycle;
            end
            last_data_cycle = core_cycle;
            data_beats = data_beats + 1;
          end
        end

        if (out_valid && out_ready) begin
          if ($isunknown(out_data)) begin
            fail($sformatf("unknown egress data %h", out_data));
          end
          sb.egress(out_data, out_last, message, expected);
          if (message != "") begin
            fail(message);
          end
          if (out_last && sb.checked_zero_tag) begin
            zero_tag_statuses = zero_tag_statuses + 1;
          end
          if (file_expected.size() > 0) begin
            beat = file_expected.pop_front();

            // The vector files were written before the zero tag rule, so there a CONFIG with a zero tag
            // gets the code of the checks after it. The scoreboard has judged the code already.
            if (sb.checked_zero_tag) begin
              if (sb.checked_earlier_code == 8'h00) begin
                fail("the vector file accepts a CONFIG with tag 0 and must be written again");
              end
              if (beat.data[15:8] === sb.checked_earlier_code) begin
                beat.data[15:8] = CODE_ZERO_TAG;
              end
            end
            if (beat.data !== out_data || beat.last !== out_last || beat.data !== expected) begin
              fail($sformatf("egress beat %0d differs from the vector file: file last=%b %h, seen %h, scoreboard %h",
                             file_checked, beat.last, beat.data, out_data, expected));
            end
            file_checked = file_checked + 1;
          end
          capture(out_data);
          out_index = out_last ? 0 : out_index + 1;
        end
      end
    end

    hold_pending = core_armed && !core_window && out_valid === 1'b1 && !out_ready;
    hold_data = out_data;
    hold_last = out_last;

    // ingress source
    if (in_valid && in_ready && core_armed && !core_window) begin
      in_packet = !in_last;
      presenting = 1'b0;
      in_valid <= 1'b0;
    end
    if (!presenting && traffic.queue.size() > 0) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end else begin
        beat = traffic.queue.pop_front();
        in_valid <= 1'b1;
        in_data <= beat.data;
        in_last <= beat.last;
        presenting = 1'b1;
        gap_left = next_gap();
      end
    end

    // While no beat is offered the source drives junk on in_data and in_last, all ones around
    // a core reset. Ingress and the tracker load their data registers while in reset, so one
    // that is not reloaded from the next header shows up in the first packet after the reset.
    if (!presenting) begin
      if (!core_armed || core_window || !rst_core_n) begin
        in_data <= '1;
        in_last <= 1'b1;
      end else begin
        in_data <= idle_rng.word512();
        in_last <= idle_rng.chance(50);
      end
    end

    // egress sink
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_RANDOM: out_ready <= port_rng.chance(ready_percent);
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= !out_ready;
    endcase

    // watchdog
    if ((in_valid && in_ready) || (out_valid && out_ready) || !core_armed || core_window) begin
      idle_cycles = 0;
    end else if (presenting || traffic.queue.size() > 0 || !sb.idle() || sb.queue.size() > 0) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats to send, %0d packets expected%s",
                       WATCHDOG_CYCLES, traffic.queue.size() + presenting, sb.queue.size(), sb.owed_note()));
      end
    end
    if (core_cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
    end
  end

  function automatic int next_gap();
    case (gap_mode)
      GAP_RANDOM: return port_rng.chance(gap_percent) ? port_rng.range(1, gap_max) : 0;
      GAP_ONE_TWO: begin
        gap_step = (gap_step + 1) % 3;
        return gap_step;
      end
      default: return 0;
    endcase
  endfunction

  // RESULT values by tag, for the arrival-order comparison
  function automatic void capture(logic [511:0] word);
    if (out_index == 0) begin
      capture_length = word[7:0] == OP_RESULT ? int'(word[31:16]) : 0;
      capture_tag = int'(word[63:32]);
      if (capture_length > 0) begin
        captured[capture_tag].delete();
      end
    end else if (capture_length > 0) begin
      for (int j = 0; j < 8; j++) begin
        if (8 * (out_index - 1) + j < capture_length) begin
          captured[capture_tag].push_back(word[64*j+:64]);
        end
      end
    end
  endfunction

  // host pass-through monitor and source
  always @(posedge clk_host) begin
    logic [31:0] expected_side;
    logic [31:0] side;

    if (!rst_host_n) begin
      host_low_edges = host_low_edges + 1;
      host_high_edges = 0;
    end else begin
      if (host_low_edges > 0 && (host_reset_shortest == 0 || host_low_edges < host_reset_shortest)) begin
        host_reset_shortest = host_low_edges;
      end
      host_high_edges = host_high_edges + 1;
      host_low_edges = 0;
    end
    if (host_low_edges == 3) begin
      host_armed = 1'b1;
    end
    host_window = host_low_edges >= 3 || (host_armed && host_high_edges >= 1 && host_high_edges <= 2);

    if (host_check) begin
      expected_side = host_prev_window ? '0 : {host_prev_side[31:1], host_prev_side[0] & !host_window};
      if (hbus_out_side !== expected_side) begin
        fail($sformatf("hbus_out_side %h, expected %h (host edge %0d after reset fall, %0d after rise)",
                       hbus_out_side, expected_side, host_low_edges, host_high_edges));
      end
      if (host_data_known && hbus_out_data !== host_data) begin
        fail($sformatf("hbus_out_data %h, expected %h", hbus_out_data, host_data));
      end
    end

    // the data register loads on a write, and anything while in reset
    if (host_window) begin
      host_data_known = 1'b0;
    end else if (hbus_in_side[0]) begin
      host_data_known = 1'b1;
      host_data = hbus_in_data;
      host_writes = host_writes + host_armed;
    end
    host_prev_window = host_window;
    host_prev_side = hbus_in_side;
    host_check = host_armed;

    // writes around a reset, so the first cycle after it carries one
    side = 32'(host_rng.next());
    if (!rst_host_n || host_high_edges <= 4) begin
      side[0] = 1'b1;
    end
    hbus_in_side <= side;
    hbus_in_data <= host_rng.word512();
  end

  // waiting

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sent();
    while (traffic.queue.size() > 0 || presenting) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_quiet();
    wait_sent();
    while (!sb.idle() || sb.queue.size() > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic finish_test();
    ready_mode = READY_HIGH;
    wait_quiet();
    wait_core(200);
    if (file_expected.size() > 0) begin
      fail($sformatf("%0d beats of the vector file never left", file_expected.size()));
    end
    if (first_cycle_beats != core_releases) begin
      fail($sformatf("a beat went in at the first in_ready cycle after %0d of %0d core resets", first_cycle_beats,
                     core_releases));
    end
    $display("checked %0d egress packets, %0d results, %0d host writes, %0d core and %0d host resets in %0d cycles",
             sb.packets_checked, sb.results_checked, host_writes, core_resets, host_resets, core_cycle);
    $display("a beat went in at the first in_ready cycle after each of %0d core resets", core_releases);
    sb.report_bounds();
    $display("BOUNDS resets shortest %0d clk_core and %0d clk_host edges low, in_ready high by edge %0d after release",
             core_reset_shortest, host_reset_shortest, ready_edge_latest);
    $display("BENCH PASS");
    $finish;
  endtask

  // resets

  // asserted offset periods after the next edge, or now when offset is negative
  task automatic core_reset(real offset, int cycles);
    if (offset >= 0.0) begin
      @(posedge clk_core);
      #(core_period * offset);
    end else begin
      offset = -offset;
    end
    rst_core_n = 1'b0;
    core_resets = core_resets + 1;
    repeat (cycles) @(posedge clk_core);
    #(core_period * offset);
    rst_core_n = 1'b1;
  endtask

  task automatic host_reset(real offset, int cycles);
    if (offset >= 0.0) begin
      @(posedge clk_host);
      #(host_period * offset);
    end else begin
      offset = -offset;
    end
    rst_host_n = 1'b0;
    host_resets = host_resets + 1;
    repeat (cycles) @(posedge clk_host);
    #(host_period * offset);
    rst_host_n = 1'b1;
  endtask

  // Core reset in mid-traffic. New traffic waits at the port so it goes in the first cycle after,
  // and its first header is a CONFIG with a zero tag, whose STATUS must leave before we go on.
  task automatic core_reset_with_restart(real offset, int cycles);
    int statuses_before;
    bit reached;
    fork
      core_reset(offset, cycles);
      begin
        while (core_low_edges < 4) begin
          @(posedge clk_core);
        end
        statuses_before = zero_tag_statuses;
        traffic.reset();
        traffic.send_zero_tag_config(128, 4);
        traffic.generate_packets(20, 5, 5, 128, 3, 4);
      end
    join

    reached = 1'b0;
    for (int waited = 0; waited < 5000 && !reached; waited++) begin
      @(posedge clk_core);
      reached = zero_tag_statuses > statuses_before;
    end
    wait_for("STATUS 0x07 for the first header after core reset", reached);
  endtask

  // Egress held until a CONFIG with a zero tag waits for its STATUS and another is offered at
  // ingress, so the core reset that follows finds both in flight
  task automatic zero_tag_in_flight();
    bit accepted;
    bit offered;
    int owed;
    wait_quiet();
    ready_mode = READY_LOW;
    for (int k = 0; k < ORDER_BURST; k++) begin
      traffic.send_zero_tag_config(128, 4);
    end

    accepted = 1'b0;
    offered = 1'b0;
    for (int waited = 0; waited < 5000 && !(accepted && offered); waited++) begin
      after_edge();
      offered = in_valid && in_ready !== 1'b1 && in_data[7:0] == OP_CONFIG && in_data[111:80] == '0;
      owed = 0;
      foreach (sb.queue[k]) begin
        owed = owed + sb.queue[k].zero_tag;
      end
      accepted = owed > 0;
    end
    wait_for("a CONFIG with a zero tag owed its STATUS and another offered", accepted && offered);
    $display("zero tag in flight: %0d STATUS packets 0x07 owed and %0d CONFIGs with a zero tag not taken at core reset",
             owed, traffic.queue.size() + presenting);
  endtask

  // vector files

  function automatic int load_case(string path, bit expected);
    beat_t beat;
    int count;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    count = 0;
    for (int i = 0; i < CASE_WORDS && case_words[i][513]; i++) begin
      beat.data = case_words[i][511:0];
      beat.last = case_words[i][512];
      if (expected) begin
        file_expected.push_back(beat);
      end else begin
        traffic.queue.push_back(beat);
      end
      count = count + 1;
    end
    return count;
  endfunction

  task automatic run_case(string name);
    int beats_in;
    int beats_out;
    beats_out = load_case({"tests/cases/", name, "_out.hex"}, 1'b1);
    beats_in = load_case({"tests/cases/", name, "_in.hex"}, 1'b0);
    if (beats_in == 0 || beats_out == 0) begin
      fail($sformatf("vector file %s is missing or empty", name));
    end
    $display("%s vectors: %0d ingress beats, %0d egress beats", name, beats_in, beats_out);
    wait_quiet();
  endtask

  // a step just after an edge, where the port values of that edge have settled
  task automatic after_edge();
    @(posedge clk_core);
    #(core_period * 0.1);
  endtask

  task automatic wait_for(string what, bit reached);
    if (!reached) begin
      fail($sformatf("%s not reached within 5000 cycles", what));
    end
  endtask

  // tests

  task automatic test_workload();
    traffic.wide_percent = 10;
    traffic.special_percent = 1;

    // N = 4, 16 chunks of 64; each peer sends all its chunks, so the last packets come back to back
    for (int c = 0; c < 16; c++) begin
      traffic.send_config(c, 64 * c, 64, 4, 32'h1000 + c);
    end
    for (int peer = 0; peer < 4; peer++) begin
      for (int c = 0; c < 16; c++) begin
        traffic.fill_values(64, traffic.wide_percent, traffic.special_percent);
        traffic.send_data(c, peer);
      end
    end

    // N = 2, adjacent 512-element last packets
    for (int c = 0; c < 2; c++) begin
      traffic.send_config(c, 512 * c, 512, 2, 32'h2000 + c);
    end
    for (int peer = 0; peer < 2; peer++) begin
      for (int c = 0; c < 2; c++) begin
        traffic.fill_values(512, traffic.wide_percent, traffic.special_percent);
        traffic.send_data(c, peer);
      end
    end

    // N = 3, chunk by chunk
    for (int c = 0; c < 8; c++) begin
      traffic.send_config(c, 128 * c, 128, 3, 32'h3000 + c);
      for (int peer = 0; peer < 3; peer++) begin
        traffic.fill_values(128, traffic.wide_percent, traffic.special_percent);
        traffic.send_data(c, peer);
      end
    end

    wait_quiet();
    $display("FIGURE beat_cycles %0.3f", real'(last_data_cycle - first_data_cycle) / real'(data_beats - 1));
    $display("%0d data beats from core cycle %0d to %0d", data_beats, first_data_cycle, last_data_cycle);
  endtask

  task automatic test_orders();
    int lengths[ORDER_CHUNKS] = '{24, 40, 7, 64, 1, 130};
    int peers[ORDER_CHUNKS] = '{3, 5, 2, 4, 6, 3};
    int bases[ORDER_CHUNKS];
    logic [63:0] contribution[int];
    int order[$];
    int pick;
    int swap;
    int base;
    int compared;
    logic [63:0] big;

    // contributions: a large pair that cancels, then values of mixed size
    base = 0;
    for (int c = 0; c < ORDER_CHUNKS; c++) begin
      bases[c] = base;
      base = base + 8 * beats_for(lengths[c]) + 8;
      for (int i = 0; i < lengths[c]; i++) begin
        big = rng.finite_value(1023 + 50, 1023 + 70);
        for (int p = 0; p < peers[c]; p++) begin
          if (p == 0) begin
            contribution[c * 65536 + p * 1024 + i] = big;
          end else if (p == 1) begin
            contribution[c * 65536 + p * 1024 + i] = {~big[63], big[62:0]};
          end else begin
            contribution[c * 65536 + p * 1024 + i] = rng.mixed_value(30, i == 5 ? 40 : 0);
          end
        end
      end
    end

    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      gap_mode = round == 3 ? GAP_RANDOM : GAP_NONE;
      ready_mode = round >= 2 ? READY_RANDOM : READY_HIGH;
      for (int c = 0; c < ORDER_CHUNKS; c++) begin
        traffic.send_config(c, bases[c], lengths[c], peers[c], 32'(round * 256 + c + 1));
      end

      // packet order: peer by peer, chunk by chunk with peers reversed, then shuffled
      order.delete();
      if (round == 0) begin
        for (int p = 0; p < 6; p++) begin
          for (int c = 0; c < ORDER_CHUNKS; c++) begin
            if (p < peers[c]) begin
              order.push_back(c * 16 + p);
            end
          end
        end
      end else begin
        for (int c = 0; c < ORDER_CHUNKS; c++) begin
          for (int p = peers[c] - 1; p >= 0; p--) begin
            order.push_back(c * 16 + p);
          end
        end
        if (round >= 2) begin
          for (int i = order.size() - 1; i > 0; i--) begin
            pick = rng.range(0, i);
            swap = order[i];
            order[i] = order[pick];
            order[pick] = swap;
          end
        end
      end

      foreach (order[k]) begin
        traffic.values.delete();
        for (int i = 0; i < lengths[order[k] / 16]; i++) begin
          traffic.values.push_back(contribution[(order[k] / 16) * 65536 + (order[k] % 16) * 1024 + i]);
        end
        traffic.send_data(order[k] / 16, order[k] % 16);
      end
    end
    wait_quiet();

    // every round gives the same bits; tags start at 1, since a CONFIG with a zero tag is rejected
    compared = 0;
    for (int round = 1; round < ORDER_ROUNDS; round++) begin
      for (int c = 0; c < ORDER_CHUNKS; c++) begin
        if (!captured.exists(round * 256 + c + 1) || !captured.exists(c + 1)) begin
          fail($sformatf("no RESULT captured for round %0d chunk %0d", round, c));
        end
        if (captured[round * 256 + c + 1].size() != lengths[c] || captured[c + 1].size() != lengths[c]) begin
          fail($sformatf("round %0d chunk %0d: RESULT with %0d and %0d values", round, c,
                         captured[round * 256 + c + 1].size(), captured[c + 1].size()));
        end
        for (int i = 0; i < lengths[c]; i++) begin
          if (captured[round * 256 + c + 1][i] !== captured[c + 1][i]) begin
            fail($sformatf("round %0d chunk %0d element %0d: %h, round 0 gave %h", round, c, i,
                           captured[round * 256 + c + 1][i], captured[c + 1][i]));
          end
        end
        compared = compared + lengths[c];
      end
    end
    $display("%0d results identical over %0d arrival orders", compared, ORDER_ROUNDS);
  endtask

  task automatic test_extremes();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_mode = GAP_RANDOM;
    run_case("extremes");

    // random extremes, many contributions on few elements
    traffic.wide_percent = 40;
    traffic.special_percent = 40;
    for (int c = 0; c < 8; c++) begin
      traffic.send_config(c, 16 * c, 9 + c, 1 + 3 * c, 32'h4000 + c);
    end
    for (int peer = 0; peer < 22; peer++) begin
      for (int c = 0; c < 8; c++) begin
        if (peer < 1 + 3 * c) begin
          traffic.fill_values(9 + c, traffic.wide_percent, traffic.special_percent);
          traffic.send_data(c, peer);
        end
      end
    end
    // Chunks of one to four elements give each lane one slot, so consecutive packets put
    // back-to-back operations on a slot and the later one takes the bins and flags in flight.
    // Each chunk reuses the slots of the one before, right after its last packet.
    gap_mode = GAP_NONE;
    traffic.special_percent = 35;
    for (int round = 0; round < 3; round++) begin
      for (int length = 1; length <= 4; length++) begin
        traffic.send_config(length, 0, length, 24, 32'(32'h4200 + 16 * round + length));
        for (int peer = 0; peer < 24; peer++) begin
          traffic.fill_values(length, traffic.wide_percent, traffic.special_percent);
          traffic.send_data(length, peer);
        end
      end
    end
    gap_mode = GAP_RANDOM;

    traffic.special_percent = 0;
    traffic.wide_percent = 100;
    traffic.send_config(0, 0, 512, 6, 32'h4100);
    for (int peer = 0; peer < 6; peer++) begin
      traffic.fill_values(512, traffic.wide_percent, traffic.special_percent);
      traffic.send_data(0, peer);
    end
  endtask

  task automatic test_errors();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_mode = GAP_RANDOM;
    run_case("errors");

    // the vector file leaves chunk 8 open on slots 640 to 647
    traffic.fill_values(8, 0, 0);
    traffic.send_data(8, 1);

    // the last slot, from this bench's LANES
    traffic.send_config(0, SLOTS - 8, 9, 1, 32'h5000);
    traffic.send_config(0, SLOTS - 8, 8, 1, 32'h5001);
    traffic.send_config(1, SLOTS, 8, 1, 32'h5002);
    traffic.send_config(1, SLOTS - 512, 512, 1, 32'h5003);
    traffic.send_config(1, SLOTS - 520, 512, 1, 32'h5004);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(0, 1);
    traffic.fill_values(512, 10, 5);
    traffic.send_data(1, 1);

    // random mix with many errors
    traffic.reset();
    traffic.zero_tag_percent = 15;
    traffic.generate_packets(250, 25, 20, 64, 4, 6);
    traffic.zero_tag_percent = 0;

    // All 16 entries active over every slot. The next CONFIG finds its entry active, which comes
    // before its overlap, and one with a length of 0 is out of range before either.
    for (int c = 0; c < 16; c++) begin
      traffic.send_config(c, 64 * c, 64, 1, 32'h5100 + c);
    end
    traffic.send_config(7, 64 * 7, 8, 1, 32'h5110);
    traffic.send_config(12, 64 * 12, 0, 1, 32'h5111);
    traffic.send_config(7, 64 * 7, 8, 1, 32'h0);
    traffic.send_config(12, 64 * 12, 0, 1, 32'h0);
    for (int c = 15; c >= 0; c--) begin
      traffic.fill_values(64, 10, 5);
      traffic.send_data(c, 2);
    end

    // a burst of STATUS packets with out_ready low fills the order queue, so ingress holds a header
    wait_sent();
    if (sb.active_high != 16 || !sb.rejected.exists("entry_active_with_16_active")) begin
      fail($sformatf("the chunk table held at most %0d active entries, and no CONFIG met a full table",
                     sb.active_high));
    end
    if (!sb.rejected.exists("zero_tag_over_entry_active_with_16_active")) begin
      fail("no CONFIG with tag 0 met a full table");
    end
    // every third header is a CONFIG with a zero tag, so some of those wait at ingress too
    ready_mode = READY_LOW;
    for (int k = 0; k < ORDER_BURST; k++) begin
      if (k % 3 == 2) begin
        traffic.push_beat(config_word(k % 16, 8 * k, 8, 1, 32'h0), 1'b1);
      end else begin
        traffic.push_beat(512'(8'h40 + k), 1'b1);
      end
    end
    wait_core(400);
    if (traffic.queue.size() + presenting == 0) begin
      fail($sformatf("all %0d headers went in while out_ready was low", ORDER_BURST));
    end
    $display("BOUNDS order queue full: %0d of %0d single-beat headers held at ingress after 400 cycles of out_ready low",
             traffic.queue.size() + presenting, ORDER_BURST);
    ready_mode = READY_RANDOM;

    zero_tag_cases();
  endtask

  // CONFIG headers with a zero tag against each of the other checks, and the headers that the rule
  // leaves alone. The chunk table must be idle at the start.
  task automatic zero_tag_cases();
    int ready_before;
    int gap_before;
    logic [511:0] word;
    logic [511:0] ignored;
    logic [7:0] near_config[8] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81};
    logic [31:0] accepted_tags[$];
    string reasons[16] = '{"zero_tag", "zero_tag_over_config_not_one_beat", "zero_tag_over_base_not_multiple_of_8",
                           "zero_tag_over_length_0", "zero_tag_over_length_over_512",
                           "zero_tag_over_contributions_0", "zero_tag_over_end_past_last_slot",
                           "zero_tag_over_end_past_16_bits", "zero_tag_over_entry_active",
                           "zero_tag_over_range_overlap", "base_not_multiple_of_8", "length_0", "length_over_512",
                           "contributions_0", "end_past_last_slot", "end_past_16_bits"};

    ready_before = ready_mode;
    gap_before = gap_mode;
    wait_quiet();
    if (sb.active_count() != 0) begin
      fail($sformatf("the tag cases need an idle chunk table, %0d entries are active", sb.active_count()));
    end
    captured.delete();
    ignored = '0;
    ignored[511:112] = '1;

    // valid fields; the entry stays idle, so the DATA packet after it is discarded
    traffic.send_config(2, 0, 8, 1, 32'h0);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(2, 0);

    // Each field out of range, with a zero tag and then with a tag. The out-of-range CONFIGs of the
    // errors vector file carry a zero tag, so without the second set some causes of 0x03 go unsent.
    for (int with_tag = 0; with_tag < 2; with_tag++) begin
      traffic.send_config(2, 3, 8, 1, 32'(with_tag << 8));
      traffic.send_config(2, 0, 0, 1, 32'(with_tag << 8));
      traffic.send_config(2, 0, 513, 1, 32'(with_tag << 8));
      traffic.send_config(2, 0, 8, 0, 32'(with_tag << 8));
      traffic.send_config(2, SLOTS - 8, 16, 1, 32'(with_tag << 8));
      traffic.send_config(2, 16'hFFF8, 16, 1, 32'(with_tag << 8));
      traffic.send_config(2, 16'hFFF8, 8, 1, 32'(with_tag << 8));
    end

    // an active entry and an overlap; the entry keeps its length and tag
    traffic.send_config(3, 64, 16, 2, 32'hA5C3_3C5A);
    traffic.send_config(3, 64, 16, 2, 32'h0);
    traffic.send_config(3, 512, 8, 1, 32'h0);
    traffic.send_config(4, 72, 8, 1, 32'h0);
    traffic.send_config(3, 65, 8, 0, 32'h0);
    for (int peer = 0; peer < 2; peer++) begin
      traffic.fill_values(16, 10, 5);
      traffic.send_data(3, peer);
    end
    accepted_tags.push_back(32'hA5C3_3C5A);

    // Packets of more than one beat. The beats after the header are a CONFIG, a DATA header for
    // an active entry and a CONFIG with in_last, and each would change the table if it were taken.
    traffic.send_config(7, 192, 8, 2, 32'h0000_C000);
    traffic.push_beat(config_word(5, 128, 8, 1, 32'h0), 1'b0);
    traffic.push_beat(config_word(5, 128, 8, 1, 32'h5A5A_0001), 1'b0);
    traffic.push_beat(data_word(7, 50), 1'b0);
    traffic.push_beat(rng.word512(), 1'b0);
    traffic.push_beat(config_word(6, 136, 8, 1, 32'h5A5A_0002), 1'b1);
    traffic.push_beat(config_word(5, 128, 0, 1, 32'h0), 1'b0);
    traffic.push_beat(config_word(5, 128, 8, 1, 32'h5A5A_0003), 1'b1);
    for (int c = 5; c <= 6; c++) begin
      traffic.fill_values(8, 10, 5);
      traffic.send_data(c, 0);
    end
    for (int peer = 0; peer < 2; peer++) begin
      traffic.fill_values(8, 10, 5);
      traffic.send_data(7, peer);
    end
    accepted_tags.push_back(32'h0000_C000);

    // Every single tag bit is accepted, so a compare on fewer than the 32 bits fails one of them.
    // Bit 79 (contributions 0x8001) and the ignored bits from 112 up are set around a zero tag.
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      traffic.send_config(6, 256, 8, 1, 32'h1 << bit_index);
      traffic.fill_values(8, 10, 5);
      traffic.send_data(6, 0);
      accepted_tags.push_back(32'h1 << bit_index);
    end
    word = config_word(6, 256, 8, 16'h8001, 32'h0) | ignored;
    traffic.push_beat(word, 1'b1);
    word = config_word(6, 256, 8, 1, 32'hFFFF_FFFF) | ignored;
    traffic.push_beat(word, 1'b1);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(6, 0);
    accepted_tags.push_back(32'hFFFF_FFFF);

    // DATA headers with zero tag bits, and with the bits that a CONFIG's fields would use set
    traffic.send_config(8, 320, 16, 3, 32'h8000_0001);
    word = ignored;
    word[79:32] = '1;
    traffic.fill_values(16, 10, 5);
    traffic.send_data(8, 0, -1, word);
    word = ignored;
    word[111:80] = '1;
    traffic.fill_values(16, 10, 5);
    traffic.send_data(8, 1, -1, word);
    traffic.send_data(8, 2, 0, ignored);
    accepted_tags.push_back(32'h8000_0001);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(9, 0);

    // opcodes a bit away from CONFIG, with a zero tag and valid CONFIG fields
    foreach (near_config[k]) begin
      word = config_word(9, 384, 8, 1, 32'h0);
      word[7:0] = near_config[k];
      traffic.push_beat(word, k != 3);
      if (k == 3) begin
        traffic.push_beat(config_word(9, 384, 8, 1, 32'h0), 1'b1);
      end
    end

    // A zero tag, then at once a valid CONFIG for the same entry or the same slots, and the other way
    // round. The seven must go in at consecutive edges, or the case was not made.
    gap_mode = GAP_NONE;
    ready_mode = READY_HIGH;
    wait_quiet();
    watch_word.delete();
    watch_cycle.delete();
    watch_word.push_back(config_word(10, 384, 24, 2, 32'h0));
    watch_word.push_back(config_word(10, 384, 24, 2, 32'h0000_0300));
    watch_word.push_back(config_word(11, 448, 8, 1, 32'h0));
    watch_word.push_back(config_word(12, 448, 8, 1, 32'h0003_0000));
    watch_word.push_back(config_word(13, 512, 8, 1, 32'h0300_0000));
    watch_word.push_back(config_word(13, 512, 8, 1, 32'h0));
    watch_word.push_back(config_word(14, 512, 8, 1, 32'h0));
    foreach (watch_word[k]) begin
      traffic.push_beat(watch_word[k], 1'b1);
      watch_cycle.push_back(-1);
    end
    for (int peer = 0; peer < 2; peer++) begin
      traffic.fill_values(24, 10, 5);
      traffic.send_data(10, peer);
    end
    traffic.fill_values(8, 10, 5);
    traffic.send_data(12, 0);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(13, 0);
    accepted_tags.push_back(32'h0000_0300);
    accepted_tags.push_back(32'h0003_0000);
    accepted_tags.push_back(32'h0300_0000);
    wait_sent();
    foreach (watch_cycle[k]) begin
      if (watch_cycle[k] != watch_cycle[0] + k) begin
        fail($sformatf("back-to-back case not made: CONFIG %0d of the seven went in at cycle %0d, the first at %0d",
                       k, watch_cycle[k], watch_cycle[0]));
      end
    end
    watch_word.delete();

    // With egress stalled: a RESULT, its STATUS 0x06, and then a zero tag CONFIG for the entry that
    // the RESULT freed. Its STATUS must leave after both.
    ready_mode = READY_LOW;
    traffic.send_config(15, 576, 16, 1, 32'h7FFF_FFFF);
    traffic.fill_values(8, 10, 5);
    traffic.send_data(15, 0);
    traffic.send_config(15, 576, 16, 1, 32'h0);
    traffic.fill_values(16, 10, 5);
    traffic.send_data(15, 1);
    traffic.send_config(15, 576, 16, 1, 32'h0000_0003);
    traffic.fill_values(16, 10, 5);
    traffic.send_data(15, 0);
    accepted_tags.push_back(32'h7FFF_FFFF);
    accepted_tags.push_back(32'h0000_0003);
    for (int waited = 0; waited < 2000 && (traffic.queue.size() > 0 || presenting); waited++) begin
      @(posedge clk_core);
    end
    wait_core(20);
    ready_mode = READY_HIGH;
    wait_quiet();

    // the scoreboard's view, from the packets that left
    foreach (reasons[k]) begin
      if (!sb.rejected.exists(reasons[k])) begin
        fail($sformatf("case %s not reached", reasons[k]));
      end
    end
    foreach (accepted_tags[k]) begin
      if (!captured.exists(int'(accepted_tags[k]))) begin
        fail($sformatf("no RESULT left for the CONFIG with tag %h, which the zero tag rule accepts", accepted_tags[k]));
      end
    end
    $display("zero tag cases: %0d CONFIGs with a tag accepted and left as RESULTs", accepted_tags.size());
    ready_mode = ready_before;
    gap_mode = gap_before;
  endtask

  task automatic test_zero_tag();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_mode = GAP_RANDOM;
    zero_tag_cases();

    // random traffic with zero tags on new chunks and on errors
    traffic.reset();
    traffic.zero_tag_percent = 30;
    traffic.generate_packets(200, 25, 10, 64, 4, 6);
  endtask

  task automatic test_stalls();
    traffic.reset();

    // random ready and gaps
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_mode = GAP_RANDOM;
    gap_percent = 30;
    traffic.generate_packets(60, 3, 5, 200, 3, 5);
    wait_sent();

    // a long stall: staging fills and ingress stops, then everything drains
    ready_mode = READY_LOW;
    gap_mode = GAP_NONE;
    for (int c = 0; c < 8; c++) begin
      traffic.send_config(c, 128 * c, 128, 1, 32'h6000 + c);
      traffic.fill_values(128, traffic.wide_percent, traffic.special_percent);
      traffic.send_data(c, 0);
    end
    wait_core(3000);
    ready_mode = READY_HIGH;
    wait_quiet();

    // Each round stalls egress while a four-beat chunk completes and then releases it, and a
    // one-beat chunk follows, so the start moves five beats a round and every staging position
    // meets a release with complete beats waiting and is used again a pass later.
    for (int round = 0; round < 80; round++) begin
      ready_mode = READY_LOW;
      traffic.send_config(0, 0, 32, 1, 32'(32'h6100 + round));
      traffic.fill_values(32, traffic.wide_percent, traffic.special_percent);
      traffic.send_data(0, 0);
      wait_sent();
      wait_core(40);
      ready_mode = READY_HIGH;
      traffic.send_config(1, 64, 8, 1, 32'(32'h6200 + round));
      traffic.fill_values(8, traffic.wide_percent, traffic.special_percent);
      traffic.send_data(1, 0);
      wait_quiet();
    end

    // ready toggling every cycle, and sparse ready
    ready_mode = READY_TOGGLE;
    traffic.generate_packets(40, 0, 5, 256, 2, 4);
    wait_sent();
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    traffic.generate_packets(40, 3, 5, 128, 3, 4);
    wait_quiet();

    // Only a last packet waits for staging. With out_ready low a 512-element chunk reserves
    // all 64 staging beats, and the first of two packets of the next chunk must still go in.
    ready_mode = READY_LOW;
    gap_mode = GAP_NONE;
    traffic.send_config(0, 0, 512, 1, 32'h6400);
    traffic.fill_values(512, traffic.wide_percent, traffic.special_percent);
    traffic.send_data(0, 0);
    traffic.send_config(1, 512, 64, 2, 32'h6401);
    traffic.fill_values(64, traffic.wide_percent, traffic.special_percent);
    traffic.send_data(1, 0);
    for (int waited = 0; waited < 2000 && (traffic.queue.size() > 0 || presenting); waited++) begin
      @(posedge clk_core);
    end
    if (traffic.queue.size() > 0 || presenting) begin
      fail("with out_ready low and staging all reserved, a DATA packet that is not its chunk's last was held");
    end
    traffic.fill_values(64, traffic.wide_percent, traffic.special_percent);
    traffic.send_data(1, 1);
    ready_mode = READY_HIGH;
  endtask

  task automatic test_odd_lengths();
    int lengths[5] = '{1, 3, 5, 7, 511};
    int base;

    // back to back with out_ready low; released once ingress stops
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      base = 0;
      for (int k = 0; k < 5; k++) begin
        int c;
        c = round == 1 ? 4 - k : k;
        traffic.send_config(k, base, lengths[c], 1 + round % 2, 32'(7000 + round * 16 + k));
        base = base + 8 * beats_for(lengths[c]);
      end
      for (int peer = 0; peer < 1 + round % 2; peer++) begin
        for (int k = 0; k < 5; k++) begin
          int c;
          c = round == 1 ? 4 - k : k;
          traffic.fill_values(lengths[c], traffic.wide_percent, traffic.special_percent);
          traffic.send_data(k, peer);
        end
      end
      for (int waited = 0; waited < 4000 && (traffic.queue.size() > 0 || presenting); waited++) begin
        @(posedge clk_core);
      end
      ready_mode = READY_HIGH;
      wait_quiet();
    end

    // many short odd chunks, ready random
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int c = 0; c < 16; c++) begin
      traffic.send_config(c, 64 * c, 2 * rng.range(0, 4) + 1, 2, 32'h7100 + c);
    end
    for (int peer = 0; peer < 2; peer++) begin
      for (int c = 0; c < 16; c++) begin
        traffic.fill_values(9, traffic.wide_percent, traffic.special_percent);
        traffic.send_data(c, peer);
      end
    end
  endtask

  task automatic test_gaps();
    traffic.reset();
    gap_mode = GAP_ONE_TWO;
    ready_mode = READY_HIGH;
    for (int c = 0; c < 4; c++) begin
      traffic.send_config(c, 128 * c, 128, 2, 32'h8000 + c);
    end
    for (int peer = 0; peer < 2; peer++) begin
      for (int c = 0; c < 4; c++) begin
        traffic.fill_values(128, traffic.wide_percent, traffic.special_percent);
        traffic.send_data(c, peer);
      end
    end
    wait_sent();
    traffic.generate_packets(60, 0, 0, 64, 3, 4);
    wait_sent();
    gap_mode = GAP_RANDOM;
    gap_percent = 60;
    gap_max = 2;
    traffic.generate_packets(60, 2, 5, 64, 3, 4);
  endtask

  task automatic test_reset_core();
    bit reached;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic.reset();

    // falling 0.3 ns after an edge at which an ingress packet is under way with valid and ready high
    traffic.generate_packets(30, 0, 0, 200, 3, 4);
    reached = 1'b0;
    for (int waited = 0; waited < 5000 && !reached; waited++) begin
      after_edge();
      reached = in_packet && in_valid && in_ready === 1'b1;
    end
    wait_for("ingress mid-packet", reached);
    #(core_period * 0.2);
    core_reset_with_restart(-0.3, 16);

    // an egress packet under way
    reached = 1'b0;
    for (int waited = 0; waited < 5000 && !reached; waited++) begin
      after_edge();
      reached = out_index > 1 && out_valid === 1'b1;
    end
    wait_for("egress mid-packet", reached);
    #(core_period * 0.6);
    core_reset_with_restart(-0.7, 16);

    // both streams mid-packet, with a longer reset
    traffic.generate_packets(30, 0, 0, 300, 2, 4);
    reached = 1'b0;
    for (int waited = 0; waited < 5000 && !reached; waited++) begin
      after_edge();
      reached = out_index > 0 && out_valid === 1'b1 && in_packet && in_valid;
    end
    wait_for("both streams mid-packet", reached);
    #(core_period * 0.4);
    core_reset_with_restart(-0.5, 23);

    // with egress stalled and ingress blocked
    ready_mode = READY_LOW;
    traffic.generate_packets(30, 0, 0, 256, 1, 4);
    wait_core(1500);
    ready_mode = READY_RANDOM;
    core_reset_with_restart(0.1, 16);

    // at random times
    for (int k = 0; k < 3; k++) begin
      wait_core(rng.range(50, 600));
      core_reset_with_restart(0.05 + 0.3 * k, 16 + k);
    end

    // CONFIGs with a zero tag taken and offered
    zero_tag_in_flight();
    #(core_period * 0.2);
    ready_mode = READY_RANDOM;
    core_reset_with_restart(-0.3, 16);
  endtask

  task automatic test_reset_host();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    traffic.reset();
    fork
      traffic.generate_packets(120, 3, 3, 128, 3, 4);
      begin
        for (int k = 0; k < 5; k++) begin
          repeat (rng.range(40, 300)) @(posedge clk_host);
          host_reset(0.15 + 0.17 * k, k == 4 ? 40 : 16);
        end
      end
    join
  endtask

  task automatic test_reset_both();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic.reset();
    // the first time both fall at the same instant, then each 0.4 periods after its own edge
    for (int k = 0; k < 3; k++) begin
      traffic.generate_packets(30, 3, 3, 128, 3, 4);
      wait_core(rng.range(100, 700));
      if (k == 0) begin
        after_edge();
        fork
          host_reset(-0.5, 16);
          core_reset_with_restart(-0.1, 16);
        join
      end else begin
        fork
          host_reset(0.4, 16);
          core_reset_with_restart(k == 2 ? 0.9 : 0.4, 16);
        join
      end
    end

    // CONFIGs with a zero tag taken and offered
    zero_tag_in_flight();
    #(core_period * 0.2);
    ready_mode = READY_RANDOM;
    fork
      host_reset(0.4, 16);
      core_reset_with_restart(-0.3, 16);
    join
  endtask

  task automatic test_random();
    ready_mode = READY_RANDOM;
    ready_percent = rng.range(20, 100);
    gap_mode = GAP_RANDOM;
    gap_percent = rng.range(0, 50);
    traffic.wide_percent = rng.range(0, 60);
    traffic.special_percent = rng.range(0, 10);
    traffic.reset();
    traffic.zero_tag_percent = 10;
    traffic.generate_packets(150, 5, 5, 512, 6, 8);
    wait_sent();
    ready_percent = rng.range(20, 100);
    traffic.generate_packets(150, 5, 5, 96, 60, 3);
  endtask

  // One chunk of 65,535 contributions, four elements, whose bins come near the 2^56 bound
  // in both signs. A RESULT vector from the Python model is checked on top of the scoreboard.
  task automatic test_limit();
    longint start_cycle;
    real reach;
    real least;
    real sum;
    real sum_high;
    slot_t now;

    if (load_case("tests/cases/limit_out.hex", 1'b1) == 0) begin
      fail("vector file limit_out.hex is missing or empty");
    end
    ready_mode = READY_HIGH;
    gap_mode = GAP_NONE;
    start_cycle = core_cycle;
    traffic.send_config(0, 0, LIMIT_LENGTH, LIMIT_PACKETS, 32'hFFFF_FFFF);
    for (int peer = 0; peer < LIMIT_PACKETS; peer++) begin
      traffic.values.delete();
      for (int i = 0; i < LIMIT_LENGTH; i++) begin
        traffic.values.push_back(limit_value(i, peer));
      end
      traffic.send_data(0, peer);
      while (traffic.queue.size() > 16) begin
        @(posedge clk_core);
      end
    end
    wait_quiet();
    $display("%0d packets in %0d cycles, %0.3f cycles a packet", LIMIT_PACKETS, core_cycle - start_cycle,
             real'(core_cycle - start_cycle) / real'(LIMIT_PACKETS));

    if (sb.counted_high != LIMIT_PACKETS || sb.results_checked != LIMIT_LENGTH) begin
      fail($sformatf("%0d packets counted and %0d results checked, expected %0d and %0d", sb.counted_high,
                     sb.results_checked, LIMIT_PACKETS, LIMIT_LENGTH));
    end

    // each bin of either sign, as a share of the bound
    least = 1.0;
    for (int k = 0; k < 3; k++) begin
      for (int negative = 0; negative < 2; negative++) begin
        reach = sb.bin_reach(k, negative);
        $display("bin B%0d %s peak %0.6f of 2^56", k, negative ? "negative" : "positive", reach);
        if (reach >= 1.0) begin
          fail($sformatf("bin B%0d passed the 2^56 bound: %0.6f", k, reach));
        end
        least = reach < least ? reach : least;
      end
    end

    // Bins below 2^56 keep S below 2^136 + 2^96, so half the 2^137 bound is the most it can reach
    sum_high = 0.0;
    for (int i = 0; i < LIMIT_LENGTH; i++) begin
      now = sb.slot[i];
      sum = real'(now.bin0) * 2.0 ** 80 + real'(now.bin1) * 2.0 ** 40 + real'(now.bin2);
      sum = sum < 0.0 ? -sum : sum;
      sum_high = sum > sum_high ? sum : sum_high;
    end

    $display("FIGURE bin_reach %0.6f", least);
    $display("FIGURE sum_reach %0.6f", sum_high / 2.0 ** 137);
    if (least < 0.9998) begin
      fail($sformatf("the nearest bin came only %0.6f of the way to 2^56, below 0.9998", least));
    end
    if (sum_high / 2.0 ** 137 < 0.4999 || sum_high >= 2.0 ** 137) begin
      fail($sformatf("S peaked at %0.6f of 2^137, outside 0.4999 to 1", sum_high / 2.0 ** 137));
    end
  endtask

  // clocks, start-up reset and the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("host_period_ns=%f", host_period));
    host_low = $floor(host_period * 500.0) / 1000.0;
    sb = new(SLOTS);
    rng = new(seed, 1);
    port_rng = new(seed, 2);
    host_rng = new(seed, 3);
    idle_rng = new(seed, 4);
    zero_rng = new(seed, 5);
    traffic = new(rng, SLOTS);
    traffic.zero_rng = zero_rng;
    $display("test=%s seed=%0d core %0.3f ns host %0.3f ns LANES=%0d", test_name, seed, core_period, host_period,
             LANES);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      forever begin
        #(host_low);
        clk_host = 1'b1;
        #(host_period - host_low);
        clk_host = 1'b0;
      end
    join_none

    // both resets at their minimum length from whatever state the simulator starts in
    fork
      begin
        repeat (16) @(posedge clk_core);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_host);
        #(host_period * 0.4);
        rst_host_n = 1'b1;
      end
    join

    case (test_name)
      "workload": test_workload();
      "orders": test_orders();
      "extremes": test_extremes();
      "errors": test_errors();
      "zero_tag": test_zero_tag();
      "stalls": test_stalls();
      "odd_lengths": test_odd_lengths();
      "gaps": test_gaps();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "random": test_random();
      "limit": test_limit();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
