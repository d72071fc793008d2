// Mixed-op beats under full sort windows, timed for the credit rule, included into atu_tb

  // Pool of the run: a hot word and three cold ones on each of banks 0 and 1
  localparam int MIXED_BASE = 12288;
  localparam int MIXED_INSTRUCTIONS = 96;

  function automatic int mixed_word(int bank, bit hot);
    int cold;
    cold = rng.range(1, 3);
    return MIXED_BASE + bank + (hot ? 0 : 8 * cold);
  endfunction

  // One quad of a mixed instruction, on one bank. Most quads put a load or
  // store ahead of adds to the same word, which is where the two rules mark
  // different requests.
  function automatic void mixed_quad(int first_lane);
    int bank;
    int word;
    int shape;

    bank = rng.below(2);
    word = mixed_word(bank, rng.chance(70));
    shape = rng.below(100);
    for (int leaf = 0; leaf < 4; leaf++) begin
      logic [2:0]  op;
      logic [31:0] data;
      int          lane_word;
      lane_word = word;
      if (shape < 40)
        op = leaf != 0 ? OP_ADD : rng.chance(60) ? OP_LOAD : OP_STORE;
      else if (shape < 60)
        op = OP_ADD;
      else if (shape < 80)
        op = rng.chance(70) ? OP_LOAD : OP_STORE;
      else if (rng.chance(80)) begin
        op = random_op(40, 20);
        lane_word = mixed_word(bank, rng.chance(50));
      end else
        continue;
      data = rng.float_near(-3, 3);
      traffic.lane(first_lane + leaf, op, lane_word, data);
    end
  endfunction

  // Requests that each credit rule would hold for four credits, counted from
  // the queued beats of one instruction. The built rule takes the first
  // request of an add-carrying beat to each bank that no earlier add-carrying
  // beat of the instruction reached. The rule as specified takes the first add
  // of the instruction to each bank.
  int mixed_marks_same;
  int mixed_marks_built_only;
  int mixed_marks_first_add_only;

  function automatic void count_marks(int first_beat);
    bit seen [8];
    bit added [8];

    foreach (seen[bank]) begin
      seen[bank] = 1'b0;
      added[bank] = 1'b0;
    end
    for (int index = first_beat; index < traffic.queue.size(); index++) begin
      beat_t beat;
      bit    adds;
      bit    reached [8];

      beat = traffic.queue[index].beat;
      adds = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        adds |= beat[slot].valid && beat[slot].op == OP_ADD;
      foreach (reached[bank])
        reached[bank] = 1'b0;

      for (int slot = 0; slot < SLOTS; slot++) begin
        int bank;
        bit built;
        bit first_add;
        if (!beat[slot].valid)
          continue;
        bank = bank_of_word(int'(word_of(beat[slot].addr)));
        built = adds && !reached[bank] && !seen[bank];
        first_add = beat[slot].op == OP_ADD && !added[bank];
        reached[bank] = 1'b1;
        if (beat[slot].op == OP_ADD)
          added[bank] = 1'b1;
        if (built && first_add)
          mixed_marks_same++;
        else if (built)
          mixed_marks_built_only++;
        else if (first_add)
          mixed_marks_first_add_only++;
      end
      if (adds)
        foreach (reached[bank])
          seen[bank] |= reached[bank];
    end
  endfunction

  // Instructions of one to four beats whose quads fall on banks 0 and 1, mostly
  // on the two hot words, so both sort windows fill and the credit counters
  // run low. A last beat loads every word of the pool and returns once all
  // earlier writes have landed. Every load is checked by the scoreboard.
  task automatic test_credit_mixed();
    int    first_mark;
    int    last_mark;
    int    end_mark;
    int    accept_cycles;
    int    total_cycles;
    int    beats;
    string rule;

    first_mark = 2000;
    last_mark = 2001;
    end_mark = 2002;
    mixed_marks_same = 0;
    mixed_marks_built_only = 0;
    mixed_marks_first_add_only = 0;

    store_range(MIXED_BASE, 32);
    drain();

    beats = traffic.queue.size();
    for (int instruction = 0; instruction < MIXED_INSTRUCTIONS; instruction++) begin
      int first_beat;
      int quads;
      first_beat = traffic.queue.size();
      quads = 2 * rng.range(1, 4);
      while (traffic.active_lanes() == 0)
        for (int quad = 0; quad < quads; quad++)
          mixed_quad(4 * quad);
      traffic.issue(atu_traffic::PACK_NATURAL);
      count_marks(first_beat);
    end
    traffic.queue[beats].mark = first_mark;
    mark_last(last_mark);
    beats = traffic.queue.size() - beats;

    for (int bank = 0; bank < 2; bank++)
      for (int cold = 0; cold < 4; cold++)
        traffic.lane(4 * bank + cold, OP_LOAD, MIXED_BASE + bank + 8 * cold, 32'd0);
    traffic.issue(atu_traffic::PACK_NATURAL);
    mark_last(end_mark);
    drain();
    verify_range(MIXED_BASE, 32);

    if (!mark_accept_edge.exists(first_mark) || !mark_accept_edge.exists(last_mark)
        || !mark_return_edge.exists(end_mark)) begin
      fail("credit mixed: acceptance or return of a timed beat not recorded");
      return;
    end
    accept_cycles = mark_accept_edge[last_mark] - mark_accept_edge[first_mark];
    total_cycles = mark_return_edge[end_mark] - mark_accept_edge[first_mark];
    rule = credit_revision() ? "four-credit" : "base";
    $display("credit mixed: %0d instructions, %0d beats, marks on the same request %0d, built rule only %0d, first add only %0d",
             MIXED_INSTRUCTIONS, beats, mixed_marks_same, mixed_marks_built_only,
             mixed_marks_first_add_only);
    $display("credit mixed: %0d cycles to the last acceptance, %0d to the last return, %0.2f per instruction (%s rule)",
             accept_cycles, total_cycles, real'(total_cycles) / real'(MIXED_INSTRUCTIONS), rule);
    $display("FIGURE credit_mixed_accept_cycles %0d", accept_cycles);
    $display("FIGURE credit_mixed_cycles %0d", total_cycles);
  endtask
