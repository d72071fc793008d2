// Testbench of the ring station's reads around short core resets
`timescale 1ns/1ps

module atu_ring_reset_tb;

  import atu_tb_pkg::*;

  localparam real RING_PERIOD   = 5.0;
  localparam real SNAPSHOT_NS   = 60.0;
  localparam real RESET_SYNC_NS = 15.0;
  localparam real WATCHDOG_NS   = 150000.0;
  localparam int  HISTORY_EDGES = 512;

  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_ERROR_CLEAR = 4'd2;
  localparam logic [3:0] REG_LOAD_COUNT  = 4'd3;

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

  // The 0.371 ns offset keeps ring edges at least 1 ps off the core edges at
  // both grades, so that no read races a core edge in the simulator.
  initial begin
    ring_clk = 1'b0;
    #0.371;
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

  // Bench state

  atu_random   rng;
  string       test_name;
  int          seed;
  int          failures;
  int          check_failures [string];
  bit          checking;

  // Core side
  int          cycle;
  realtime     cycle_time;
  int          reset_left;
  bit          in_reset;
  int          segment;
  realtime     release_time [$];
  int          core_resets;
  logic        ready_for_edge;
  logic        return_for_edge;
  bit          presenting;
  beat_t       current;
  bit          loads_on;
  beat_t       single_beats [$];
  int          load_beats;
  int          instruction;
  int unsigned load_total;
  int          returns_owed;

  // Model values of every core edge, newest last
  realtime     history_time [$];
  int unsigned history_loads [$];
  bit          history_reset [$];
  bit          history_quiet [$];
  int          history_segment [$];

  // Ring side
  int          ring_edge;
  realtime     ring_time;
  int          ring_reset_left;
  bit          ring_sending;
  int          read_register;
  logic [43:0] ring_writes [$];
  int          writes_presented;
  bit          sent_valid;
  logic [43:0] sent_packet;
  int          reads;

  // Checks across reads
  typedef enum {FLAG_CLEAR, FLAG_PENDING, FLAG_SET} flag_state_t;
  flag_state_t illegal_state;
  realtime     illegal_accept_time;
  bit          illegal_late;
  bit          cleared_once;
  realtime     clear_time;
  int          counted_segment;
  int          sequences;
  int          reappeared;
  bit          reappeared_since_clear;

  function automatic void fail(string check, string text);
    failures++;
    if (check_failures.exists(check))
      check_failures[check]++;
    else
      check_failures[check] = 1;
    $display("BENCH FAIL %s at %0.3f ns: %s", check, $realtime, text);
  endfunction

  // Core driver and model

  always @(posedge clk) begin
    cycle++;
    cycle_time = $realtime;
  end

  // Inputs change at the falling edge, and outputs are taken there as the
  // next rising edge sees them.
  always @(negedge clk)
    if (cycle != 0)
      core_edge();

  function automatic int loads_of(beat_t beat);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (beat[slot].valid && beat[slot].op == OP_LOAD)
        count++;
    return count;
  endfunction

  function automatic bit illegal_in(beat_t beat);
    for (int slot = 0; slot < SLOTS; slot++)
      if (beat[slot].valid && beat[slot].op > OP_ADD)
        return 1'b1;
    return 1'b0;
  endfunction

  // Eight loads on eight banks, with no word used twice within 32 beats
  function automatic beat_t load_beat();
    beat_t beat;
    for (int slot = 0; slot < SLOTS; slot++) begin
      beat[slot] = '0;
      beat[slot].valid = 1'b1;
      beat[slot].op = OP_LOAD;
      beat[slot].lane = 5'(slot);
      beat[slot].age = 6'(instruction);
      beat[slot].addr = addr_of(8 * (load_beats % 32) + slot);
    end
    load_beats++;
    instruction++;
    return beat;
  endfunction

  function automatic beat_t illegal_beat(logic [2:0] op);
    beat_t beat;
    beat = '0;
    beat[0].valid = 1'b1;
    beat[0].op = op;
    beat[0].lane = 5'd0;
    beat[0].age = 6'(instruction);
    beat[0].addr = addr_of(0);
    beat[1].valid = 1'b1;
    beat[1].op = OP_LOAD;
    beat[1].lane = 5'd1;
    beat[1].age = 6'(instruction);
    beat[1].addr = addr_of(1);
    instruction++;
    return beat;
  endfunction

  task automatic core_edge();
    bit reset_low;
    bit accepted;

    reset_low = !rst_n;
    accepted = presenting && ready_for_edge === 1'b1;

    // Reset edges
    if (!reset_low && in_reset) begin
      segment++;
      release_time.push_back(cycle_time);
    end
    if (reset_low && !in_reset)
      core_resets++;
    in_reset = reset_low;

    // The value of this edge counts the loads accepted before it
    history_time.push_back(cycle_time);
    history_loads.push_back(load_total);
    history_reset.push_back(reset_low);
    history_quiet.push_back(!presenting && returns_owed == 0);
    history_segment.push_back(segment);
    if (history_time.size() > HISTORY_EDGES) begin
      void'(history_time.pop_front());
      void'(history_loads.pop_front());
      void'(history_reset.pop_front());
      void'(history_quiet.pop_front());
      void'(history_segment.pop_front());
    end

    // A beat accepted at the first reset edge is in flight and not counted
    if (return_for_edge === 1'b1 && returns_owed > 0)
      returns_owed--;
    if (reset_low) begin
      load_total = 0;
      returns_owed = 0;
    end else if (accepted) begin
      load_total += loads_of(current);
      if (loads_of(current) != 0)
        returns_owed++;
      if (illegal_in(current)) begin
        illegal_state = FLAG_PENDING;
        illegal_accept_time = cycle_time;
        illegal_late = 1'b0;
      end
    end
    if (accepted)
      presenting = 1'b0;

    ready_for_edge = req_ready[0];
    return_for_edge = ret_valid;

    // Reset level for the next edge
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Beat for the next edge
    if (!presenting && loads_on) begin
      current = load_beat();
      presenting = 1'b1;
    end else if (!presenting && single_beats.size() != 0) begin
      current = single_beats.pop_front();
      presenting = 1'b1;
    end
    drive_beat();
  endtask

  task automatic drive_beat();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_t value;
      value = presenting ? current[slot] : '0;
      req_valid[slot] = presenting && value.valid;
      req_data[32*slot +: 32] = value.data;
      req_addr[16*slot +: 16] = value.addr;
      req_op[3*slot +: 3] = value.op;
      req_lane[5*slot +: 5] = value.lane;
      req_age[6*slot +: 6] = value.age;
    end
  endtask

  // Ring driver, one packet at every edge

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_time = $realtime;
  end

  always @(negedge ring_clk)
    if (ring_edge != 0)
      ring_step();

  task automatic ring_step();
    // The packet seen at the edge just past is on ring_out now
    if (sent_valid) begin
      if (ring_out_valid !== 1'b1) begin
        fail("ring", $sformatf("packet %h seen at ring edge %0d did not come out", sent_packet,
                               ring_edge));
      end else if (ring_out_data[43] !== sent_packet[43] || ring_out_data[42:36] !== 7'd127
                   || ring_out_data[35:32] !== sent_packet[35:32]
                   || (sent_packet[43] && ring_out_data[31:0] !== sent_packet[31:0])) begin
        fail("ring", $sformatf("packet %h taken at ring edge %0d came out as %h", sent_packet,
                               ring_edge, ring_out_data));
      end else if (sent_packet[43]) begin
        written(sent_packet[35:32], sent_packet[31:0]);
      end else begin
        reads++;
        if (checking)
          read_done(sent_packet[35:32], ring_out_data[31:0], ring_time);
      end
    end

    // Ring reset level for the next edge
    ring_rst_n = ring_reset_left == 0;
    if (ring_reset_left > 0)
      ring_reset_left--;

    // Packet for the next edge
    sent_valid = 1'b0;
    if (ring_sending && ring_writes.size() != 0) begin
      sent_packet = ring_writes.pop_front();
      sent_valid = 1'b1;
      writes_presented++;
    end else if (ring_sending && read_register >= 0) begin
      sent_packet = {1'b0, 7'd0, 4'(read_register), 32'hDEAD_0000 | 32'(read_register)};
      sent_valid = 1'b1;
    end
    ring_in_valid = sent_valid;
    ring_in_data = sent_valid ? sent_packet : '0;
  endtask

  function automatic void written(logic [3:0] register, logic [31:0] data);
    if (register == REG_ERROR_CLEAR && data[2]) begin
      illegal_state = FLAG_CLEAR;
      cleared_once = 1'b1;
      clear_time = ring_time;
      reappeared_since_clear = 1'b0;
    end
  endfunction

  function automatic void read_done(logic [3:0] register, logic [31:0] value, realtime taken);
    case (register)
      REG_STATUS:     check_status(value, taken);
      REG_LOAD_COUNT: check_counter(value, taken);
      default: ;
    endcase
  endfunction

  // Checks

  // Newest core edge at or before a read
  function automatic int edge_before(realtime taken);
    for (int index = history_time.size() - 1; index >= 0; index--)
      if (history_time[index] <= taken)
        return index;
    return -1;
  endfunction

  // Whether every core edge of a window saw rst_n low (1), none did (0), or some did (-1)
  function automatic int reset_over(realtime from_time, realtime to_time);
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

  function automatic bit quiet_over(realtime from_time, realtime to_time);
    for (int index = history_time.size() - 1; index >= 0; index--) begin
      if (history_time[index] > to_time)
        continue;
      if (history_time[index] < from_time)
        return 1'b1;
      if (!history_quiet[index] || history_reset[index])
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // A read gives the count of a core edge of the last 60 ns. From 15 ns after
  // a release, the lag of core_in_reset, a count from before the reset fails,
  // and so does a 0 after the first count of the new run.
  function automatic void check_counter(logic [31:0] value, realtime taken);
    int      newest;
    int      current_segment;
    realtime released;
    bit      after_release;
    bit      found;
    bit      found_since_release;
    int unsigned low_count;
    int unsigned high_count;

    newest = edge_before(taken);
    if (newest < 0)
      return;
    current_segment = history_segment[newest];
    released = release_time[current_segment];
    after_release = !history_reset[newest] && taken > released + RESET_SYNC_NS;

    found = 1'b0;
    found_since_release = 1'b0;
    low_count = history_loads[newest];
    high_count = history_loads[newest];
    for (int index = newest; index >= 0; index--) begin
      if (history_time[index] < taken - SNAPSHOT_NS - 0.001)
        break;
      if (history_loads[index] < low_count)
        low_count = history_loads[index];
      if (history_loads[index] > high_count)
        high_count = history_loads[index];
      if (history_loads[index] == value) begin
        found = 1'b1;
        if (history_segment[index] == current_segment && !history_reset[index])
          found_since_release = 1'b1;
      end
    end

    if (!found)
      fail("counter_age", $sformatf(
           "load_count read %0d at ring edge %0d, %0.1f ns after the last core release, is no count of a core edge of the last %0.0f ns (%0d to %0d)",
           value, ring_edge, taken - released, SNAPSHOT_NS, low_count, high_count));
    else if (after_release && value != 0 && !found_since_release)
      fail("counter_release", $sformatf(
           "load_count read %0d at ring edge %0d, %0.1f ns after the core release, a count from before the core reset",
           value, ring_edge, taken - released));

    if (after_release && value != 0 && found_since_release)
      counted_segment = current_segment;
    else if (after_release && value == 0 && counted_segment == current_segment)
      fail("counter_release", $sformatf(
           "load_count read 0 at ring edge %0d, %0.1f ns after the core release, after a count of the new run",
           ring_edge, taken - released));

    if (reset_over(taken - RESET_SYNC_NS, taken) == 1 && value != 0)
      fail("counter_reset", $sformatf(
           "load_count read %0d at ring edge %0d with rst_n low for the last %0.0f ns",
           value, ring_edge, RESET_SYNC_NS));
  endfunction

  function automatic void check_status(logic [31:0] value, realtime taken);
    int      newest;
    int      current_segment;
    realtime released;
    int      in_reset_window;

    newest = edge_before(taken);
    if (newest < 0)
      return;
    current_segment = history_segment[newest];
    released = release_time[current_segment];
    in_reset_window = reset_over(taken - RESET_SYNC_NS, taken);

    if (value[31:4] != 0)
      fail("status_bits", $sformatf("status read %h at ring edge %0d", value, ring_edge));

    // Reset and idle
    if (value[0] && value[1])
      fail("status_idle", $sformatf(
           "status read %h at ring edge %0d: idle reads 1 while core_in_reset reads 1",
           value, ring_edge));
    if (in_reset_window == 1 && !value[0])
      fail("core_in_reset", $sformatf(
           "status read %h at ring edge %0d with rst_n low for the last %0.0f ns",
           value, ring_edge, RESET_SYNC_NS));
    if (in_reset_window == 0 && taken > released + RESET_SYNC_NS && value[0])
      fail("core_in_reset", $sformatf(
           "status read %h at ring edge %0d, %0.1f ns after the core release",
           value, ring_edge, taken - released));
    if (!value[0] && taken > released + SNAPSHOT_NS && !value[1]
        && quiet_over(taken - SNAPSHOT_NS - 0.001, taken))
      fail("status_idle", $sformatf(
           "status read %h at ring edge %0d: idle reads 0 on a block quiet for the last %0.0f ns",
           value, ring_edge, SNAPSHOT_NS));

    // Sticky flags
    if (value[3])
      fail("sticky_age", $sformatf("status read %h at ring edge %0d: age_mismatch with every age equal",
                                   value, ring_edge));
    case (illegal_state)
      FLAG_CLEAR: begin
        if (value[2] && cleared_once) begin
          if (!reappeared_since_clear)
            reappeared++;
          reappeared_since_clear = 1'b1;
          fail("sticky_clear", $sformatf(
               "status read %h at ring edge %0d: illegal_op reads 1 again %0.1f ns after error_clear",
               value, ring_edge, taken - clear_time));
        end else if (value[2]) begin
          fail("sticky_set", $sformatf("status read %h at ring edge %0d: illegal_op with no illegal op",
                                       value, ring_edge));
        end
      end
      FLAG_PENDING: begin
        if (value[2]) begin
          illegal_state = FLAG_SET;
        end else if (taken > illegal_accept_time + SNAPSHOT_NS && !illegal_late) begin
          illegal_late = 1'b1;
          fail("sticky_set", $sformatf(
               "status read %h at ring edge %0d: illegal_op still 0 %0.0f ns after the illegal op",
               value, ring_edge, SNAPSHOT_NS));
        end
      end
      FLAG_SET: begin
        if (!value[2])
          fail("sticky_set", $sformatf("status read %h at ring edge %0d: illegal_op fell with no error_clear",
                                       value, ring_edge));
      end
      default: ;
    endcase
  endfunction

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold rst_n low for this many core edges and return at the release edge
  task automatic core_reset(int edges);
    int start_segment;
    start_segment = segment;
    reset_left = edges;
    wait (segment != start_segment);
  endtask

  // Loads on every bank at every cycle, with short resets at varied phases
  // against the publish timer and two long ones.
  task automatic test_counters();
    int lengths [$];
    read_register = REG_LOAD_COUNT;
    loads_on = 1'b1;
    wait_cycles(120);
    for (int round = 0; round < 24; round++)
      lengths.push_back(1 + round % 6);
    lengths.push_back(20);
    lengths.push_back(40);
    foreach (lengths[round]) begin
      wait_cycles(90 + rng.below(64));
      core_reset(lengths[round]);
    end
    wait_cycles(120);
    loads_on = 1'b0;
    wait_cycles(120);
  endtask

  // An idle block under resets of 1 to 16 edges
  task automatic test_status();
    read_register = REG_STATUS;
    wait_cycles(150);
    for (int round = 0; round < 32; round++) begin
      core_reset(1 + round % 16);
      wait_cycles(150 + rng.below(32));
    end
  endtask

  // Each sequence presents an illegal op, clears its report two ring edges
  // after it lands, and resets the core for 1 to 3 edges two core cycles after
  // the clear.
  task automatic test_sticky();
    read_register = REG_STATUS;
    wait_cycles(150);
    for (int index = 0; index < 60; index++) begin
      int presented;
      int edges;

      wait_cycles(100 + rng.below(64));
      single_beats.push_back(illegal_beat(3'(3 + index % 5)));

      edges = 0;
      while (illegal_state != FLAG_SET && edges < 20) begin
        @(posedge ring_clk);
        edges++;
      end

      presented = writes_presented;
      ring_writes.push_back({1'b1, 7'd0, REG_ERROR_CLEAR, 32'h0000_0004});
      wait (writes_presented != presented);
      @(posedge ring_clk);
      repeat (2) @(posedge clk);
      core_reset(1 + index % 3);
      sequences++;
    end
    wait_cycles(150);
  endtask

  // Start and end

  task automatic finish();
    $display("ring reset bench, test %s at %0.3f ns: %0d core cycles, %0d core resets, %0d reads",
             test_name, clk_period, cycle, core_resets, reads);
    if (test_name == "sticky")
      $display("ring reset bench, test sticky: illegal_op read 1 after error_clear in %0d of %0d sequences",
               reappeared, sequences);
    foreach (check_failures[check])
      $display("check %s: %0d failures", check, check_failures[check]);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "test %s: %0d failures", test_name, failures);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", $sformatf("test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish();
  end

  initial begin
    failures = 0;
    checking = 1'b0;
    cycle = 0;
    cycle_time = 0.0;
    in_reset = 1'b1;
    segment = 0;
    release_time.push_back(0.0);
    core_resets = 0;
    ready_for_edge = 1'b0;
    return_for_edge = 1'b0;
    presenting = 1'b0;
    loads_on = 1'b0;
    load_beats = 0;
    instruction = 0;
    load_total = 0;
    returns_owed = 0;
    ring_edge = 0;
    ring_time = 0.0;
    ring_sending = 1'b0;
    read_register = -1;
    writes_presented = 0;
    sent_valid = 1'b0;
    sent_packet = '0;
    reads = 0;
    illegal_state = FLAG_CLEAR;
    illegal_accept_time = 0.0;
    illegal_late = 1'b0;
    cleared_once = 1'b0;
    clear_time = 0.0;
    counted_segment = -1;
    sequences = 0;
    reappeared = 0;
    reappeared_since_clear = 1'b0;

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reset_left = 8;
    ring_rst_n = 1'b0;
    ring_reset_left = 4;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    current = '0;
    drive_beat();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "counters";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);

    // Both resets from the start, then the first snapshot after them
    wait (ring_edge >= 8);
    ring_sending = 1'b1;
    wait (ring_edge >= 40);
    checking = 1'b1;

    case (test_name)
      "counters": test_counters();
      "status":   test_status();
      "sticky":   test_sticky();
      default:    fail("test", $sformatf("no test named %s", test_name));
    endcase
    finish();
  end

endmodule
