// Runs of the ATU testbench, one task each, included into atu_tb

  // Cold words of a bank in the window stress, above its hot word
  localparam int WINDOW_COLD_WORDS = 40;

  typedef struct {
    bit          active;
    logic [2:0]  op;
    int          word;
    logic [31:0] data;
  } planned_lane_t;

  function automatic void mark_last(int mark);
    traffic.queue[traffic.queue.size() - 1].mark = mark;
  endfunction

  function automatic logic [2:0] random_op(int load_percent, int store_percent,
                                           int illegal_percent = 0);
    int pick;
    pick = rng.below(100);
    if (pick < illegal_percent)
      return 3'(rng.range(3, 7));
    pick = rng.below(100);
    if (pick < load_percent)
      return OP_LOAD;
    if (pick < load_percent + store_percent)
      return OP_STORE;
    return OP_ADD;
  endfunction

  // A lane with a random op, word and value. Arguments with random draws are
  // avoided throughout, because their order of evaluation differs between
  // simulators and would change the traffic of a seed.
  function automatic void random_lane(int lane, int load_percent, int store_percent,
                                      int illegal_percent, int first_word, int span,
                                      int stride = 1);
    logic [2:0]  op;
    int          word;
    logic [31:0] data;
    op = random_op(load_percent, store_percent, illegal_percent);
    word = first_word + stride * rng.below(span);
    data = rng.float_near(-3, 3);
    traffic.lane(lane, op, word, data);
  endfunction

  // Sustained traffic, the three figures, and the activity for power
  task automatic test_workload();
    int  chain_word;
    real lane_rate;
    real chain_rate;

    // Image of 4,096 words, stored at full rate
    conflict_free(1'b1);
    store_range(0, 4096);
    wait_accepted();
    wait_cycles(20);

    // Mixed loads, stores and adds, eight banks a beat, no word again within
    // 512 beats. Macro 1 of every bank (words 2048 up) takes bursts of 16 add
    // beats followed by 16 store beats.
    start_measure();
    for (int instruction = 0; instruction < 320; instruction++) begin
      int block;
      block = instruction % 128;
      for (int lane = 0; lane < 32; lane++) begin
        logic [2:0] op;
        if (block < 64)
          op = random_op(40, 25);
        else
          op = ((block / 4) % 2 == 0) ? OP_ADD : OP_STORE;
        traffic.lane(lane, op, 32 * block + lane, rng.float_near(-3, 3));
      end
      traffic.issue(atu_traffic::PACK_NATURAL, 0, 0, 1'b1);
    end
    wait_accepted();
    lane_rate = stop_measure();
    $display("mixed phase: %0d beats, %0d lane requests in %0d cycles", measured_beats,
             measured_lanes, last_measured_edge - first_measured_edge + 1);

    // Read back the image, also at full rate
    wait_cycles(20);
    load_range(0, 4096, 1'b1);
    drain();
    conflict_free(1'b0);

    // Chain of one-add beats to one word
    chain_word = 4096 + rng.below(1024);
    traffic.lane(0, OP_STORE, chain_word, 32'h3F80_0000);
    traffic.issue(atu_traffic::PACK_NATURAL);
    drain();
    recorded_edges.delete();
    recording_edges = 1'b1;
    for (int beat = 0; beat < 320; beat++) begin
      traffic.lane(0, OP_ADD, chain_word, rng.float_near(-4, 0));
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    wait_accepted();
    recording_edges = 1'b0;
    chain_rate = real'(recorded_edges[63 + 256] - recorded_edges[63]) / 256.0;
    load_words({chain_word});
    drain();

    if (timed_returns == 0)
      fail("no conflict-free load beat returned");
    $display("FIGURE lane_ops_per_cycle %0.3f", lane_rate);
    $display("FIGURE chain_cycles_per_group %0.3f", chain_rate);
    $display("FIGURE load_latency_cycles %0d", max_latency);
  endtask

  // One instruction list under different beat cuts, stalls and bank conflicts,
  // then full sort windows
  task automatic test_determinism();
    localparam int INSTRUCTIONS = 48;
    localparam int HOT = 16;
    localparam int PASSES = 4;
    localparam int OTHER_BASE = 9000;

    planned_lane_t plan [INSTRUCTIONS][32];
    int            hot [HOT];
    logic [31:0]   start_value [HOT];
    logic [31:0]   result [PASSES][HOT];
    int            hot_list [$];

    // Hot words on banks 0 to 3, four each
    for (int index = 0; index < HOT; index++) begin
      hot[index] = 8192 + 8 * index + (index % 4);
      hot_list.push_back(hot[index]);
      start_value[index] = rng.float_near(-2, 2);
    end

    // Quads lean to one word, so most adds form groups
    for (int instruction = 0; instruction < INSTRUCTIONS; instruction++) begin
      int density;
      density = (instruction % 6 == 0) ? 100 : rng.range(20, 90);
      for (int quad = 0; quad < 8; quad++) begin
        int quad_word;
        quad_word = hot[rng.below(HOT)];
        for (int leaf = 0; leaf < 4; leaf++) begin
          planned_lane_t planned;
          planned.active = rng.chance(density);
          planned.op = random_op(15, 10);
          planned.word = rng.chance(75) ? quad_word : hot[rng.below(HOT)];
          planned.data = (planned.op == OP_ADD) ? rng.float_near(-8, 8) : rng.float_near(-2, 2);
          plan[instruction][4 * quad + leaf] = planned;
        end
      end
    end

    store_range(OTHER_BASE, 512);
    drain();

    for (int pass = 0; pass < PASSES; pass++) begin
      atu_traffic::packing_t packing;
      int max_gap;
      int interleave;

      packing = (pass == 0) ? atu_traffic::PACK_NATURAL
              : (pass == 1) ? atu_traffic::PACK_QUAD
              : (pass == 2) ? atu_traffic::PACK_RANDOM : atu_traffic::PACK_DENSE;
      max_gap = (pass == 0) ? 0 : (pass == 1) ? 3 : (pass == 2) ? 1 : 6;
      interleave = (pass < 2) ? 0 : (pass == 2) ? 2 : 4;
      junk_fields = pass == 3;

      // Same starting values every pass
      for (int index = 0; index < HOT; index++)
        traffic.lane(index, OP_STORE, hot[index], start_value[index]);
      traffic.issue(atu_traffic::PACK_DENSE);
      drain();

      for (int instruction = 0; instruction < INSTRUCTIONS; instruction++) begin
        // Other instructions on the same banks
        for (int other = rng.below(interleave + 1); other > 0; other--) begin
          for (int lane = 0; lane < 32; lane++)
            if (rng.chance(50))
              random_lane(lane, 30, 30, 0, OTHER_BASE + rng.below(4), 64, 8);
          if (traffic.active_lanes() != 0)
            traffic.issue(atu_traffic::PACK_RANDOM, rng.below(max_gap + 1), max_gap);
        end

        for (int lane = 0; lane < 32; lane++)
          if (plan[instruction][lane].active)
            traffic.lane(lane, plan[instruction][lane].op, plan[instruction][lane].word,
                         plan[instruction][lane].data);
        if (traffic.active_lanes() != 0)
          traffic.issue(packing, rng.below(max_gap + 1), max_gap);
      end
      drain();

      observed.delete();
      load_words(hot_list);
      drain();
      for (int index = 0; index < HOT; index++) begin
        result[pass][index] = observed[hot[index]];
        if (pass != 0 && result[pass][index] !== result[0][index])
          fail($sformatf("pass %0d left word %h at %h, pass 0 at %h", pass, hot[index],
                         result[pass][index], result[0][index]));
      end
    end
    junk_fields = 1'b0;
    verify_range(OTHER_BASE, 512);

    window_stress(160);
  endtask

  // Same-word groups at every spacing from one to ten cycles, with other
  // words of the same bank and of the other banks in the beats between. The
  // port holds a beat until its last request has gone to its bank, so only a
  // one-leaf first group (shapes 0 to 2) keeps it at full rate and the groups
  // exactly that far apart. Shapes 3 to 5 have larger groups and crowded beats
  // between, and let the port stall. The run ends with full sort windows.
  task automatic test_spacing();
    localparam int BASE = 12000;
    localparam int CASES = 60;
    int achieved [11];

    store_range(BASE, 64 * CASES);
    drain();
    for (int spacing = 0; spacing <= 10; spacing++)
      achieved[spacing] = 0;

    for (int index = 0; index < CASES; index++) begin
      int spacing;
      int shape;
      int bank;
      int target;

      spacing = 1 + index / 6;
      shape = index % 6;
      bank = index % 8;
      target = BASE + 64 * index + bank;

      // First group of one leaf, eight lanes on the word, or one quad
      if (shape <= 2) begin
        traffic.lane(rng.below(32), OP_ADD, target, rng.float_near(-6, 6));
      end else if (shape == 3) begin
        for (int lane = 0; lane < 8; lane++)
          traffic.lane(lane, OP_ADD, target, 32'h3F80_0000);
      end else begin
        int quad;
        int first_leaf;
        quad = rng.below(8);
        first_leaf = rng.below(4);
        traffic.lane(4 * quad + first_leaf, OP_ADD, target, rng.float_near(-6, 6));
        for (int leaf = 0; leaf < 4; leaf++)
          if (rng.chance(60))
            traffic.lane(4 * quad + leaf, OP_ADD, target, rng.float_near(-6, 6));
      end
      traffic.issue(atu_traffic::PACK_DENSE);
      mark_last(2 * index);

      // One beat a cycle in between, lane 0 on another word of the same bank
      for (int filler = 1; filler < spacing; filler++) begin
        for (int lane = 0; lane < 8; lane++) begin
          int word;
          logic [2:0] op;
          if (lane == 0 || (shape == 4 && rng.chance(30)))
            word = target + 8 * rng.range(1, 7);
          else
            word = BASE + 64 * index + 8 * rng.range(0, 7) + ((bank + lane) % 8);
          op = random_op(25, 25);
          if (shape == 1 && filler == 1 && lane == 0) begin
            word = target;
            op = OP_LOAD;
          end
          traffic.lane(lane, op, word, rng.float_near(-6, 6));
        end
        traffic.issue(atu_traffic::PACK_NATURAL);
      end

      // Second group on the same word, in shape 2 with a third in the next quad
      if (shape == 0) begin
        traffic.lane(rng.below(32), OP_ADD, target, rng.float_near(-6, 6));
      end else if (shape == 3) begin
        for (int lane = 0; lane < 8; lane++)
          traffic.lane(lane, OP_ADD, target, 32'h3F80_0000);
      end else begin
        int quad;
        quad = rng.below(shape == 2 ? 7 : 8);
        for (int leaf = 0; leaf < 4; leaf++)
          if (leaf == 3 || rng.chance(50))
            traffic.lane(4 * quad + leaf, OP_ADD, target, rng.float_near(-6, 6));
        if (shape == 2)
          for (int leaf = 0; leaf < 4; leaf++)
            if (leaf == 0 || rng.chance(50))
              traffic.lane(4 * quad + 4 + leaf, OP_ADD, target, rng.float_near(-6, 6));
      end
      traffic.issue(atu_traffic::PACK_DENSE);
      mark_last(2 * index + 1);
      if (shape == 2) begin
        traffic.lane(0, OP_LOAD, target, 32'd0);
        traffic.issue(atu_traffic::PACK_NATURAL);
      end

      wait_accepted();
      begin
        int seen;
        seen = mark_accept_edge[2 * index + 1] - mark_accept_edge[2 * index];
        if (verbose)
          $display("case %0d: shape %0d, spacing %0d, accepted %0d apart", index, shape,
                   spacing, seen);
        if (shape <= 2 && seen == spacing)
          achieved[spacing]++;
      end
      wait_cycles(6);
    end
    drain();

    for (int spacing = 1; spacing <= 10; spacing++)
      if (achieved[spacing] == 0)
        fail($sformatf("no one-leaf group was followed by another %0d cycles later", spacing));
    verify_range(BASE, 64 * CASES);

    window_stress(160);
  endtask

  // Adds against stores at full rate, and a run of stores to one word
  task automatic test_store_add();
    localparam int MACRO_BASE = 6144;
    localparam int PAIR_BASE = 7168;
    int  run_word;
    real store_rate;
    real lane_rate;

    store_range(MACRO_BASE, 1024);
    store_range(PAIR_BASE, 256);
    drain();

    // Macro 3 of every bank, a burst of adds and then stores to the next rows
    conflict_free(1'b1);
    start_measure();
    for (int round = 0; round < 4; round++) begin
      for (int part = 0; part < 2; part++) begin
        for (int instruction = 0; instruction < 4; instruction++) begin
          int base;
          base = MACRO_BASE + 256 * round + 128 * part + 32 * instruction;
          for (int lane = 0; lane < 32; lane++)
            traffic.lane(lane, part == 0 ? OP_ADD : OP_STORE, base + lane, rng.float_near(-3, 3));
          traffic.issue(atu_traffic::PACK_NATURAL);
        end
      end
    end
    wait_accepted();
    lane_rate = stop_measure();
    conflict_free(1'b0);
    $display("adds then stores on one macro: %0.3f lane requests a cycle", lane_rate);
    if (lane_rate < 7.95)
      fail($sformatf("adds then stores ran at %0.3f lane requests a cycle", lane_rate));
    drain();

    // Store then add, add then store, and add, store, add, in the next beats
    for (int round = 0; round < 8; round++) begin
      int base;
      base = PAIR_BASE + 8 * round;
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_STORE, base + lane, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_ADD, base + lane, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, (round % 2) ? OP_STORE : OP_ADD, base + lane, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_ADD, base + lane, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_LOAD, base + lane, 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL, rng.below(3));
    end

    // Stores and adds of one word inside one beat
    for (int round = 0; round < 8; round++) begin
      int word;
      word = PAIR_BASE + 64 + 8 * round + round;
      traffic.lane(0, OP_ADD, word, rng.float_near(-3, 3));
      traffic.lane(1, OP_STORE, word, rng.float_near(-3, 3));
      traffic.lane(2, OP_ADD, word, rng.float_near(-3, 3));
      traffic.lane(3, OP_LOAD, word, 32'd0);
      traffic.lane(4, OP_STORE, word + 1 - 2 * (round % 2), rng.float_near(-3, 3));
      traffic.lane(5, OP_ADD, word + 1 - 2 * (round % 2), rng.float_near(-3, 3));
      traffic.lane(6, OP_LOAD, word + 1 - 2 * (round % 2), 32'd0);
      traffic.lane(7, OP_ADD, word + 1 - 2 * (round % 2), rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    drain();

    // A run of stores to one word
    run_word = PAIR_BASE + 128 + rng.below(128);
    recorded_edges.delete();
    recording_edges = 1'b1;
    for (int beat = 0; beat < 160; beat++) begin
      traffic.lane(0, OP_STORE, run_word, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    wait_accepted();
    recording_edges = 1'b0;
    store_rate = real'(recorded_edges[159] - recorded_edges[31]) / 128.0;
    $display("stores to one word: %0.3f cycles each", store_rate);
    if (store_rate > 1.5)
      fail($sformatf("stores to one word took %0.3f cycles each", store_rate));
    drain();

    verify_range(MACRO_BASE, 1024);
    verify_range(PAIR_BASE, 256);

    window_turns();
  endtask

  // Groups whose last leaf takes a lower window entry than their first. A
  // chain of one-add beats on one word of every bank first comes at full rate
  // and fills the window, and then one beat every three cycles, as fast as
  // the chain issues, so each freed entry is taken again at once and the
  // oldest add of the chain moves up through the occupied entries. A quad
  // then puts its first leaf on the lowest free entry, a load of another word
  // on the next, and its last leaf on the entry that the oldest add has left
  // in the meantime. Over a whole turn of the oldest add the last leaf takes
  // each entry below the first, for occupied blocks of 4 to 15 entries.
  task automatic window_turns();
    localparam int BASE = 12288;
    localparam int BLOCKS = 12;
    int fast_beats [BLOCKS] = '{6, 8, 9, 11, 12, 14, 15, 17, 18, 19, 21, 22};
    int cases;
    int scenario;

    cases = 0;
    for (int block = 0; block < BLOCKS; block++)
      cases += block + 5;
    store_range(BASE, 16 * cases);
    drain();

    scenario = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      for (int slow = 0; slow < block + 5; slow++) begin
        int base;
        base = BASE + 16 * scenario;
        for (int beat = 0; beat < fast_beats[block] + slow; beat++) begin
          for (int lane = 0; lane < 8; lane++)
            traffic.lane(lane, OP_ADD, base + lane, rng.float_near(-2, 2));
          traffic.issue(atu_traffic::PACK_NATURAL, beat < fast_beats[block] ? 0 : 2);
        end
        for (int quad = 0; quad < 8; quad++) begin
          traffic.lane(4 * quad, OP_ADD, base + quad, rng.float_near(-2, 2));
          traffic.lane(4 * quad + 1, OP_LOAD, base + 8 + quad, 32'd0);
          traffic.lane(4 * quad + 3, OP_ADD, base + quad, rng.float_near(-2, 2));
        end
        traffic.issue(atu_traffic::PACK_NATURAL);
        drain();
        scenario++;
      end
    end
    verify_range(BASE, 16 * cases);
  endtask

  // Load beats at full rate, and a stream of lone first adds
  task automatic test_loads();
    real load_rate;
    real add_rate;

    store_range(0, 2048);
    wait_accepted();
    wait_cycles(20);

    conflict_free(1'b1);
    start_measure();
    load_range(0, 2048, 1'b1);
    load_range(0, 2048, 1'b1);
    wait_accepted();
    load_rate = stop_measure();
    $display("load beats: %0.3f lane requests a cycle, latency up to %0d", load_rate,
             max_latency);
    if (load_rate < 7.95)
      fail($sformatf("conflict-free loads ran at %0.3f lane requests a cycle", load_rate));
    wait_cycles(20);

    // Every beat is a new instruction with one add on each bank
    start_measure();
    for (int beat = 0; beat < 256; beat++) begin
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_ADD, 8 * beat + lane, rng.float_near(-3, 3));
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    wait_accepted();
    add_rate = stop_measure();
    conflict_free(1'b0);
    $display("lone first adds: %0.3f lane requests a cycle", add_rate);
    if (add_rate < 7.95)
      fail($sformatf("lone first adds ran at %0.3f lane requests a cycle", add_rate));
    drain();
    verify_range(0, 2048);

    loads_behind_writers();
    loads_behind_long_chains();
  endtask

  // Load beats behind a store beat or a chain of add beats to the same eight
  // words, on idle banks, against the return edges of the interface document.
  // A load behind one writer or two adds comes after each number of idle
  // cycles. Behind longer chains it follows at once, and as a chain fills the
  // sort window with its waiting adds, the load waits in a different entry
  // for each length.
  task automatic loads_behind_writers();
    localparam int BASE = 4096;
    localparam int GAPS = 12;
    localparam int LONGEST_CHAIN = 35;
    localparam int FIRST_MARK = 5000;
    int cases;

    cases = 3 * GAPS + LONGEST_CHAIN - 2;
    store_range(BASE, 8 * cases);
    drain();

    for (int index = 0; index < cases; index++) begin
      bit store;
      string kind;
      int writers;
      int gap;
      int base;
      int mark;
      int first_edge;
      int load_edge;
      int return_edge;
      int expected;

      store = index < GAPS;
      kind = "add";
      if (store)
        kind = "store";
      writers = (index < 2 * GAPS) ? 1 : (index < 3 * GAPS) ? 2 : index - 3 * GAPS + 3;
      gap = (index < 3 * GAPS) ? index % GAPS : 0;
      base = BASE + 8 * index;
      mark = FIRST_MARK + 2 * index;

      for (int beat = 0; beat < writers; beat++) begin
        for (int lane = 0; lane < 8; lane++)
          traffic.lane(lane, store ? OP_STORE : OP_ADD, base + lane, rng.float_near(-3, 3));
        traffic.issue(atu_traffic::PACK_NATURAL);
        if (beat == 0)
          mark_last(mark);
      end
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_LOAD, base + lane, 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL, gap);
      mark_last(mark + 1);
      drain();

      first_edge = mark_accept_edge[mark];
      load_edge = mark_accept_edge[mark + 1];
      return_edge = mark_return_edge[mark + 1];
      expected = first_edge + (store ? 16 : 13 + 3 * writers);
      if (expected < load_edge + LOAD_LATENCY + 1)
        expected = load_edge + LOAD_LATENCY + 1;
      if (verbose)
        $display("load %0d cycles behind %0d %s beats: seen %0d cycles after the first, latency %0d",
                 load_edge - first_edge, writers, kind, return_edge - first_edge,
                 return_edge - load_edge - 1);
      if (load_edge - first_edge != writers + gap)
        fail($sformatf("writer beats and load beat accepted over %0d cycles, meant %0d",
                       load_edge - first_edge, writers + gap));
      else if (return_edge != expected)
        fail($sformatf("load beat %0d cycles behind %0d %s beats seen returning at %0d, not %0d",
                       load_edge - first_edge, writers, kind,
                       return_edge - first_edge, expected - first_edge));
    end
  endtask

  // Chains of add beats as above, four beats an instruction, so that under the
  // four-credit rule only the first beat of each instruction waits for
  // credits and the chain fills the sort window to its top entries. The load
  // beat behind each chain length lands one entry further up.
  task automatic loads_behind_long_chains();
    localparam int BASE = 5120;
    localparam int SHORTEST = 28;
    localparam int LONGEST = 42;
    localparam int FIRST_MARK = 6000;

    store_range(BASE, 8 * (LONGEST - SHORTEST + 1));
    drain();

    for (int writers = SHORTEST; writers <= LONGEST; writers++) begin
      int base;
      int mark;
      int first_beat;
      int first_edge;
      int load_edge;
      int return_edge;
      int expected;

      base = BASE + 8 * (writers - SHORTEST);
      mark = FIRST_MARK + 2 * writers;
      first_beat = traffic.queue.size();
      for (int beat = 0; beat < writers; beat++) begin
        for (int lane = 0; lane < 8; lane++)
          traffic.lane(8 * (beat % 4) + lane, OP_ADD, base + lane, rng.float_near(-3, 3));
        if (beat % 4 == 3 || beat == writers - 1)
          traffic.issue(atu_traffic::PACK_NATURAL);
      end
      traffic.queue[first_beat].mark = mark;
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_LOAD, base + lane, 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL);
      mark_last(mark + 1);
      drain();

      first_edge = mark_accept_edge[mark];
      load_edge = mark_accept_edge[mark + 1];
      return_edge = mark_return_edge[mark + 1];
      expected = first_edge + 13 + 3 * writers;
      if (expected < load_edge + LOAD_LATENCY + 1)
        expected = load_edge + LOAD_LATENCY + 1;
      if (verbose)
        $display("load behind %0d add beats in instructions of four: accepted %0d and seen %0d cycles after the first",
                 writers, load_edge - first_edge, return_edge - first_edge);
      if (return_edge != expected)
        fail($sformatf("load beat %0d cycles behind %0d add beats in instructions of four seen returning at %0d, not %0d",
                       load_edge - first_edge, writers, return_edge - first_edge,
                       expected - first_edge));
    end
    verify_range(BASE, 8 * (LONGEST - SHORTEST + 1));
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    localparam int TRAFFIC_BASE = 0;
    localparam int TRAFFIC_WORDS = 1024;
    localparam int QUIET_BASE = 1024;
    localparam int AFTER_BASE = 2048;
    int lengths [3] = '{4, 1, 9};

    store_range(0, 3072);
    drain();
    verify_range(0, 3072);

    foreach (lengths[round]) begin
      int first_mark;
      int in_flight_mark;

      scoreboard.checkpoint();

      // Mixed traffic with conflicts, then beats that keep every bank busy
      for (int instruction = 0; instruction < 12; instruction++) begin
        for (int lane = 0; lane < 32; lane++)
          if (rng.chance(70))
            random_lane(lane, 40, 20, 0, TRAFFIC_BASE, TRAFFIC_WORDS);
        if (traffic.active_lanes() != 0)
          traffic.issue(atu_traffic::PACK_RANDOM);
      end
      for (int instruction = 0; instruction < 2; instruction++) begin
        int base;
        base = TRAFFIC_BASE + 32 * rng.below(TRAFFIC_WORDS / 32);
        for (int lane = 0; lane < 32; lane++)
          random_lane(lane, 50, 20, 0, base + lane, 1);
        traffic.issue(atu_traffic::PACK_NATURAL);
      end

      // This beat is presented as rst_n falls, so it is accepted at edge R
      in_flight_mark = 1000 + round;
      for (int lane = 0; lane < 8; lane++)
        random_lane(lane, 50, 20, 0, TRAFFIC_BASE + lane, TRAFFIC_WORDS / 8, 8);
      traffic.issue(atu_traffic::PACK_NATURAL);
      traffic.queue[traffic.queue.size() - 1].core_reset = lengths[round];
      mark_last(in_flight_mark);

      // The next beat waits through the reset and is the first access after it
      first_mark = round;
      for (int lane = 0; lane < 8; lane++)
        traffic.lane(lane, OP_LOAD, QUIET_BASE + 8 * round + lane, 32'd0);
      traffic.issue(atu_traffic::PACK_NATURAL, 0, 0, 1'b1);
      mark_last(first_mark);

      // Traffic after the release on words the reset did not meet
      for (int instruction = 0; instruction < 6; instruction++) begin
        for (int lane = 0; lane < 32; lane++)
          if (rng.chance(60))
            random_lane(lane, 40, 30, 0, AFTER_BASE + 256 * round, 256);
        if (traffic.active_lanes() != 0)
          traffic.issue(atu_traffic::PACK_RANDOM);
      end
      drain();

      $display("core reset %0d: R %0d, X %0d, in-flight beat at %0d, first beat at %0d, returned at %0d",
               round, reset_low_edge, reset_high_edge,
               mark_accept_edge.exists(in_flight_mark) ? mark_accept_edge[in_flight_mark] : -1,
               mark_accept_edge.exists(first_mark) ? mark_accept_edge[first_mark] : -1,
               mark_return_edge.exists(first_mark) ? mark_return_edge[first_mark] : -1);
      if (reset_high_edge - reset_low_edge != lengths[round])
        fail($sformatf("rst_n was low for %0d edges, meant %0d", reset_high_edge - reset_low_edge,
                       lengths[round]));
      if (!mark_accept_edge.exists(in_flight_mark)
          || (mark_accept_edge[in_flight_mark] != reset_low_edge
              && mark_accept_edge[in_flight_mark] != reset_high_edge + 2))
        fail("the beat presented as rst_n fell was accepted neither at R nor at X+2");
      if (!mark_accept_edge.exists(first_mark)
          || mark_accept_edge[first_mark] != reset_high_edge + 2) begin
        if (!(mark_accept_edge.exists(in_flight_mark)
              && mark_accept_edge[in_flight_mark] == reset_high_edge + 2))
          fail("the beat waiting at the release was not accepted at X+2");
      end
      if (!mark_return_edge.exists(first_mark))
        fail("the first load beat after the release did not return");

      // Every word the reset may have hit holds one of its states, the others are exact
      verify_range(0, 3072);
    end
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic test_ring_reset();
    localparam int BASE = 0;
    localparam int WORDS_USED = 1024;
    int lengths [3] = '{2, 1, 7};
    bit stop;
    logic [31:0] value;
    realtime taken;

    store_range(BASE, WORDS_USED);
    drain();
    u_ring.background = 1;
    stop = 1'b0;

    fork
      begin : core_traffic
        while (!stop) begin
          if (traffic.queue.size() < 6) begin
            for (int lane = 0; lane < 32; lane++)
              if (rng.chance(60))
                random_lane(lane, 35, 25, 0, BASE, WORDS_USED);
            if (traffic.active_lanes() != 0)
              traffic.issue(atu_traffic::PACK_RANDOM, rng.below(2), 1);
          end
          @(posedge clk);
        end
      end

      begin : ring_side
        u_ring.read(0, value, taken);
        if (value !== IDENTITY)
          fail($sformatf("identity reads %h", value));
        wait_ring(30);

        foreach (lengths[round]) begin
          read_counter(3, value);
          read_counter(4, value);
          read_counter(5, value);

          // A sticky flag for the ring reset to clear
          traffic.lane(0, 3'd4, BASE, 32'd0);
          traffic.issue(atu_traffic::PACK_DENSE);
          wait_ring(16);
          read_status(2'b01, value);

          u_ring.pulse_reset(lengths[round]);
          read_status(0, value);
          if (u_ring.last_taken_edge != u_ring.reset_high_edge + 1)
            fail($sformatf("first packet after the ring reset taken at %0d, release at %0d",
                           u_ring.last_taken_edge, u_ring.reset_high_edge));
          if (value[1] !== 1'b0)
            fail("idle reads 1 before the first snapshot after a ring reset");
          $display("ring reset %0d: R %0d, X %0d, status %h at edge %0d", round,
                   u_ring.reset_low_edge, u_ring.reset_high_edge, value, u_ring.last_taken_edge);

          // Zero until the first snapshot, then the core's running totals
          for (int read_index = 0; read_index < 8; read_index++) begin
            read_counter(3 + read_index % 3, value);
            read_status(0, value);
          end
          wait_ring(8);
          read_status(-1, value);
          if (value[0] !== 1'b0)
            fail("core_in_reset still reads 1 well after the ring reset");
          read_counter(3, value);
          read_counter(4, value);
          read_counter(5, value);
          if (value == 0)
            fail("add_count reads 0 after the ring reset although adds are running");
          wait_ring(20);
        end
        stop = 1'b1;
      end
    join

    u_ring.background = 0;
    drain();
    verify_range(BASE, WORDS_USED);
  endtask

  // Registers, hop counts, counters, sticky errors and a core reset, over the ring
  task automatic test_ring();
    logic [31:0] value;
    realtime     taken;
    ring_result_t result;
    int unsigned loads_before;
    int unsigned stores_before;
    int unsigned adds_before;

    store_range(0, 512);
    drain();
    wait_cycles(400);

    // Every register at rest
    for (int register = 0; register < 16; register++) begin
      u_ring.read(register, value, taken);
      case (register)
        0: if (value !== IDENTITY) fail($sformatf("identity reads %h", value));
        1: begin
          if (value !== 32'h0000_0002)
            fail($sformatf("status reads %h at rest, expected 00000002", value));
        end
        3, 4, 5: begin
          if (!counter_allowed(register, value, taken))
            fail($sformatf("register %0d reads %0d at rest", register, value));
        end
        default: if (value !== 0) fail($sformatf("register %0d reads %h", register, value));
      endcase
    end
    read_counter(4, value);
    if (value !== 512)
      fail($sformatf("store_count reads %0d after 512 stores", value));

    // Hop counts
    u_ring.transfer(u_ring.packet(1'b0, 0, 0, 32'h1234_5678), result);
    if (result.packet !== u_ring.packet(1'b0, 127, 0, IDENTITY))
      fail($sformatf("hop-zero read came out as %h", result.packet));
    u_ring.transfer(u_ring.packet(1'b0, 1, 0, 32'h1234_5678), result);
    if (result.packet !== u_ring.packet(1'b0, 0, 0, 32'h1234_5678))
      fail($sformatf("hop-one read came out as %h", result.packet));
    u_ring.transfer(u_ring.packet(1'b0, 127, 1, 32'h0BAD_F00D), result);
    if (result.packet !== u_ring.packet(1'b0, 126, 1, 32'h0BAD_F00D))
      fail($sformatf("hop-127 read came out as %h", result.packet));
    u_ring.transfer(u_ring.packet(1'b1, 0, 9, 32'hCAFE_0009), result);
    if (result.packet !== u_ring.packet(1'b1, 127, 9, 32'hCAFE_0009))
      fail($sformatf("hop-zero write came out as %h", result.packet));

    // Counters after known traffic, with illegal ops that count nowhere
    loads_before = scoreboard.load_count;
    stores_before = scoreboard.store_count;
    adds_before = scoreboard.add_count;
    for (int instruction = 0; instruction < 6; instruction++) begin
      for (int lane = 0; lane < 32; lane++)
        if (rng.chance(70))
          random_lane(lane, 30, 30, instruction == 3 ? 10 : 0, 0, 512);
      if (instruction == 3)
        traffic.lane(31, 3'd5, rng.below(512), 32'd0);
      traffic.issue(atu_traffic::PACK_RANDOM);
    end
    drain();
    wait_ring(14);
    read_counter(3, value);
    if (value !== scoreboard.load_count)
      fail($sformatf("load_count %0d, expected %0d", value, scoreboard.load_count));
    read_counter(4, value);
    if (value !== scoreboard.store_count)
      fail($sformatf("store_count %0d, expected %0d", value, scoreboard.store_count));
    read_counter(5, value);
    if (value !== scoreboard.add_count)
      fail($sformatf("add_count %0d, expected %0d", value, scoreboard.add_count));
    $display("counters: %0d loads, %0d stores, %0d adds in the known traffic",
             scoreboard.load_count - loads_before, scoreboard.store_count - stores_before,
             scoreboard.add_count - adds_before);

    // Illegal op, then an age mismatch
    read_status(2'b01, value);
    age_mismatch_allowed = 1'b1;
    traffic.lane(0, OP_LOAD, 17, 32'd0);
    traffic.lane(5, OP_ADD, 18, rng.float_near(-3, 3));
    traffic.lane(6, OP_STORE, 19, rng.float_near(-3, 3));
    traffic.break_age();
    traffic.issue(atu_traffic::PACK_DENSE);
    drain();
    age_mismatch_allowed = 1'b0;
    wait_ring(14);
    read_status(2'b11, value);

    // Writes to read-only and unused registers change nothing, and clear no flag
    for (int register = 0; register < 16; register++)
      if (register != 2)
        u_ring.write(register, rng.word32() | 32'h0000_000C);
    u_ring.read(0, value, taken);
    if (value !== IDENTITY)
      fail($sformatf("identity reads %h after writes", value));
    read_counter(4, value);
    if (value !== scoreboard.store_count)
      fail($sformatf("store_count reads %0d after writes to it", value));
    for (int register = 6; register < 16; register++) begin
      u_ring.read(register, value, taken);
      if (value !== 0)
        fail($sformatf("register %0d reads %h after a write", register, value));
    end
    read_status(2'b11, value);

    // A clear that reaches the next station is not taken here
    u_ring.transfer(u_ring.packet(1'b1, 1, 2, 32'h0000_000C), result);
    if (result.packet !== u_ring.packet(1'b1, 0, 2, 32'h0000_000C))
      fail($sformatf("hop-one write came out as %h", result.packet));
    read_status(2'b11, value);
    u_ring.write(2, 32'h0000_0004);
    read_status(2'b10, value);
    u_ring.read(2, value, taken);
    if (value !== 0)
      fail($sformatf("error_clear reads %h", value));
    u_ring.write(2, 32'h0000_0008);
    read_status(2'b00, value);

    // Ages that differ in one bit only, each bit in turn
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      age_mismatch_allowed = 1'b1;
      traffic.lane(1, OP_LOAD, 20 + bit_index, 32'd0);
      traffic.lane(4, OP_ADD, 28 + bit_index, rng.float_near(-3, 3));
      traffic.lane(7, OP_STORE, 36 + bit_index, rng.float_near(-3, 3));
      traffic.break_age(6'(1 << bit_index));
      traffic.issue(atu_traffic::PACK_NATURAL);
      drain();
      age_mismatch_allowed = 1'b0;
      wait_ring(14);
      read_status(2'b10, value);
      u_ring.write(2, 32'h0000_0008);
      read_status(2'b00, value);
    end

    // Idle while beats flow, then at rest
    conflict_free(1'b1);
    store_range(1024, 2048);
    wait_cycles(120);
    u_ring.read(1, value, taken);
    if (busy_over(taken - SNAPSHOT_NS - 10.0 * clk_period, taken) && value[1] !== 1'b0)
      fail("idle reads 1 in the middle of sustained traffic");
    wait_accepted();
    conflict_free(1'b0);
    drain();
    wait_cycles(400);
    read_status(0, value);
    if (value[1] !== 1'b1)
      fail("idle reads 0 long after the last request");

    // Core reset with reads running over the ring, and a sticky flag across it
    traffic.lane(0, 3'd6, 3, 32'd0);
    traffic.lane(1, OP_LOAD, 4, 32'd0);
    traffic.issue(atu_traffic::PACK_DENSE);
    drain();
    wait_ring(14);
    read_status(2'b01, value);
    for (int instruction = 0; instruction < 8; instruction++) begin
      for (int lane = 0; lane < 32; lane++)
        random_lane(lane, 40, 30, 0, 0, 512);
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    traffic.queue[3].core_reset = 60;
    fork
      begin
        wait_accepted();
      end
      begin
        for (int read_index = 0; read_index < 36; read_index++) begin
          if (read_index % 4 == 0)
            read_status(2'b01, value);
          else
            read_counter(2 + read_index % 4, value);
        end
      end
    join
    drain();
    $display("core reset under ring reads: R %0d, X %0d", reset_low_edge, reset_high_edge);

    // Known traffic after the release
    for (int lane = 0; lane < 24; lane++)
      traffic.lane(lane, lane < 5 ? OP_LOAD : lane < 12 ? OP_STORE : OP_ADD, 600 + lane,
                   rng.float_near(-3, 3));
    traffic.issue(atu_traffic::PACK_DENSE);
    drain();
    wait_ring(14);
    read_counter(3, value);
    if (value !== scoreboard.load_count)
      fail($sformatf("load_count %0d after the core reset, expected %0d", value,
                     scoreboard.load_count));
    read_counter(4, value);
    if (value !== scoreboard.store_count)
      fail($sformatf("store_count %0d after the core reset, expected %0d", value,
                     scoreboard.store_count));
    read_counter(5, value);
    if (value !== scoreboard.add_count)
      fail($sformatf("add_count %0d after the core reset, expected %0d", value,
                     scoreboard.add_count));
    read_status(2'b01, value);
    u_ring.write(2, 32'h0000_000C);
    read_status(2'b00, value);
  endtask

  // Replay of a beat file from the reference model, checked against its
  // returns. Every word is stored before it is used, so each pass gives the
  // same returns. Ages are renumbered to go on from the bench's own.
  task automatic replay_cases(string beat_file, string return_file, int passes);
    localparam int MAX_BEATS = 4096;
    beat_t        beats [MAX_BEATS];
    logic [255:0] model_returns [MAX_BEATS];
    int           beat_count;
    int           return_count;
    int           handle;

    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = '0;
      model_returns[index] = '1;
    end
    handle = $fopen(beat_file, "r");
    if (handle == 0) begin
      fail($sformatf("%s is missing", beat_file));
      return;
    end
    $fclose(handle);
    $readmemh(beat_file, beats);
    $readmemh(return_file, model_returns);

    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count] != '0)
      beat_count++;
    return_count = 0;
    while (return_count < MAX_BEATS && model_returns[return_count] !== '1)
      return_count++;
    $display("%s: %0d beats, %0d returns", beat_file, beat_count, return_count);

    for (int pass = 0; pass < passes; pass++) begin
      logic [5:0] file_age;

      returned_beats.delete();
      expected_beats.delete();
      recording_returns = 1'b1;
      for (int index = 0; index < beat_count; index++) begin
        atu_traffic::queued_beat_t entry;
        logic [5:0] beat_age;

        entry.beat = beats[index];
        for (int slot = 0; slot < SLOTS; slot++)
          if (entry.beat[slot].valid)
            beat_age = entry.beat[slot].age;
        if (index != 0 && beat_age != file_age)
          traffic.age++;
        file_age = beat_age;
        for (int slot = 0; slot < SLOTS; slot++)
          entry.beat[slot].age = traffic.age;

        // Back to back, one idle cycle between beats, two, and random gaps
        entry.gap = (pass < 3) ? pass : rng.chance(60) ? 0 : rng.range(1, 4);
        entry.timed = 1'b0;
        entry.core_reset = 0;
        entry.mark = -1;
        traffic.queue.push_back(entry);
      end
      traffic.age++;
      drain();
      recording_returns = 1'b0;

      if (returned_beats.size() != return_count)
        fail($sformatf("pass %0d: %0d returns, the model gives %0d", pass, returned_beats.size(),
                       return_count));
      for (int index = 0; index < return_count && index < returned_beats.size(); index++) begin
        if (expected_beats[index] !== model_returns[index])
          fail($sformatf("return %0d: testbench scoreboard %h, model %h", index,
                         expected_beats[index], model_returns[index]));
        if (returned_beats[index] !== model_returns[index])
          fail($sformatf("pass %0d, return %0d: design %h, model %h", pass, index,
                         returned_beats[index], model_returns[index]));
      end
    end
  endtask

  // FP32 corner cases against the reference model
  task automatic test_fp_corners();
    localparam int MAX_VECTORS = 4096;
    logic [95:0] vectors [MAX_VECTORS];
    int          checked;

    // The scoreboard's adder against the model's
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = '1;
    $readmemh("tests/cases/fp_add_vectors.hex", vectors);
    checked = 0;
    for (int index = 0; index < MAX_VECTORS && vectors[index] !== '1; index++) begin
      logic [31:0] sum;
      sum = fp32_add(vectors[index][95:64], vectors[index][63:32]);
      if (sum !== vectors[index][31:0])
        fail($sformatf("scoreboard adds %h + %h = %h, model %h", vectors[index][95:64],
                       vectors[index][63:32], sum, vectors[index][31:0]));
      checked++;
    end
    $display("%0d add vectors checked against the model", checked);
    if (checked == 0)
      fail("no add vectors read");

    replay_cases("tests/cases/fp_corners_beats.hex",
                 signed_zero ? "tests/cases/fp_corners_returns_signed_zero.hex"
                             : "tests/cases/fp_corners_returns.hex", 1);
  endtask

  // Random mixed traffic with bank and word conflicts, then full sort windows
  task automatic test_random();
    localparam int BASE = 10000;
    localparam int POOL = 512;
    int hot [64];

    for (int index = 0; index < 64; index++)
      hot[index] = BASE + rng.below(POOL);
    store_range(BASE, POOL);
    drain();
    junk_fields = 1'b1;

    for (int instruction = 0; instruction < 400; instruction++) begin
      int density;
      int max_gap;
      atu_traffic::packing_t packing;

      density = rng.chance(20) ? 100 : rng.range(5, 80);
      for (int quad = 0; quad < 8; quad++) begin
        int quad_word;
        quad_word = rng.chance(70) ? hot[rng.below(64)] : BASE + rng.below(POOL);
        for (int leaf = 0; leaf < 4; leaf++) begin
          logic [31:0] data;
          logic [2:0]  op;
          int          word;
          if (!rng.chance(density))
            continue;
          data = rng.chance(3) ? rng.word32() : rng.float_near(-10, 10);
          op = random_op(30, 20, 2);
          word = rng.chance(60) ? quad_word : hot[rng.below(64)];
          traffic.lane(4 * quad + leaf, op, word, data);
        end
      end
      packing = atu_traffic::packing_t'(rng.below(4));
      max_gap = rng.chance(70) ? 0 : 2;
      if (traffic.active_lanes() != 0)
        traffic.issue(packing, rng.below(max_gap + 1), max_gap);
    end
    drain();
    junk_fields = 1'b0;
    verify_range(BASE, POOL);

    window_stress(160);
  endtask

  // One quad of a window stress beat, mostly on the bank's hot word at
  // bank_base. A whole quad is a group of lanes 0 and 3 with adds, loads or
  // stores between them. The others are a group split by a load or store, a
  // writer with loads behind it, or loose requests that also reach the cold
  // words above the hot one.
  function automatic void window_quad(int first_lane, int bank_base, bit whole);
    int shape;

    shape = rng.below(100);
    if (whole) begin
      traffic.lane(first_lane, OP_ADD, bank_base, rng.float_near(-3, 3));
      for (int leaf = 1; leaf < 3; leaf++) begin
        int pick;
        logic [2:0] op;
        pick = rng.below(100);
        op = (pick < 40) ? OP_ADD : (pick < 90) ? OP_LOAD : OP_STORE;
        traffic.lane(first_lane + leaf, op, bank_base, rng.float_near(-3, 3));
      end
      traffic.lane(first_lane + 3, OP_ADD, bank_base, rng.float_near(-3, 3));
    end else if (shape < 45) begin
      int split;
      logic [2:0] op;
      split = rng.range(1, 2);
      for (int leaf = 0; leaf < split; leaf++)
        traffic.lane(first_lane + leaf, OP_ADD, bank_base, rng.float_near(-3, 3));
      op = rng.chance(20) ? OP_STORE : OP_LOAD;
      traffic.lane(first_lane + split, op, bank_base, rng.float_near(-3, 3));
      traffic.lane(first_lane + split + 1, OP_ADD, bank_base, rng.float_near(-3, 3));
      if (split == 1 && rng.chance(70))
        traffic.lane(first_lane + 3, OP_LOAD, bank_base, 32'd0);
    end else if (shape < 70) begin
      logic [2:0] op;
      op = rng.chance(20) ? OP_STORE : OP_ADD;
      traffic.lane(first_lane, op, bank_base, rng.float_near(-3, 3));
      for (int leaf = 1; leaf < 4; leaf++)
        if (rng.chance(85))
          traffic.lane(first_lane + leaf, OP_LOAD, bank_base, 32'd0);
    end else begin
      for (int leaf = 0; leaf < 4; leaf++) begin
        int word;
        logic [2:0] op;
        if (!rng.chance(80))
          continue;
        op = random_op(45, 15);
        word = rng.chance(40) ? bank_base + 8 * rng.range(1, WINDOW_COLD_WORDS) : bank_base;
        traffic.lane(first_lane + leaf, op, word, rng.float_near(-3, 3));
      end
    end
  endfunction

  // Sort windows held full, one pair of banks at a time. Every instruction is
  // a single beat of eight lanes on one bank, and banks b and b+4 take turns.
  // Each of the two slices then receives a request in every cycle it has a
  // credit for, and as most requests wait on the hot word, its window fills
  // to all 24 entries and stays there. In the second half of each bank's beats
  // every quad is whole, which keeps groups in fixed blocks of entries and
  // brings leaders with their followers onto the top entries too.
  task automatic window_stress(int beats_per_bank);
    localparam int BASE = 11008;
    localparam int WORDS = 8 * (1 + WINDOW_COLD_WORDS);
    int first_cycle;
    int first_beat;

    store_range(BASE, WORDS);
    drain();

    first_cycle = cycle;
    first_beat = scoreboard.beat_count;
    for (int pair = 0; pair < 4; pair++) begin
      for (int beat = 0; beat < 2 * beats_per_bank; beat++) begin
        int bank;
        int first_lane;
        bank = pair + 4 * (beat % 2);
        first_lane = 8 * rng.below(4);
        while (traffic.active_lanes() == 0) begin
          window_quad(first_lane, BASE + bank, beat >= beats_per_bank);
          window_quad(first_lane + 4, BASE + bank, beat >= beats_per_bank);
        end
        traffic.issue(atu_traffic::PACK_NATURAL);
      end
      drain();
    end
    $display("window stress: %0d beats in %0d cycles", scoreboard.beat_count - first_beat,
             cycle - first_cycle);
    verify_range(BASE, WORDS);
  endtask

  // Counterexamples of the protocol models, replayed
  task automatic test_counterexamples();
    replay_cases("tests/cases/model_counterexamples_beats.hex",
                 signed_zero ? "tests/cases/model_counterexamples_returns_signed_zero.hex"
                             : "tests/cases/model_counterexamples_returns.hex", 6);
  endtask
