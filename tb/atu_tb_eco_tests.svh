// Directed runs of the two ECO changes, included into atu_tb

  task automatic test_eco(string name);
    case (name)
      "signed_zero":  test_signed_zero();
      "credit_stall": test_credit_stall();
      "credit_marks": test_credit_marks();
      "revision": begin
        test_signed_zero();
        test_credit_stall();
        test_credit_marks();
      end
      default:        fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Revision of the credit rule, as the model's --credit-eco
  function automatic bit credit_revision();
    return $test$plusargs("credit_eco");
  endfunction

  // Partial quads of -0 on words that hold -0 or +0, one group for each
  // pattern of present leaves. The base feeds +0 for an absent leaf, so a
  // partial group sums to +0 and a word of -0 ends at +0. The signed-zero
  // revision passes the leaves through and the word keeps -0. A whole quad,
  // and every word that holds +0, end the same in both.
  task automatic test_signed_zero();
    localparam int BASE = 13056;
    localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;
    localparam logic [31:0] PLUS_ZERO = 32'h0000_0000;
    int          words [$];
    logic [31:0] expected [int];
    int          minus_results;
    string       revision;

    // Words in pairs, -0 first, on consecutive banks
    for (int present = 1; present < 16; present++) begin
      for (int start = 0; start < 2; start++) begin
        int word;
        word = BASE + 2 * (present - 1) + start;
        traffic.lane(words.size(), OP_STORE, word, start == 0 ? MINUS_ZERO : PLUS_ZERO);
        words.push_back(word);
        if (start == 0 && (present == 4'hF || signed_zero))
          expected[word] = MINUS_ZERO;
        else
          expected[word] = PLUS_ZERO;
      end
    end
    traffic.issue(atu_traffic::PACK_NATURAL);
    drain();

    // One quad per word, eight words an instruction
    for (int index = 0; index < words.size(); index++) begin
      int present;
      present = index / 2 + 1;
      for (int leaf = 0; leaf < 4; leaf++)
        if (present[leaf])
          traffic.lane(4 * (index % 8) + leaf, OP_ADD, words[index], MINUS_ZERO);
      if (index % 8 == 7 || index == words.size() - 1)
        traffic.issue(atu_traffic::PACK_NATURAL);
    end
    drain();

    observed.delete();
    load_words(words);
    drain();
    minus_results = 0;
    revision = signed_zero ? "signed-zero" : "base";
    foreach (words[index]) begin
      int word;
      word = words[index];
      if (!observed.exists(word)) begin
        fail($sformatf("word %h was not read back", word));
        continue;
      end
      if (observed[word] === MINUS_ZERO)
        minus_results++;
      if (observed[word] !== expected[word])
        fail($sformatf("leaves %b of -0 on a word of %s0 left %h, expected %h in the %s revision",
                       4'(index / 2 + 1), index % 2 == 0 ? "-" : "+", observed[word],
                       expected[word], revision));
    end
    $display("signed zero: %0d groups, %0d words end at -0 (%s revision)", words.size(),
             minus_results, revision);
  endtask

  // Words of bank 0 for the credit runs
  localparam int CREDIT_BASE = 14080;
  localparam int CREDIT_V = CREDIT_BASE;
  localparam int CREDIT_W = CREDIT_BASE + 8;
  localparam int CREDIT_X = CREDIT_BASE + 16;
  localparam int CREDIT_Y = CREDIT_BASE + 24;

  int credit_mark = 1000;

  // Two instructions of 32 lanes on one bank. The first alternates stores and
  // loads of word W, so each load waits for the store before it to land and
  // the window fills with requests that leave about one every five cycles.
  // The second goes on with W on the lanes below the probe, has an add to V
  // (an earlier add of the instruction to the bank) or a store to V on lane
  // 0, and holds the probe, a quad of four adds to X or one add to Y, alone in
  // its last beat. A load of X follows as the next instruction, and holds the
  // port with the probe's beat, so a third instruction on the next bank is
  // taken only once the probe's adds have gone to the slice. The cycles run
  // from the acceptance of the first beat to that of the third instruction.
  // The probe sits in the fourth beat of its instruction, or in the third with
  // a short second instruction, which puts it in the other beat slot of the
  // port.
  task automatic credit_probe(bit earlier_add, bit whole_quad, output int cycles,
                              input int bank = 0, input bit early_beat = 1'b0);
    int first_beat;
    int mark_first;
    int mark_after;
    int probe_lane;
    int word_v;
    int word_w;
    int word_x;
    int word_y;

    mark_first = credit_mark;
    mark_after = credit_mark + 1;
    credit_mark += 2;
    probe_lane = early_beat ? 16 : 24;
    word_v = CREDIT_V + bank;
    word_w = CREDIT_W + bank;
    word_x = CREDIT_X + bank;
    word_y = CREDIT_Y + bank;

    for (int lane = 0; lane < 32; lane++)
      traffic.lane(lane, lane % 2 ? OP_LOAD : OP_STORE, word_w, rng.float_near(-2, 2));
    first_beat = traffic.queue.size();
    traffic.issue(atu_traffic::PACK_NATURAL);
    traffic.queue[first_beat].mark = mark_first;

    traffic.lane(0, earlier_add ? OP_ADD : OP_STORE, word_v, rng.float_near(-2, 2));
    for (int lane = 1; lane < probe_lane; lane++)
      traffic.lane(lane, lane % 2 ? OP_STORE : OP_LOAD, word_w, rng.float_near(-2, 2));
    if (whole_quad) begin
      for (int lane = probe_lane; lane < probe_lane + 4; lane++)
        traffic.lane(lane, OP_ADD, word_x, rng.float_near(-2, 2));
    end else begin
      traffic.lane(probe_lane, OP_ADD, word_y, rng.float_near(-2, 2));
    end
    traffic.issue(atu_traffic::PACK_NATURAL);

    traffic.lane(0, OP_LOAD, word_x, 32'd0);
    traffic.issue(atu_traffic::PACK_NATURAL);
    traffic.lane(1, OP_LOAD, CREDIT_BASE + (bank + 1) % 8, 32'd0);
    traffic.issue(atu_traffic::PACK_NATURAL);
    mark_last(mark_after);
    drain();

    if (!mark_accept_edge.exists(mark_first) || !mark_accept_edge.exists(mark_after)) begin
      fail("credit probe: acceptance not recorded");
      cycles = 0;
      return;
    end
    cycles = mark_accept_edge[mark_after] - mark_accept_edge[mark_first];
  endtask

  // Digest of every return, to compare the revisions' results from their logs
  function automatic logic [31:0] return_digest();
    logic [31:0] digest;
    digest = 32'h1234_5678;
    foreach (returned_beats[index])
      for (int slot = 0; slot < SLOTS; slot++)
        digest = {digest[30:0], digest[31]} ^ returned_beats[index][32 * slot +: 32];
    return digest;
  endfunction

  // A quad of four adds to bank 0 that meets a full window. In the base the
  // leaves go in as credits come back, and the open group waits in the window
  // for its last leaf. In the credit revision the first add of the
  // instruction waits in the port until four entries are free, and the quad
  // enters whole, a few cycles later. The same quad after an earlier add of
  // its instruction to the bank is not marked and times alike in both.
  task automatic test_credit_stall();
    int    first_cycles;
    int    later_cycles;
    string rule;

    store_range(CREDIT_BASE, 64);
    drain();

    recording_returns = 1'b1;
    returned_beats.delete();
    expected_beats.delete();
    credit_probe(1'b0, 1'b1, first_cycles);
    credit_probe(1'b1, 1'b1, later_cycles);
    verify_range(CREDIT_BASE, 64);
    recording_returns = 1'b0;

    credit_banks();

    $display("FIGURE credit_first_quad_cycles %0d", first_cycles);
    $display("FIGURE credit_later_quad_cycles %0d", later_cycles);
    rule = credit_revision() ? "four-credit" : "base";
    $display("credit stall: %0d returns, digest %h (%s rule)", returned_beats.size(),
             return_digest(), rule);

    if (credit_revision() && first_cycles <= later_cycles)
      fail($sformatf("first quad of the instruction took %0d cycles, a later one %0d: not held for four credits",
                     first_cycles, later_cycles));
    if (!credit_revision() && first_cycles != later_cycles)
      fail($sformatf("first quad of the instruction took %0d cycles, a later one %0d, under the base rule",
                     first_cycles, later_cycles));
  endtask

  // A lone add probe on every bank, in both beat slots, first of its
  // instruction to the bank and after an earlier add of the instruction there
  task automatic credit_banks();
    int    first_cycles;
    int    later_cycles;
    string rule;

    rule = credit_revision() ? "four-credit" : "base";
    for (int bank = 0; bank < 8; bank++) begin
      for (int early = 0; early < 2; early++) begin
        credit_probe(1'b0, 1'b0, first_cycles, bank, early[0]);
        credit_probe(1'b1, 1'b0, later_cycles, bank, early[0]);
        if (verbose)
          $display("credit banks: bank %0d, probe in beat %0d, first add %0d cycles, later add %0d",
                   bank, early ? 2 : 3, first_cycles, later_cycles);
        if (credit_revision() ? first_cycles < later_cycles + 3 : first_cycles != later_cycles)
          fail($sformatf("bank %0d, probe in beat %0d: first add %0d cycles, later add %0d (%s rule)",
                         bank, early ? 2 : 3, first_cycles, later_cycles, rule));
      end
    end
    verify_range(CREDIT_BASE, 64);
  endtask

  // Design review R9. Two instructions of one warp with the same age, 64
  // instructions apart with no add to bank 0 between them, must each be
  // marked, as must an instruction after a run of others. Marking shows only
  // in timing, so each probe is timed against one whose add is not the first
  // of its instruction to the bank.
  task automatic test_credit_marks();
    int         unmarked;
    int         probes [3];
    logic [5:0] probe_age;
    string      names [3] = '{"first of age", "same age 64 later", "next instruction"};
    string      verdict;

    store_range(CREDIT_BASE, 64);
    store_range(CREDIT_BASE + 64, 512);
    drain();

    credit_probe(1'b1, 1'b0, unmarked);

    probe_age = traffic.age;
    credit_probe(1'b0, 1'b0, probes[0]);

    // Instructions of one store each, none of them on bank 0, until the age
    // comes round to the probe's again
    for (int instruction = 0; traffic.age != probe_age; instruction++) begin
      traffic.lane(0, OP_STORE, CREDIT_BASE + 64 + 8 * instruction + 1 + instruction % 7,
                   rng.float_near(-2, 2));
      traffic.issue(atu_traffic::PACK_NATURAL);
    end
    drain();
    credit_probe(1'b0, 1'b0, probes[1]);
    credit_probe(1'b0, 1'b0, probes[2]);
    verify_range(CREDIT_BASE, 64 + 512);

    $display("credit marks: unmarked add %0d cycles", unmarked);
    foreach (probes[index]) begin
      bit held;
      held = probes[index] >= unmarked + 3;
      verdict = held ? "held for four credits" : "sent on one credit";
      $display("credit marks: %s, %0d cycles, %s", names[index], probes[index], verdict);
      if (credit_revision() && !held)
        fail($sformatf("add of the %s case not marked as a new instruction", names[index]));
      if (!credit_revision() && probes[index] != unmarked)
        fail($sformatf("add of the %s case took %0d cycles, %0d under the base rule",
                       names[index], probes[index], unmarked));
    end
  endtask
