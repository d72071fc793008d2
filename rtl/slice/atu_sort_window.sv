// Sort window of the slice. Requests from the input register take a free entry
// unless they issue at once, and each cycle the oldest eligible load, store or
// complete quad group is issued to the bank and the issue register. A group is
// represented by its last leaf, which takes the group's place in the order, and
// its earlier leaves leave the window with it. Same-word dependences are found
// once, when a request is inserted, and kept as a vector of older entries.
module atu_sort_window #(
  parameter int DEPTH       = atu_pkg::WINDOW_DEPTH,
  parameter int WRITE_DELAY = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [1:0]                   in_op,
  input  logic [10:0]                  in_word,
  input  logic [31:0]                  in_data,
  input  logic [5:0]                   in_tag,
  input  logic [1:0]                   in_leaf,
  input  logic                         in_last,

  input  logic [WRITE_DELAY-1:1]       pending_writer,
  input  logic [WRITE_DELAY-1:1][10:0] pending_word,

  output logic                         read_enable,
  output logic [10:0]                  read_word,

  output logic                         issue_load,
  output logic                         issue_store,
  output logic                         issue_add,
  output logic [10:0]                  issue_word,
  output logic [5:0]                   issue_tag,
  output logic [3:0]                   issue_present,
  output logic [3:0][31:0]             issue_operand,
  output logic [2:0]                   credit
);

  import atu_pkg::*;

  // An add group issues at least SPACING slots after any writer of its word,
  // so that the writer is on the write port or in the accumulate record when
  // the group selects its operand. A load waits until the writer has landed.
  localparam int SPACING    = 3;
  localparam int WAIT_BITS  = $clog2(WRITE_DELAY);
  localparam int LOAD_WAIT  = WRITE_DELAY - 1;
  localparam int GROUP_WAIT = SPACING - 1;
  localparam int PAIRS      = DEPTH * (DEPTH - 1) / 2;

  // Entries
  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                entry_load;
  logic [DEPTH-1:0]                entry_store;
  logic [DEPTH-1:0]                entry_follower;
  logic [DEPTH-1:0][10:0]          entry_word;
  logic [DEPTH-1:0][31:0]          entry_data;
  logic [DEPTH-1:0][5:0]           entry_tag;
  logic [DEPTH-1:0][1:0]           entry_leaf;
  logic [DEPTH-1:0][DEPTH-1:0]     older_same;
  logic [DEPTH-1:0][WAIT_BITS-1:0] wait_count;
  logic [PAIRS-1:0]                age_order;

  logic [DEPTH-1:0]            entry_leader;
  logic [DEPTH-1:0]            live_issuer;
  logic [DEPTH-1:0]            live_writer;
  logic [DEPTH-1:0]            live_follower;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  logic                   in_load;
  logic                   in_store;
  logic                   in_add;
  logic                   in_leader;
  logic                   in_follower;
  logic [1:0]             in_leaf_used;
  logic [DEPTH-1:0]       in_match;
  logic [DEPTH-1:0]       in_older;
  logic                   in_blocked;
  logic [WRITE_DELAY-1:1] pending_hit;
  logic                   in_waits;
  logic                   in_eligible;

  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] grant;
  logic             grant_in;
  logic [DEPTH-1:0] member;
  logic [DEPTH-1:0] take;

  logic [3:0][DEPTH-1:0] leaf_select;
  logic [3:0]            in_leaf_select;
  logic [3:0]            present;
  logic [3:0][31:0]      operand;
  logic [5:0]            tag;
  logic                  take_load;
  logic                  take_store;
  logic                  take_add;

  logic                 insert;
  logic [DEPTH-1:0]     allocate;
  logic [DEPTH-1:0]     writer_hit;
  logic                 in_behind_writer;
  logic [WAIT_BITS-1:0] in_wait;

  // Entry kinds
  always_comb begin
    entry_leader  = ~(entry_load | entry_store | entry_follower);
    live_issuer   = valid & ~entry_follower;
    live_writer   = valid & (entry_store | entry_leader);
    live_follower = valid & entry_follower;
  end

  // Age order
  // One bit per pair of entries a < b is kept, set when a is older than b. Row
  // i of older marks the entries that are older than entry i.
  function automatic int pair(input int a, input int b);
    return a * DEPTH - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = age_order[pair(j, i)];
        end else if (j > i) begin
          older[i][j] = ~age_order[pair(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Request in the input register
  always_comb begin
    in_load      = (in_op == SOP_LOAD);
    in_store     = (in_op == SOP_STORE);
    in_add       = !in_load && !in_store;
    in_leader    = in_add && in_last;
    in_follower  = in_add && !in_last;
    in_leaf_used = in_add ? in_leaf : 2'd0;
  end

  // Older entries of the word that matter to the request
  // An add keeps the open leaves of its word as well, since they join its
  // group if it is the last leaf.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      in_match[j] = valid[j] && (entry_word[j] == in_word);
    end
    if (in_load) begin
      in_older = in_match & live_writer;
    end else if (in_store) begin
      in_older = in_match & live_issuer;
    end else begin
      in_older = in_match;
    end
    in_blocked = |(in_older & live_issuer);
  end

  // Writers issued but not yet landed
  always_comb begin
    for (int k = 1; k < WRITE_DELAY; k++) begin
      pending_hit[k] = pending_writer[k] && (pending_word[k] == in_word);
    end
    in_waits = (in_load && |pending_hit) || (in_leader && |pending_hit[SPACING-1:1]);
    in_eligible = in_valid && !in_follower && !in_blocked && !in_waits;
  end

  // Eligible entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = |(older_same[i] & live_issuer);
      eligible[i] = live_issuer[i] && !blocked[i] && (wait_count[i] == '0);
    end
  end

  // Oldest eligible first, the input register last
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = eligible[i] && !(|(eligible & older[i]));
    end
    grant_in = in_eligible && !(|eligible);
  end

  // Earlier leaves of the issued group
  // Every valid open leaf that is older and of the same word belongs to the
  // issuing group, because an older group of that word would still block it.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      member[i] = grant_in && in_older[i];
      for (int s = 0; s < DEPTH; s++) begin
        member[i] = member[i] || (grant[s] && older_same[s][i]);
      end
    end
    member = member & live_follower;
    take = grant | member;
  end

  // Issue select
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        leaf_select[k][i] = take[i] && (entry_leaf[i] == k[1:0]);
      end
      in_leaf_select[k] = grant_in && (in_leaf_used == k[1:0]);
      present[k] = |leaf_select[k] || in_leaf_select[k];
    end
  end

  always_comb begin
    operand   = '0;
    read_word = '0;
    tag       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        operand[k] = operand[k] | ({32{leaf_select[k][i]}} & entry_data[i]);
      end
      read_word = read_word | ({11{grant[i]}} & entry_word[i]);
      tag = tag | ({6{grant[i]}} & entry_tag[i]);
    end
    for (int k = 0; k < 4; k++) begin
      operand[k] = operand[k] | ({32{in_leaf_select[k]}} & in_data);
    end
    read_word = read_word | ({11{grant_in}} & in_word);
    tag = tag | ({6{grant_in}} & in_tag);

    take_load  = |(grant & entry_load) || (grant_in && in_load);
    take_store = |(grant & entry_store) || (grant_in && in_store);
    take_add   = |(grant & entry_leader) || (grant_in && in_leader);
    read_enable = take_load || take_add;
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_load  <= 1'b0;
      issue_store <= 1'b0;
      issue_add   <= 1'b0;
      credit      <= '0;
    end else begin
      issue_load  <= take_load;
      issue_store <= take_store;
      issue_add   <= take_add;
      credit      <= 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]);
    end
  end

  // Operand registers load only for leaves that are there, so the quad tree
  // inputs stay still on loads and idle cycles.
  always_ff @(posedge clk) begin
    issue_word    <= read_word;
    issue_tag     <= tag;
    issue_present <= present;
    for (int k = 0; k < 4; k++) begin
      if (present[k] && !take_load) begin
        issue_operand[k] <= operand[k];
      end
    end
  end

  // Free entry for the request, lowest index first
  always_comb begin
    insert = in_valid && !grant_in;
    for (int i = 0; i < DEPTH; i++) begin
      allocate[i] = insert && !valid[i];
      for (int j = 0; j < i; j++) begin
        allocate[i] = allocate[i] && valid[j];
      end
    end
  end

  // Wait after a writer of the same word
  // The request in the input register also counts the writers in the pending
  // stages and the one issuing from the window in this cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      writer_hit[i] = |(grant & older_same[i] & live_writer);
    end
    in_behind_writer = |(grant & in_match & live_writer);

    in_wait = '0;
    for (int k = WRITE_DELAY - 2; k >= 1; k--) begin
      if (pending_hit[k] && in_load) begin
        in_wait = WAIT_BITS'(LOAD_WAIT - k);
      end else if (pending_hit[k] && in_leader && k < GROUP_WAIT) begin
        in_wait = WAIT_BITS'(GROUP_WAIT - k);
      end
    end
    if (in_behind_writer && in_load) begin
      in_wait = WAIT_BITS'(LOAD_WAIT);
    end else if (in_behind_writer && in_leader) begin
      in_wait = WAIT_BITS'(GROUP_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= allocate | (valid & ~take);
    end
  end

  // Clock gates of the entries
  // Each entry's fields and wait count run on a clock of their own, enabled
  // when the entry is allocated or its wait count may change, and each entry's
  // dependence row and age row on one enabled when any entry is allocated, the
  // only cycles in which they change. An idle entry then takes no clock edge;
  // in shift mode scan_en opens every gate.
  logic [DEPTH-1:0]                entry_enable;
  logic [DEPTH-1:0]                entry_clk;
  logic [DEPTH-1:0]                row_clk;
  logic                            row_enable;
  logic [DEPTH-1:0][WAIT_BITS-1:0] wait_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        wait_next[i] = in_wait;
      end else if (writer_hit[i] && entry_load[i]) begin
        wait_next[i] = WAIT_BITS'(LOAD_WAIT);
      end else if (writer_hit[i] && entry_leader[i]) begin
        wait_next[i] = WAIT_BITS'(GROUP_WAIT);
      end else if (wait_count[i] != '0) begin
        wait_next[i] = wait_count[i] - 1'b1;
      end else begin
        wait_next[i] = wait_count[i];
      end
      entry_enable[i] = allocate[i] || (writer_hit[i] && (entry_load[i] || entry_leader[i]))
                        || (wait_count[i] != '0);
    end
    row_enable = |allocate;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    atu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    atu_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (allocate[i]) begin
        entry_load[i]     <= in_load;
        entry_store[i]    <= in_store;
        entry_follower[i] <= in_follower;
        entry_word[i]     <= in_word;
        entry_data[i]     <= in_data;
        entry_tag[i]      <= in_tag;
        entry_leaf[i]     <= in_leaf_used;
      end
      wait_count[i] <= wait_next[i];
    end

    // Dependence row
    // A new entry is younger than every other, so its column is cleared in all
    // rows as its own row is written.
    always_ff @(posedge row_clk[i]) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (allocate[i]) begin
          older_same[i][j] <= in_older[j];
        end else if (allocate[j]) begin
          older_same[i][j] <= 1'b0;
        end
      end
    end

    // Age row: the pairs (i, b) with b > i
    always_ff @(posedge row_clk[i]) begin
      for (int b = i + 1; b < DEPTH; b++) begin
        if (allocate[b]) begin
          age_order[pair(i, b)] <= 1'b1;
        end else if (allocate[i]) begin
          age_order[pair(i, b)] <= 1'b0;
        end
      end
    end
  end

endmodule
