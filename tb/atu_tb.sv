// Self-checking top-level testbench of atu_top
`timescale 1ns/1ps

module atu_tb;

  import atu_tb_pkg::*;

  localparam real RING_PERIOD      = 5.0;
  localparam real SNAPSHOT_NS      = 60.0;
  localparam real RESET_SYNC_NS    = 15.0;
  localparam int  LATENCY_BOUND    = 8;
  localparam int  LOAD_LATENCY     = 6;
  localparam int  DRAIN_CYCLES     = 1000;
  localparam int  WATCHDOG_CYCLES  = 30000;

  // Clocks

  real  clk_period;
  logic clk;
  logic ring_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts off phase and drifts against clk
  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Design

  logic         rst_n;
  logic         ring_rst_n;
  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [255:0] req_data;
  logic [127:0] req_addr;
  logic [23:0]  req_op;
  logic [39:0]  req_lane;
  logic [47:0]  req_age;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic         ring_in_valid;
  logic [43:0]  ring_in_data;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  atu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_addr       (req_addr),
    .req_op         (req_op),
    .req_lane       (req_lane),
    .req_age        (req_age),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Port checkers

  logic checking;
  logic age_mismatch_allowed;
  int   contract_violations;
  int   ring_errors;
  int   seed;
  logic ring_active;

  atu_lsu_checker u_lsu_checker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .active               (checking),
    .age_mismatch_allowed (age_mismatch_allowed),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .req_addr             (req_addr),
    .req_op               (req_op),
    .req_lane             (req_lane),
    .req_age              (req_age),
    .ret_valid            (ret_valid),
    .violations           (contract_violations)
  );

  atu_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .active         (ring_active),
    .seed           (seed),
    .errors         (ring_errors)
  );

  // Bench state

  atu_random     rng;
  atu_scoreboard scoreboard;
  atu_traffic    traffic;

  int          errors;
  int          cycle;
  realtime     edge_time;
  string       test_name;
  bit          signed_zero;
  bit          junk_fields;
  bit          verbose;

  // Driver
  bit                         presenting;
  int                         present_start;
  bit                         have_next;
  int                         gap_left;
  atu_traffic::queued_beat_t  current;
  atu_traffic::queued_beat_t  next_beat;
  int                         core_reset_left;

  // Monitor
  logic        ready_for_edge;
  logic        reset_seen;
  logic        reset_seen_before;
  logic        reset_seen_two_before;
  bit          reset_acted;
  bit          expect_ready_high;
  int          ready_drops;
  int          reset_low_edge;
  int          reset_high_edge;
  int          returns_seen;
  int          max_latency;
  int          timed_returns;
  bit          measuring;
  longint      measured_lanes;
  int          measured_beats;
  int          first_measured_edge;
  int          last_measured_edge;
  bit          recording_edges;
  int          recorded_edges [$];
  int          mark_accept_edge [int];
  int          mark_return_edge [int];
  logic [31:0] observed [int];
  bit          recording_returns;
  logic [255:0] returned_beats [$];
  logic [255:0] expected_beats [$];

  // Per-edge history for the ring's snapshot checks
  realtime     history_time [$];
  int unsigned history_loads [$];
  int unsigned history_stores [$];
  int unsigned history_adds [$];
  bit          history_reset [$];
  bit          history_busy [$];

  function automatic void fail(string text);
    errors++;
    $display("%0t BENCH FAIL cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
  end

  // Driver and monitor

  // Everything on the request and return ports happens at the falling edge.
  // Inputs change there, and outputs are taken there, which is the value that
  // the next rising edge sees. A four-state start makes a falling edge at time
  // zero, before any rising one, which is skipped.
  always @(negedge clk)
    if (cycle != 0)
      falling_edge();

  task automatic falling_edge();
    logic accepted_now;

    reset_seen_two_before = reset_seen_before;
    reset_seen_before = reset_seen;
    reset_seen = rst_n;

    // Acceptance at the edge just past
    accepted_now = presenting && ready_for_edge === 1'b1 && reset_acted;
    if (accepted_now) begin
      scoreboard.accept(current.beat, cycle, current.timed);
      if (verbose)
        $display("%0t accept cycle %0d beat %h", $realtime, cycle, current.beat);
      if (measuring) begin
        if (measured_beats == 0)
          first_measured_edge = cycle;
        last_measured_edge = cycle;
        measured_beats++;
        for (int slot = 0; slot < SLOTS; slot++)
          measured_lanes += longint'(current.beat[slot].valid);
      end
      if (recording_edges)
        recorded_edges.push_back(cycle);
      if (current.mark >= 0)
        mark_accept_edge[current.mark] = cycle;
      presenting = 1'b0;
    end

    history_time.push_back(edge_time);
    history_loads.push_back(scoreboard.load_count);
    history_stores.push_back(scoreboard.store_count);
    history_adds.push_back(scoreboard.add_count);
    history_reset.push_back(!reset_seen);
    history_busy.push_back(accepted_now);

    // Core reset seen at this edge
    if (reset_acted === 1'b0 && !reset_seen)
      reset_acted = 1'b1;
    if (!reset_seen) begin
      if (reset_seen_before) begin
        reset_low_edge = cycle;
        scoreboard.after_core_reset();
      end
      scoreboard.returns.delete();
      scoreboard.clear_counts();
    end else if (!reset_seen_before) begin
      reset_high_edge = cycle;
    end

    // Outputs seen at the next edge
    if (reset_acted) begin
      bit in_reset;
      in_reset = !reset_seen || !reset_seen_before;

      if (req_ready !== 8'h00 && req_ready !== 8'hFF)
        fail($sformatf("req_ready %b, the eight bits differ", req_ready));
      if (ret_valid !== 1'b0 && ret_valid !== 1'b1)
        fail("ret_valid unknown");

      if (in_reset) begin
        if (req_ready !== 8'h00)
          fail($sformatf("req_ready seen high at edge %0d inside a core reset", cycle + 1));
        if (ret_valid !== 1'b0)
          fail($sformatf("ret_valid seen high at edge %0d inside a core reset", cycle + 1));
      end else if (!reset_seen_two_before) begin
        if (req_ready !== 8'hFF)
          fail($sformatf("req_ready seen low at edge %0d, two edges after the release",
                         cycle + 1));
      end

      if (expect_ready_high && !in_reset && req_ready !== 8'hFF) begin
        ready_drops++;
        if (ready_drops <= 5)
          fail($sformatf("req_ready seen low at edge %0d on conflict-free traffic", cycle + 1));
      end

      if (ret_valid === 1'b1 && !in_reset)
        check_return();
    end
    ready_for_edge = req_ready[0];

    // Reset level for the next edge
    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_n = 1'b0;
    end else if (reset_acted) begin
      rst_n = 1'b1;
    end

    // Beat for the next edge
    if (!presenting && !have_next && traffic.queue.size() != 0) begin
      next_beat = traffic.queue.pop_front();
      gap_left = next_beat.gap;
      have_next = 1'b1;
    end
    if (!presenting && have_next && reset_acted) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current = next_beat;
        have_next = 1'b0;
        presenting = 1'b1;
        present_start = cycle;
        if (current.core_reset > 0) begin
          core_reset_left = current.core_reset - 1;
          rst_n = 1'b0;
        end
      end
    end
    drive_beat();
  endtask

  task automatic drive_beat();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_t value;
      if (presenting && current.beat[slot].valid) begin
        value = current.beat[slot];
      end else if (junk_fields) begin
        value[63:32] = rng.word32();
        value[31:0] = rng.word32();
      end else begin
        value = '0;
      end
      req_valid[slot] = presenting && current.beat[slot].valid;
      req_data[32*slot +: 32] = value.data;
      req_addr[16*slot +: 16] = value.addr;
      req_op[3*slot +: 3] = value.op;
      req_lane[5*slot +: 5] = value.lane;
      req_age[6*slot +: 6] = value.age;
    end
  endtask

  function automatic void check_return();
    atu_scoreboard::expected_return_t expected;
    int latency;

    returns_seen++;
    if (scoreboard.returns.size() == 0) begin
      fail("ret_valid with no load beat owed");
      return;
    end
    expected = scoreboard.returns.pop_front();
    latency = cycle - expected.accept_edge;

    if (recording_returns) begin
      logic [255:0] packed_expected;
      for (int slot = 0; slot < SLOTS; slot++)
        packed_expected[32*slot +: 32] = expected.data[slot];
      returned_beats.push_back(ret_data);
      expected_beats.push_back(packed_expected);
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] data;
      data = ret_data[32*slot +: 32];
      if (!expected.loads[slot]) begin
        if (data !== 32'd0)
          fail($sformatf("ret_data slot %0d is %h for a slot that was not a load", slot, data));
        continue;
      end
      observed[expected.words[slot]] = data;
      if (expected.known[slot]) begin
        if (data !== expected.data[slot])
          fail($sformatf("load of word %h (slot %0d, beat accepted at %0d) returned %h, expected %h",
                         expected.words[slot], slot, expected.accept_edge, data,
                         expected.data[slot]));
      end else if (!scoreboard.resolve(expected.words[slot], data)) begin
        fail($sformatf("word %h holds %h after the core reset, which no prefix of its requests gives",
                       expected.words[slot], data));
      end
    end

    if (expected.timed) begin
      timed_returns++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("conflict-free load beat accepted at %0d returned after %0d cycles",
                       expected.accept_edge, latency));
      else if (latency != LOAD_LATENCY)
        fail($sformatf("conflict-free load beat accepted at %0d returned after %0d cycles, not %0d",
                       expected.accept_edge, latency, LOAD_LATENCY));
    end
    foreach (mark_accept_edge[mark])
      if (mark_accept_edge[mark] == expected.accept_edge && !mark_return_edge.exists(mark))
        mark_return_edge[mark] = cycle + 1;
  endfunction

  // Traffic helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every beat presented must be taken within the drain bound
  task automatic wait_accepted();
    while (presenting || have_next || traffic.queue.size() != 0) begin
      @(posedge clk);
      if (presenting && cycle - present_start > DRAIN_CYCLES) begin
        fail($sformatf("beat presented at %0d not accepted in %0d cycles", present_start,
                       DRAIN_CYCLES));
        finish();
      end
    end
  endtask

  // Wait until every beat is accepted and every load has returned, then let
  // the writes land.
  task automatic drain();
    int start;
    wait_accepted();
    start = cycle;
    while (scoreboard.returns.size() != 0 || req_ready !== 8'hFF) begin
      @(posedge clk);
      if (cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%0d returns still owed %0d cycles after the last beat",
                       scoreboard.returns.size(), DRAIN_CYCLES));
        finish();
      end
    end
    wait_cycles(20);
  endtask

  function automatic logic [31:0] random_float();
    return rng.float_near(-4, 4);
  endfunction

  // Stores to a run of words, 32 lanes an instruction
  function automatic void store_range(int first_word, int count, int gap = 0);
    for (int base = 0; base < count; base += 32) begin
      for (int lane = 0; lane < 32 && base + lane < count; lane++)
        traffic.lane(lane, OP_STORE, first_word + base + lane, random_float());
      traffic.issue(atu_traffic::PACK_NATURAL, gap);
    end
  endfunction

  function automatic void load_range(int first_word, int count, bit timed = 1'b0);
    for (int base = 0; base < count; base += 32) begin
      for (int lane = 0; lane < 32 && base + lane < count; lane++)
        traffic.lane(lane, OP_LOAD, first_word + base + lane, 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL, 0, 0, timed);
    end
  endfunction

  // Loads of a list of words, eight a beat, one instruction each
  function automatic void load_words(int words [$]);
    for (int index = 0; index < words.size(); index += 8) begin
      for (int lane = 0; lane < 8 && index + lane < words.size(); lane++)
        traffic.lane(lane, OP_LOAD, words[index + lane], 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
  endfunction

  task automatic verify_range(int first_word, int count);
    load_range(first_word, count);
    drain();
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    measured_lanes = 0;
    measured_beats = 0;
    first_measured_edge = 0;
    last_measured_edge = 0;
  endtask

  function automatic real stop_measure();
    measuring = 1'b0;
    if (measured_beats == 0)
      return 0.0;
    return real'(measured_lanes) / real'(last_measured_edge - first_measured_edge + 1);
  endfunction

  task automatic conflict_free(bit enable);
    expect_ready_high = enable;
  endtask

  // Ring checks

  // Counter values that a read taken at time taken may give: those of the
  // core edges in the snapshot window, or zero soon after a release.
  function automatic bit counter_allowed(int register, logic [31:0] value, realtime taken);
    realtime oldest;
    oldest = taken - SNAPSHOT_NS - 0.001;
    if (value == 0 && u_ring.reset_high_edge >= 0
        && taken <= u_ring.reset_high_time + SNAPSHOT_NS)
      return 1'b1;
    for (int index = history_time.size() - 1; index >= 0; index--) begin
      int unsigned count;
      if (history_time[index] > taken)
        continue;
      if (history_time[index] < oldest)
        break;
      count = (register == 3) ? history_loads[index]
            : (register == 4) ? history_stores[index] : history_adds[index];
      if (value == count || (value == 0 && history_reset[index]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether the core was in reset, or out of it, over a whole window
  function automatic int core_reset_over(realtime from_time, realtime to_time);
    bit low;
    bit high;
    low = 1'b0;
    high = 1'b0;
    for (int index = history_time.size() - 1; index >= 0; index--) begin
      if (history_time[index] > to_time)
        continue;
      if (history_time[index] < from_time)
        break;
      if (history_reset[index])
        low = 1'b1;
      else
        high = 1'b1;
    end
    return (low && !high) ? 1 : (high && !low) ? 0 : -1;
  endfunction

  function automatic bit busy_over(realtime from_time, realtime to_time);
    bit any;
    any = 1'b0;
    for (int index = history_time.size() - 1; index >= 0; index--) begin
      if (history_time[index] > to_time)
        continue;
      if (history_time[index] < from_time)
        return any;
      if (!history_busy[index])
        return 1'b0;
      any = 1'b1;
    end
    return 1'b0;
  endfunction

  // A counter also reads 0 whenever core_in_reset must read 1
  task automatic read_counter(int register, output logic [31:0] value);
    realtime taken;
    u_ring.read(register, value, taken);
    if (!counter_allowed(register, value, taken))
      fail($sformatf("ring read of register %0d gave %0d, not a count of the last %0.0f ns",
                     register, value, SNAPSHOT_NS));
    if (core_reset_over(taken - RESET_SYNC_NS, taken) == 1 && value != 0)
      fail($sformatf("ring read of register %0d gave %0d with the core %0.0f ns into a reset",
                     register, value, RESET_SYNC_NS));
  endtask

  // Read status; flags is the expected value of bits [3:2], or -1 for either
  task automatic read_status(int flags, output logic [31:0] value);
    realtime taken;
    int in_reset;
    bit after_ring_release;

    u_ring.read(1, value, taken);
    if (value[31:4] != 0)
      fail($sformatf("status %h has bits above 3 set", value));

    in_reset = core_reset_over(taken - RESET_SYNC_NS, taken);
    after_ring_release = u_ring.reset_high_edge >= 0
                         && taken <= u_ring.reset_high_time + RESET_SYNC_NS;
    if (in_reset == 1 && !value[0])
      fail($sformatf("core_in_reset reads 0 %0.0f ns into a core reset", RESET_SYNC_NS));
    if (in_reset == 0 && !after_ring_release && value[0])
      fail("core_in_reset reads 1 with the core out of reset");
    if (value[0] && value[1])
      fail("idle reads 1 while core_in_reset reads 1");
    if (busy_over(taken - SNAPSHOT_NS - 10.0 * clk_period, taken) && value[1])
      fail("idle reads 1 while beats are accepted every cycle");
    if (flags >= 0 && value[3:2] != 2'(flags))
      fail($sformatf("status flags %b, expected %b", value[3:2], 2'(flags)));
  endtask

  task automatic wait_ring(int edges);
    u_ring.wait_edges(edges);
  endtask

  // Start and end

  task automatic finish();
    if (contract_violations != 0)
      fail($sformatf("%0d LSU contract violations", contract_violations));
    if (ring_errors != 0)
      fail($sformatf("%0d ring errors", ring_errors));
    if (fakeregfile_ports_pkg::placed != 64 || fakeregfile_ports_pkg::reads == 0)
      fail($sformatf("macro port check on %0d macros saw %0d reads",
                     fakeregfile_ports_pkg::placed, fakeregfile_ports_pkg::reads));
    if (fakeregfile_ports_pkg::violations != 0)
      fail($sformatf("%0d edges with two macros of a bank on one port",
                     fakeregfile_ports_pkg::violations));
    $display("test %s: %0d cycles, %0d beats, %0d returns, %0d errors", test_name, cycle,
             scoreboard.beat_count, returns_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin
    #(1.0 * WATCHDOG_CYCLES * 1.176);
    fail("watchdog");
    finish();
  end

  initial begin
    errors = 0;
    cycle = 0;
    edge_time = 0.0;
    presenting = 1'b0;
    present_start = 0;
    have_next = 1'b0;
    gap_left = 0;
    core_reset_left = 0;
    ready_for_edge = 1'b0;
    reset_seen = 1'b1;
    reset_seen_before = 1'b1;
    reset_seen_two_before = 1'b1;
    reset_acted = 1'b0;
    expect_ready_high = 1'b0;
    ready_drops = 0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    returns_seen = 0;
    recording_returns = 1'b0;
    max_latency = 0;
    timed_returns = 0;
    measuring = 1'b0;
    measured_lanes = 0;
    measured_beats = 0;
    recording_edges = 1'b0;
    checking = 1'b0;
    age_mismatch_allowed = 1'b0;
    ring_active = 1'b0;
    junk_fields = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    req_addr = '0;
    req_op = '0;
    req_lane = '0;
    req_age = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    signed_zero = $test$plusargs("revision=signed_zero");
    verbose = $test$plusargs("verbose");

    rng = new(seed);
    scoreboard = new(signed_zero);
    traffic = new(rng);

    // Both resets from the start, so that no output is judged before them
    core_reset_left = 8;
    wait_cycles(12);
    checking = 1'b1;
    fakeregfile_ports_pkg::active = 1'b1;
    wait (u_ring.edge_number > 6);
    ring_active = 1'b1;

    case (test_name)
      "workload":        test_workload();
      "determinism":     test_determinism();
      "spacing":         test_spacing();
      "store_add":       test_store_add();
      "loads":           test_loads();
      "core_reset":      test_core_reset();
      "ring_reset":      test_ring_reset();
      "ring":            test_ring();
      "fp_corners":      test_fp_corners();
      "random":          test_random();
      "counterexamples": test_counterexamples();
      "credit_mixed":    test_credit_mixed();
      "signed_zero", "credit_stall", "credit_marks", "revision": test_eco(test_name);
      default:           fail($sformatf("no test named %s", test_name));
    endcase

    finish();
  end

  `include "atu_tb_tests.svh"
  `include "atu_tb_eco_tests.svh"
  `include "atu_tb_credit_mixed.svh"

endmodule
