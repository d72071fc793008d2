// Unit testbench of atu_sort_window: every grant against a model of entry age
`timescale 1ns/1ps
module atu_sort_window_unit_tb;

  import atu_pkg::*;

  localparam int DEPTH       = WINDOW_DEPTH;
  localparam int WRITE_DELAY = 9;
  localparam int PAIRS       = DEPTH * (DEPTH - 1) / 2;
    localparam int BLOCK_CYCLES = 200;
  localparam int ERROR_LIMIT  = 20;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;

  logic                         in_valid = 1'b0;
  logic [1:0]                   in_op = SOP_LOAD;
  logic [10:0]                  in_word = '0;
  logic [31:0]                  in_data = '0;
  logic [5:0]                   in_tag = '0;
  logic [1:0]                   in_leaf = '0;
  logic                         in_last = 1'b0;

  logic [WRITE_DELAY-1:1]       pending_writer;
  logic [WRITE_DELAY-1:1][10:0] pending_word;

  logic                         read_enable;
  logic [10:0]                  read_word;
  logic                         issue_load;
  logic                         issue_store;
  logic                         issue_add;
  logic [10:0]                  issue_word;
  logic [5:0]                   issue_tag;
  logic [3:0]                   issue_present;
  logic [3:0][31:0]             issue_operand;
  logic [2:0]                   credit;

  atu_sort_window #(
    .WRITE_DELAY (WRITE_DELAY)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_op          (in_op),
    .in_word        (in_word),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_leaf        (in_leaf),
    .in_last        (in_last),
    .pending_writer (pending_writer),
    .pending_word   (pending_word),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .issue_load     (issue_load),
    .issue_store    (issue_store),
    .issue_add      (issue_add),
    .issue_word     (issue_word),
    .issue_tag      (issue_tag),
    .issue_present  (issue_present),
    .issue_operand  (issue_operand),
    .credit         (credit)
  );

  always #0.5 clk = ~clk;

  // Writers in flight
  // Stages 1 to 8 hold the window's own stores and groups as the slice's op
  // pipeline does. The bench adds writers of its own in free stages to make
  // loads and groups wait for longer than the window alone would.
  logic [WRITE_DELAY-1:2]       stage_writer;
  logic [WRITE_DELAY-1:2][10:0] stage_word;
  logic [WRITE_DELAY-1:1]       extra_writer = '0;
  logic [WRITE_DELAY-1:1][10:0] extra_word = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_writer <= '0;
    end else begin
      stage_writer <= {stage_writer[WRITE_DELAY-2:2], issue_store | issue_add};
    end
    stage_word <= {stage_word[WRITE_DELAY-2:2], issue_word};
  end

  always_comb begin
    for (int k = 1; k < WRITE_DELAY; k++) begin
      logic own;
      logic [10:0] own_word;
      own = (k == 1) ? (issue_store | issue_add) : stage_writer[k];
      own_word = (k == 1) ? issue_word : stage_word[k];
      pending_writer[k] = own | extra_writer[k];
      pending_word[k] = own ? own_word : extra_word[k];
    end
  end

  // Age model
  // Each allocation takes the next stamp, and the lowest stamp among the
  // eligible entries is the one that must be granted.
  longint unsigned stamp [DEPTH];
  longint unsigned next_stamp = 1;
  int unsigned     decided [DEPTH][DEPTH];
  int              errors = 0;
  longint          cycle = 0;
  longint          checked = 0;
  longint          contested = 0;
  longint          occupancy_sum = 0;
  longint          full_cycles = 0;
  int              most_eligible = 0;

  function automatic string pair_name(int older_entry, int younger_entry);
    int low;
    int high;
    low = (older_entry < younger_entry) ? older_entry : younger_entry;
    high = (older_entry < younger_entry) ? younger_entry : older_entry;
    return $sformatf("pair (%0d, %0d), %0d older", low, high, older_entry);
  endfunction

  function automatic int oldest_eligible(logic [DEPTH-1:0] eligible);
    int oldest;
    oldest = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (eligible[i] && (oldest < 0 || stamp[i] < stamp[oldest]))
        oldest = i;
    end
    return oldest;
  endfunction

  // Grant check
  // Signals are read at the rising edge before the registers take their new
  // values, so they are those of the cycle that ends there.
  always @(posedge clk) begin
    logic [DEPTH-1:0] eligible;
    logic [DEPTH-1:0] grant;
    logic [DEPTH-1:0] allocate;
    logic [DEPTH-1:0] valid;
    int               oldest;
    int               eligible_count;

    eligible = dut.eligible;
    grant = dut.grant;
    allocate = dut.allocate;
    valid = dut.valid;

    if (rst_n) begin
      cycle++;
      occupancy_sum += $countones(valid);
      if (&valid)
        full_cycles++;
      if (dut.insert && allocate == '0)
        $fatal(1, "cycle %0d: request in a full window, the bench overfilled it", cycle);
      if ((allocate & valid) != '0)
        $fatal(1, "cycle %0d: entries %b allocated while valid", cycle, allocate & valid);

      oldest = oldest_eligible(eligible);
      eligible_count = $countones(eligible);
      if (eligible_count > most_eligible)
        most_eligible = eligible_count;

      if (oldest < 0) begin
        if (grant != '0) begin
          errors++;
          $error("cycle %0d: grant %b with no entry eligible", cycle, grant);
        end
      end else begin
        checked++;
        if (eligible_count > 1)
          contested++;
        for (int i = 0; i < DEPTH; i++) begin
          if (eligible[i] && i != oldest)
            decided[oldest][i]++;
        end

        if (grant != (DEPTH'(1) << oldest)) begin
          int wrong;
          wrong = -1;
          if ($onehot(grant)) begin
            wrong = $clog2(grant);
          end else begin
            for (int i = 0; i < DEPTH; i++) begin
              if (wrong < 0 && eligible[i] && dut.older[oldest][i])
                wrong = i;
            end
          end
          errors++;
          if (wrong >= 0) begin
            $error("cycle %0d: grant %b, oldest eligible entry %0d, %s misjudged", cycle, grant,
                   oldest, pair_name(oldest, wrong));
          end else begin
            $error("cycle %0d: grant %b, oldest eligible entry %0d", cycle, grant, oldest);
          end
        end
      end

      if (errors >= ERROR_LIMIT)
        $fatal(1, "%0d wrong grants, run stopped", errors);

      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          stamp[i] = next_stamp;
          next_stamp++;
        end
      end
    end
  end

  // Traffic
  typedef struct {
    logic [1:0]  op;
    logic [10:0] word;
    logic [1:0]  leaf;
    logic        last;
  } request_t;

  request_t queue[$];
  int       hot_words;
  int       load_share;
  int       store_share;
  int       send_share;
  int       extra_share;
  logic [5:0] tag = '0;

  // Words of the hot pool are far apart, so a random word outside the pool
  // never matches one by chance.
  function automatic logic [10:0] pick_word();
    if ($urandom_range(99) < 90)
      return 11'(64 * $urandom_range(hot_words - 1));
    return 11'(64 * $urandom_range(31) + 1 + $urandom_range(62));
  endfunction

  // A group's leaves arrive one after another with the last leaf closing it
  task automatic queue_request();
    request_t request;
    int       draw;
    draw = $urandom_range(99);
    request.word = pick_word();
    request.leaf = '0;
    request.last = 1'b1;
    if (draw < load_share) begin
      request.op = SOP_LOAD;
      queue.push_back(request);
    end else if (draw < load_share + store_share) begin
      request.op = SOP_STORE;
      queue.push_back(request);
    end else begin
      int leaves;
      int order [4] = '{0, 1, 2, 3};
      order.shuffle();
      leaves = $urandom_range(1, 4);
      request.op = SOP_ADD;
      for (int k = 0; k < leaves; k++) begin
        request.leaf = 2'(order[k]);
        request.last = (k == leaves - 1);
        queue.push_back(request);
      end
    end
  endtask

  // Settings of a block of cycles
  // Half the blocks fill the window with requests on one to three words, three
  // in ten are looser random traffic and the rest let the window drain.
  task automatic choose_block(int block);
    int kind;
    kind = (block < 3) ? 1 : $urandom_range(9);
    if (kind < 5) begin
      hot_words = $urandom_range(1, 3);
      load_share = $urandom_range(45, 65);
      store_share = $urandom_range(25, 40);
      send_share = 100;
      extra_share = $urandom_range(70, 100);
    end else if (kind < 8) begin
      hot_words = $urandom_range(2, 8);
      load_share = $urandom_range(30, 60);
      store_share = $urandom_range(10, 30);
      send_share = $urandom_range(60, 100);
      extra_share = $urandom_range(0, 60);
    end else begin
      send_share = $urandom_range(0, 20);
      extra_share = 0;
    end
  endtask

  task automatic drive_cycle();
    @(negedge clk);
    extra_writer = {extra_writer[WRITE_DELAY-2:1], 1'b0};
    extra_word = {extra_word[WRITE_DELAY-2:1], 11'd0};
    if ($urandom_range(99) < extra_share) begin
      extra_writer[1] = 1'b1;
      extra_word[1] = 11'(64 * $urandom_range(hot_words - 1));
    end

    in_valid = 1'b0;
    if ($countones(dut.valid) < DEPTH && $urandom_range(99) < send_share) begin
      request_t request;
      if (queue.size() == 0)
        queue_request();
      request = queue.pop_front();
      in_valid = 1'b1;
      in_op = request.op;
      in_word = request.word;
      in_leaf = request.leaf;
      in_last = request.last;
      in_data = $urandom();
      in_tag = tag;
      tag++;
    end
  endtask

  // Pairs decided in both directions
  function automatic int pairs_covered();
    int covered;
    covered = 0;
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = a + 1; b < DEPTH; b++) begin
        if (decided[a][b] > 0 && decided[b][a] > 0)
          covered++;
      end
    end
    return covered;
  endfunction

  initial begin
    int seed;
    int blocks;
    int covered;
    int fewest;
    int fewest_older;
    int fewest_younger;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 500;
    for (int i = 0; i < DEPTH; i++) begin
      stamp[i] = 0;
      for (int j = 0; j < DEPTH; j++)
        decided[i][j] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int block = 0; block < blocks; block++) begin
      choose_block(block);
      repeat (BLOCK_CYCLES)
        drive_cycle();
    end

    // Finish the last group and let the window empty
    send_share = 100;
    extra_share = 0;
    while (queue.size() > 0)
      drive_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 500 && dut.valid != '0; wait_cycles++)
      @(negedge clk);
    if (dut.valid != '0) begin
      errors++;
      $error("window not empty after the drain: %b", dut.valid);
    end

    covered = pairs_covered();
    fewest = -1;
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = 0; b < DEPTH; b++) begin
        if (a != b && (fewest < 0 || decided[a][b] < fewest)) begin
          fewest = decided[a][b];
          fewest_older = a;
          fewest_younger = b;
        end
      end
    end

    $display("sort window: %0d cycles, %0d grants checked, %0d with two or more eligible, at most %0d eligible",
             cycle, checked, contested, most_eligible);
    $display("sort window: mean occupancy %0.1f of %0d, full in %0d cycles", real'(occupancy_sum) / cycle,
             DEPTH, full_cycles);
    $display("sort window: %0d of %0d pairs decided in both directions, fewest %0d (%s)", covered,
             PAIRS, fewest, pair_name(fewest_older, fewest_younger));
    $display("sort window: pair (7, 23) decided %0d times with 7 older, %0d with 23 older",
             decided[7][23], decided[23][7]);
    $display("sort window: pair (13, 15) decided %0d times with 13 older, %0d with 15 older",
             decided[13][15], decided[15][13]);

    for (int a = 0; a < DEPTH; a++) begin
      for (int b = a + 1; b < DEPTH; b++) begin
        if (decided[a][b] == 0 || decided[b][a] == 0)
          $error("pair (%0d, %0d) not decided in both directions (%0d older %0d times, %0d older %0d times)",
                 a, b, a, decided[a][b], b, decided[b][a]);
      end
    end

    if (errors == 0 && covered == PAIRS) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d wrong grants, %0d of %0d pairs decided in both directions", errors, covered,
             PAIRS);
    end
  end

endmodule
