// Unit testbench of atu_fp_add and atu_accumulate against generated vectors
module atu_fp_unit_tb;

  localparam int     MIN_PAIRS = 200_000;
  localparam int     MIN_PER_SOURCE = 1_000;
  localparam longint RESET_CYCLES = 6;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ADD = 2'd2;

  // Operand sources of a group, by the distance to its word's last writer.
  // The write port shows the writer three slots ahead and record position k
  // the one 3+k slots ahead, so memory serves from MEMORY_DISTANCE on.
  localparam int SOURCE_PORT_STORE = 0;
  localparam int SOURCE_PORT_GROUP = 1;
  localparam int SOURCE_RECORD = 2;
  localparam int RECORD_POSITIONS = 5;
  localparam int SOURCE_MEMORY = SOURCE_RECORD + RECORD_POSITIONS;
  localparam int MEMORY_DISTANCE = 4 + RECORD_POSITIONS;
  localparam int SOURCE_DOUBLE = SOURCE_MEMORY + 1;
  localparam int SOURCES = SOURCE_DOUBLE + 1;

  typedef struct packed {
    logic [1:0]  op;
    logic [10:0] word;
    logic [31:0] data;
    logic [31:0] expected;
  } slot_t;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= (cycle >= RESET_CYCLES - 1);
  end

  // Print the first mismatches and count them all
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Vector files
  logic [31:0] pair_a [$];
  logic [31:0] pair_b [$];
  logic [31:0] pair_sum [$];
  slot_t       trace [$];
  bit          loaded = 1'b0;
  longint      cycle_limit;

  initial begin
    string       pairs_file;
    string       trace_file;
    int          fd;
    int          fields;
    int          op;
    logic [10:0] word;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] s;
    slot_t       slot;

    if (!$value$plusargs("pairs=%s", pairs_file)) begin
      pairs_file = "build/unit/fp_pairs.txt";
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      trace_file = "build/unit/acc_trace.txt";
    end

    fd = $fopen(pairs_file, "r");
    if (fd == 0) begin
      $fatal(1, "BENCH FAIL: cannot open %s", pairs_file);
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h\n", a, b, s);
      if (fields == 3) begin
        pair_a.push_back(a);
        pair_b.push_back(b);
        pair_sum.push_back(s);
      end else if (fields > 0) begin
        $fatal(1, "BENCH FAIL: bad line %0d in %s", pair_a.size() + 1, pairs_file);
      end
    end
    $fclose(fd);

    fd = $fopen(trace_file, "r");
    if (fd == 0) begin
      $fatal(1, "BENCH FAIL: cannot open %s", trace_file);
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %h %h %h\n", op, word, a, s);
      if (fields == 4) begin
        slot.op = op[1:0];
        slot.word = word;
        slot.data = a;
        slot.expected = s;
        trace.push_back(slot);
      end else if (fields > 0) begin
        $fatal(1, "BENCH FAIL: bad line %0d in %s", trace.size() + 1, trace_file);
      end
    end
    $fclose(fd);

    if (pair_a.size() < MIN_PAIRS) begin
      $fatal(1, "BENCH FAIL: %0d pairs in %s, at least %0d needed",
             pair_a.size(), pairs_file, MIN_PAIRS);
    end
    $display("loaded %0d pairs and %0d accumulate slots", pair_a.size(), trace.size());
    cycle_limit = 2 * (longint'(pair_a.size()) + longint'(trace.size())) + 1000;
    loaded = 1'b1;
  end

  // Both streams end well inside twice their length
  always @(posedge clk) begin
    if (loaded && cycle > cycle_limit) begin
      $fatal(1, "BENCH FAIL: timeout after %0d cycles", cycle);
    end
  end

  // Adder
  logic        fp_in_valid;
  logic [31:0] fp_a;
  logic [31:0] fp_b;
  logic        fp_out_valid;
  logic [31:0] fp_sum;

  atu_fp_add u_fp_add (
    .clk       (clk),
    .a         (fp_a),
    .b         (fp_b),
    .sum       (fp_sum)
  );

  // The adder carries no valid, so the bench follows its two stages itself
  logic [1:0] fp_valid_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      fp_valid_line <= '0;
    end else begin
      fp_valid_line <= {fp_valid_line[0], fp_in_valid};
    end
  end

  assign fp_out_valid = fp_valid_line[1];

  int     fp_next = 0;
  int     fp_checked = 0;
  int     fp_sent_index [$];
  longint fp_sent_cycle [$];
  bit     fp_done = 1'b0;

  // Pairs with random bubbles, and noise during reset
  always @(posedge clk) begin
    if (!rst_n || cycle < RESET_CYCLES || !loaded) begin
      fp_in_valid <= (cycle < RESET_CYCLES - 1);
      fp_a <= $urandom;
      fp_b <= $urandom;
    end else if (fp_next < pair_a.size() && $urandom_range(9) != 0) begin
      fp_in_valid <= 1'b1;
      fp_a <= pair_a[fp_next];
      fp_b <= pair_b[fp_next];
      fp_sent_index.push_back(fp_next);
      fp_sent_cycle.push_back(cycle);
      fp_next <= fp_next + 1;
    end else begin
      fp_in_valid <= 1'b0;
      fp_a <= $urandom;
      fp_b <= $urandom;
    end
  end

  // A result is due two edges after its operands, and is sampled here at the
  // edge after that
  always @(posedge clk) begin
    if (cycle > RESET_CYCLES + 1 && fp_out_valid) begin
      if (fp_sent_index.size() == 0) begin
        fail("adder: out_valid without operands");
      end else begin
        int     index;
        longint sent;
        index = fp_sent_index.pop_front();
        sent = fp_sent_cycle.pop_front();
        if (cycle - sent != 3) begin
          fail($sformatf("adder: pair %0d came after %0d edges", index, cycle - sent - 1));
        end
        if (fp_sum !== pair_sum[index]) begin
          fail($sformatf("adder: %08h + %08h gave %08h, expected %08h",
                         pair_a[index], pair_b[index], fp_sum, pair_sum[index]));
        end
        fp_checked++;
      end
    end else if (cycle > RESET_CYCLES + 1 && fp_sent_index.size() != 0 && cycle - fp_sent_cycle[0] >= 3) begin
      fail($sformatf("adder: no result for pair %0d", fp_sent_index[0]));
      void'(fp_sent_index.pop_front());
      void'(fp_sent_cycle.pop_front());
    end
    if (!fp_done && loaded && fp_checked == pair_a.size()) begin
      fp_done <= 1'b1;
    end
  end

  // Accumulate loop inside a model of the slice's timing: issue at edge E,
  // bank read at E+1, stage one from E+5 to E+6, bank write at E+9
  logic [10:0] grp_word;
  logic [31:0] grp_sum;
  logic [31:0] grp_mem;
  logic        write_valid;
  logic [10:0] write_word;
  logic [31:0] write_data;
  logic [31:0] result_data;

  atu_accumulate u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .grp_word     (grp_word),
    .grp_sum      (grp_sum),
    .grp_mem      (grp_mem),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .result_data  (result_data)
  );

  slot_t       issued [9];
  logic [31:0] memory [2048];
  logic [31:0] read_data [5];
  logic        noise = 1'b1;
  logic [10:0] noise_word;
  logic [31:0] noise_data;
  int          acc_next = 0;
  int          acc_adds = 0;
  int          acc_checked = 0;
  bit          acc_done = 1'b0;

  // Last two writers of each word, to sort groups by operand source
  longint      last_write [2048];
  longint      prior_write [2048];
  logic        last_was_add [2048];
  int          source_count [SOURCES];

  initial begin
    for (int w = 0; w < 2048; w++) begin
      memory[w] = 32'd0;
      last_write[w] = -100;
      prior_write[w] = -100;
      last_was_add[w] = 1'b0;
    end
    for (int k = 0; k < 9; k++) begin
      issued[k] = '0;
    end
    for (int k = 0; k < SOURCES; k++) begin
      source_count[k] = 0;
    end
  end

  // Bank write port: add results straight from the result register
  always_comb begin
    grp_word = noise ? noise_word : issued[5].word;
    grp_sum = noise ? noise_data : issued[5].data;
    grp_mem = noise ? ~noise_data : read_data[4];
    write_valid = noise | (issued[8].op != IDLE);
    write_word = noise ? ~noise_word : issued[8].word;
    write_data = (issued[8].op == ADD) ? result_data : (noise ? noise_data : issued[8].data);
  end

  always @(posedge clk) begin
    slot_t slot;
    int    distance;
    int    prior_distance;

    noise <= (cycle < RESET_CYCLES - 1);
    noise_word <= 11'($urandom);
    noise_data <= $urandom;

    // Issue one slot a cycle once out of reset
    slot = '0;
    if (rst_n && cycle >= RESET_CYCLES && loaded && acc_next < trace.size()) begin
      slot = trace[acc_next];
      acc_next <= acc_next + 1;
      if (slot.op == ADD) begin
        acc_adds++;
        distance = int'(cycle - last_write[slot.word]);
        prior_distance = int'(cycle - prior_write[slot.word]);
        if (distance == 3) begin
          source_count[last_was_add[slot.word] ? SOURCE_PORT_GROUP : SOURCE_PORT_STORE]++;
        end else if (distance < MEMORY_DISTANCE) begin
          source_count[SOURCE_RECORD + distance - 4]++;
        end else begin
          source_count[SOURCE_MEMORY]++;
        end
        if (distance < MEMORY_DISTANCE && prior_distance < MEMORY_DISTANCE) begin
          source_count[SOURCE_DOUBLE]++;
        end
      end
      if (slot.op != IDLE) begin
        prior_write[slot.word] <= last_write[slot.word];
        last_write[slot.word] <= cycle;
        last_was_add[slot.word] <= (slot.op == ADD);
      end
    end
    issued[0] <= slot;
    for (int k = 1; k < 9; k++) begin
      issued[k] <= issued[k-1];
    end

    // Bank read one edge after issue, ahead of this edge's write
    read_data[0] <= memory[issued[0].word];
    for (int k = 1; k < 5; k++) begin
      read_data[k] <= read_data[k-1];
    end
    if (write_valid && !noise) begin
      memory[write_word] <= write_data;
    end

    // Each add is in the result register in the cycle of its write
    if (issued[8].op == ADD) begin
      if (result_data !== issued[8].expected) begin
        fail($sformatf("accumulate: word %03h got %08h, expected %08h (sum %08h)",
                       issued[8].word, result_data, issued[8].expected, issued[8].data));
      end
      acc_checked++;
    end

    if (!acc_done && loaded && acc_next == trace.size() && acc_checked == acc_adds) begin
      acc_done <= 1'b1;
    end
  end

  // Verdict
  always @(posedge clk) begin
    if (fp_done && acc_done) begin
      $display("adder: %0d pairs checked", fp_checked);
      $display("accumulate: %0d groups checked", acc_checked);
      $display("accumulate sources: write port with a store %0d, with a group %0d",
               source_count[SOURCE_PORT_STORE], source_count[SOURCE_PORT_GROUP]);
      $display("accumulate sources: record positions 1 to 5 %0d %0d %0d %0d %0d, memory %0d",
               source_count[SOURCE_RECORD], source_count[SOURCE_RECORD + 1],
               source_count[SOURCE_RECORD + 2], source_count[SOURCE_RECORD + 3],
               source_count[SOURCE_RECORD + 4], source_count[SOURCE_MEMORY]);
      $display("accumulate sources: two writers in the record %0d", source_count[SOURCE_DOUBLE]);
      for (int k = 0; k < SOURCES; k++) begin
        if (source_count[k] < MIN_PER_SOURCE) begin
          fail($sformatf("accumulate: operand source %0d used only %0d times", k, source_count[k]));
        end
      end
      if (errors != 0) begin
        $fatal(1, "BENCH FAIL: %0d errors", errors);
      end
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
