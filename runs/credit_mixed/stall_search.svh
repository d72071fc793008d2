  // Directed search for a head-of-line stall, bank 0, measurement only
  localparam int SEARCH_BASE = 14080;
  localparam int SEARCH_V = SEARCH_BASE;
  localparam int SEARCH_W = SEARCH_BASE + 8;
  localparam int SEARCH_X = SEARCH_BASE + 16;
  localparam int SEARCH_Y = SEARCH_BASE + 24;
  localparam int SEARCH_Z = SEARCH_BASE + 32;

  bit trace_on;
  int search_mark = 3000;

  always @(posedge clk)
    if (trace_on)
      $display("TRACE %0d credits %0d send %b op %0d word %0d leaf %0d last %b window %0d followers %0d",
               cycle, dut.u_arbiter.credits[0], dut.sreq_valid[0], dut.sreq_op[0],
               int'(dut.sreq_word[0]) - (SEARCH_BASE >> 3), dut.sreq_leaf[0], dut.sreq_last[0],
               $countones(dut.u_slice0.u_window.valid),
               $countones(dut.u_slice0.u_window.valid & dut.u_slice0.u_window.entry_follower));

  // fill: 0 stores and loads of W alternating, 1 adds to W (eight groups),
  // 2 loads of W behind one store
  // probe: 0 quad X at lanes 24-27, 1 split X/Y at 24-27, 2 quads X and Y at
  // 24-31, 3 quad X at lanes 0-3 of the probe instruction, 4 quad X at 24-27
  // with loads to banks 1 to 4 at 28-31, 5 lone add X at 24
  task automatic search_probe(int fill, int probe, bit earlier_add, output int accept_cycles,
                              output int return_cycles);
    int first_beat;
    int mark_first;
    int mark_after;
    int mark_load;

    mark_first = search_mark;
    mark_after = search_mark + 1;
    mark_load = search_mark + 2;
    search_mark += 3;

    for (int lane = 0; lane < 32; lane++) begin
      logic [2:0] op;
      logic [31:0] data;
      op = fill == 0 ? (lane % 2 ? OP_LOAD : OP_STORE)
         : fill == 1 ? OP_ADD : (lane == 0 ? OP_STORE : OP_LOAD);
      data = rng.float_near(-2, 2);
      traffic.lane(lane, op, SEARCH_W, data);
    end
    first_beat = traffic.queue.size();
    traffic.issue(atu_traffic::PACK_NATURAL);
    traffic.queue[first_beat].mark = mark_first;

    for (int lane = 0; lane < 32; lane++) begin
      logic [31:0] data;
      data = rng.float_near(-2, 2);
      if (probe == 3 && lane < 4)
        traffic.lane(lane, OP_ADD, SEARCH_X, data);
      else if (probe == 3 && lane < 24)
        traffic.lane(lane, lane % 2 ? OP_STORE : OP_LOAD, SEARCH_W, data);
      else if (lane == 0)
        traffic.lane(lane, earlier_add ? OP_ADD : OP_STORE, SEARCH_V, data);
      else if (lane < 24)
        traffic.lane(lane, lane % 2 ? OP_STORE : OP_LOAD, SEARCH_W, data);
      else if (probe == 0 && lane < 28)
        traffic.lane(lane, OP_ADD, SEARCH_X, data);
      else if (probe == 1 && lane < 28)
        traffic.lane(lane, OP_ADD, lane % 2 ? SEARCH_Y : SEARCH_X, data);
      else if (probe == 2)
        traffic.lane(lane, OP_ADD, lane < 28 ? SEARCH_X : SEARCH_Y, data);
      else if (probe == 4 && lane < 28)
        traffic.lane(lane, OP_ADD, SEARCH_X, data);
      else if (probe == 4)
        traffic.lane(lane, OP_LOAD, SEARCH_BASE + lane - 27, 32'd0);
      else if (probe == 5 && lane == 24)
        traffic.lane(lane, OP_ADD, SEARCH_X, data);
    end
    traffic.issue(atu_traffic::PACK_NATURAL);

    traffic.lane(0, OP_LOAD, SEARCH_X, 32'd0);
    traffic.issue(atu_traffic::PACK_NATURAL);
    mark_last(mark_load);
    traffic.lane(1, OP_LOAD, SEARCH_BASE + 1, 32'd0);
    traffic.issue(atu_traffic::PACK_NATURAL);
    mark_last(mark_after);
    drain();

    accept_cycles = mark_accept_edge[mark_after] - mark_accept_edge[mark_first];
    return_cycles = mark_return_edge[mark_load] - mark_accept_edge[mark_first];
  endtask

  task automatic test_stall_search();
    int accept_cycles;
    int return_cycles;
    string rule;

    rule = credit_revision() ? "eco" : "base";
    store_range(SEARCH_BASE, 64);
    drain();
    for (int fill = 0; fill < 3; fill++)
      for (int probe = 0; probe < 6; probe++)
        for (int earlier = 0; earlier < 2; earlier++) begin
          trace_on = $test$plusargs("trace") && fill == 0 && probe == 0 && earlier == 0;
          search_probe(fill, probe, earlier, accept_cycles, return_cycles);
          trace_on = 1'b0;
          $display("SEARCH %s fill %0d probe %0d earlier %0d accept %0d return %0d", rule, fill,
                   probe, earlier, accept_cycles, return_cycles);
        end
    verify_range(SEARCH_BASE, 64);
  endtask
