// Lane request port with two beat slots of eight entries each.
// An accepted beat is written whole into a free beat slot and stays there
// until the arbiter has sent every legal entry, so each lane slot holds up to
// two entries. The quad tagger reads the stored beat and marks each add with
// the leaves of its group, on the way to the crossbar. The eight req_ready
// flops all load one condition, which is that after the coming edge at most
// one beat is held and the collector still has a free slot for the next beat.
// The port also counts accepted requests by op and reports illegal ops and
// mixed ages to the ring.
module atu_req_port
  import atu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     rst_q,
  input  logic                                     scan_en,

  // Lane requests
  input  logic [LANE_SLOTS-1:0]                    req_valid,
  output logic [LANE_SLOTS-1:0]                    req_ready,
  input  logic [LANE_SLOTS-1:0][31:0]              req_data,
  input  logic [LANE_SLOTS-1:0][15:0]              req_addr,
  input  logic [LANE_SLOTS-1:0][2:0]               req_op,
  input  logic [LANE_SLOTS-1:0][4:0]               req_lane,
  input  logic [LANE_SLOTS-1:0][5:0]               req_age,

  // Beat state and grants
  input  logic [1:0][LANE_SLOTS-1:0]               sent,
  input  logic [1:0]                               beat_done,
  output logic [1:0][LANE_SLOTS-1:0]               pending,
  output logic [1:0]                               held_next,

  // Stored entries
  output logic [1:0][LANE_SLOTS-1:0][1:0]          entry_op,
  output logic [1:0][LANE_SLOTS-1:0][2:0]          entry_bank,
  output logic [1:0][LANE_SLOTS-1:0][WORD_BITS-1:0] entry_word,
  output logic [1:0][LANE_SLOTS-1:0][31:0]         entry_data,
  output logic [1:0][LANE_SLOTS-1:0][1:0]          entry_leaf,
  output logic [1:0][LANE_SLOTS-1:0]               entry_last,
  output logic [1:0][2:0]                          beat_collector,

  // Return collector
  input  logic [2:0]                               collector_tail,
  input  logic                                     collector_room_one,
  input  logic                                     collector_room_two,
  output logic                                     alloc,
  output logic [LANE_SLOTS-1:0]                    alloc_loads,

  // Ring counters and events
  output logic [31:0]                              load_count,
  output logic [31:0]                              store_count,
  output logic [31:0]                              add_count,
  output logic                                     illegal_event,
  output logic                                     age_event,
  output logic                                     empty
);

  localparam int BEATS = 2;

  logic [LANE_SLOTS-1:0] is_load;
  logic [LANE_SLOTS-1:0] is_store;
  logic [LANE_SLOTS-1:0] is_add;
  logic [LANE_SLOTS-1:0] legal;
  logic [LANE_SLOTS-1:0] accepted;
  logic                  accept;
  logic                  accepted_legal;
  logic                  age_mismatch;

  logic [BEATS-1:0]                 free;
  logic [BEATS-1:0]                 write_slot;
  logic [BEATS-1:0]                 beat_clk;
  logic [BEATS-1:0][LANE_SLOTS-1:0] pending_next;
  logic                             beat_room;
  logic                             collector_room;
  logic                             ready_next;

  logic [LANE_SLOTS-1:0] new_loads;
  logic [LANE_SLOTS-1:0] new_stores;
  logic [LANE_SLOTS-1:0] new_adds;

  function automatic logic [31:0] ones(input logic [LANE_SLOTS-1:0] bits);
    ones = '0;
    for (int i = 0; i < LANE_SLOTS; i++) begin
      ones = ones + 32'(bits[i]);
    end
  endfunction

  // Op decode
  always_comb begin
    for (int i = 0; i < LANE_SLOTS; i++) begin
      is_load[i]  = req_op[i] == OP_LOAD;
      is_store[i] = req_op[i] == OP_STORE;
      is_add[i]   = req_op[i] == OP_ADD;
    end
  end

  assign legal    = is_load | is_store | is_add;
  assign accepted = req_valid & req_ready;
  assign accept   = |accepted;

  // Age check over the accepted slots
  always_comb begin
    age_mismatch = 1'b0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      logic some_one;
      logic some_zero;
      some_one  = 1'b0;
      some_zero = 1'b0;
      for (int i = 0; i < LANE_SLOTS; i++) begin
        some_one  = some_one | (accepted[i] & req_age[i][bit_index]);
        some_zero = some_zero | (accepted[i] & ~req_age[i][bit_index]);
      end
      age_mismatch = age_mismatch | (some_one & some_zero);
    end
  end

  // Beat slot to write
  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      free[b] = ~|pending[b];
    end
    write_slot[0] = free[0];
    write_slot[1] = free[1] & ~free[0];
  end

  // Pending entries
  always_comb begin
    accepted_legal = |(accepted & legal);
    for (int b = 0; b < BEATS; b++) begin
      pending_next[b] = (pending[b] & ~sent[b]) | ({LANE_SLOTS{write_slot[b]}} & accepted & legal);
      held_next[b]    = ~beat_done[b] | (write_slot[b] & accepted_legal);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Entry storage
  // A free beat slot loads the request bus every cycle, so its clock gate
  // depends only on flops and the late request inputs reach the entries
  // without logic. The pending bits decide what was accepted.
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    atu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[b]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[b])
    );

    logic [LANE_SLOTS-1:0]                valid;
    logic [LANE_SLOTS-1:0][2:0]           op;
    logic [LANE_SLOTS-1:0][2:0]           bank;
    logic [LANE_SLOTS-1:0][WORD_BITS-1:0] word;
    logic [LANE_SLOTS-1:0][31:0]          data;
    logic [LANE_SLOTS-1:0][4:0]           lane;
    logic [2:0]                           collector_slot;

    logic [LANE_SLOTS-1:0]                 add;
    logic [LANE_SLOTS-1:0][LANE_SLOTS-1:0] same_group;
    logic [LANE_SLOTS-1:0]                 last;

    always_ff @(posedge beat_clk[b]) begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        valid[i] <= req_valid[i];
        op[i]    <= req_op[i];
        bank[i]  <= req_addr[i][4:2];
        word[i]  <= req_addr[i][15:5];
        data[i]  <= req_data[i];
        lane[i]  <= req_lane[i];
      end
      collector_slot <= collector_tail;
    end

    // Quad tagger
    // The marks are worked out from the stored beat in every cycle and reach
    // the crossbar beside the grant, which keeps the compares off the request
    // inputs without holding adds back a cycle. The slot keeps valid and the
    // whole op for this, because a free slot loads the bus whatever it holds.
    always_comb begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        add[i] = valid[i] & (op[i] == OP_ADD);
      end
      for (int i = 0; i < LANE_SLOTS; i++) begin
        for (int j = 0; j < LANE_SLOTS; j++) begin
          same_group[i][j] = add[i] & add[j]
                             & (lane[i][4:2] == lane[j][4:2])
                             & (word[i] == word[j])
                             & (bank[i] == bank[j]);
        end
      end
    end

    // The last flag goes to the group's highest slot, which holds its highest
    // leaf because lanes rise with the slot index.
    always_comb begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        last[i] = add[i];
        for (int j = 0; j < LANE_SLOTS; j++) begin
          if (j > i && same_group[i][j]) begin
            last[i] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        entry_op[b][i]   = op[i][1:0];
        entry_leaf[b][i] = lane[i][1:0];
      end
    end

    assign entry_bank[b]     = bank;
    assign entry_word[b]     = word;
    assign entry_data[b]     = data;
    assign entry_last[b]     = last;
    assign beat_collector[b] = collector_slot;
  end

  // Collector slot for a beat with loads
  assign alloc_loads = accepted & is_load;
  assign alloc       = |alloc_loads;

  // Ready for the next edge
  // Both outcomes of this edge's acceptance are prepared before the request
  // inputs arrive, and the late inputs only pick one, to keep req_valid off a
  // long path.
  always_comb begin
    beat_room      = accept ? &beat_done : |beat_done;
    collector_room = alloc ? collector_room_two : collector_room_one;
    ready_next     = rst_n & rst_q & beat_room & collector_room;
  end

  always_ff @(posedge clk) begin
    req_ready <= {LANE_SLOTS{ready_next}};
  end

  // Accepted requests by op, counted one edge later
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      new_loads     <= '0;
      new_stores    <= '0;
      new_adds      <= '0;
      illegal_event <= 1'b0;
      age_event     <= 1'b0;
    end else begin
      new_loads     <= alloc_loads;
      new_stores    <= accepted & is_store;
      new_adds      <= accepted & is_add;
      illegal_event <= |(accepted & ~legal);
      age_event     <= age_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_count  <= '0;
      store_count <= '0;
      add_count   <= '0;
    end else begin
      load_count  <= load_count + ones(new_loads);
      store_count <= store_count + ones(new_stores);
      add_count   <= add_count + ones(new_adds);
    end
  end

  assign empty = ~|pending;

endmodule
