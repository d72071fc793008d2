// Load return collector.
// Every accepted beat that holds a load takes the next of COLLECTOR_SLOTS beat
// slots in acceptance order, and its collector slot and lane slot travel with
// each load as the tag. Returned data lands in its slot by tag, and the oldest
// beat leaves through the ret_ flops in the cycle its last load comes back,
// taking data that arrives in that cycle straight from the return registers.
module atu_ret_collect
  import atu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_q,
  input  logic                             scan_en,

  // Allocation at acceptance
  input  logic                             alloc,
  input  logic [LANE_SLOTS-1:0]            alloc_loads,
  output logic [2:0]                       tail,
  output logic                             room_one,
  output logic                             room_two,

  // Return registers
  input  logic [SLICES-1:0]                return_valid,
  input  logic [SLICES-1:0][31:0]          return_data,
  input  logic [SLICES-1:0][TAG_BITS-1:0]  return_tag,

  // Load return port
  output logic                             ret_valid,
  output logic [LANE_SLOTS-1:0][31:0]      ret_data,

  output logic                             empty
);

  localparam int USED_BITS = $clog2(COLLECTOR_SLOTS + 1);

  logic [2:0]                                     head;
  logic [USED_BITS-1:0]                           used;
  logic [USED_BITS-1:0]                           used_with_alloc;
  logic [USED_BITS-1:0]                           used_without_alloc;
  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0]     load_lanes;
  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0]     waiting;
  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0][31:0] stored;

  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0]       arrive;
  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0][31:0] arrive_data;
  logic [COLLECTOR_SLOTS-1:0][LANE_SLOTS-1:0]       lane_clk;
  logic [SLICES-1:0]                                head_hit;
  logic [LANE_SLOTS-1:0]                            head_arrive;
  logic [LANE_SLOTS-1:0][31:0]                      head_bypass;
  logic [LANE_SLOTS-1:0][31:0]                      head_data;
  logic [LANE_SLOTS-1:0][31:0]                      ret_data_next;
  logic [COLLECTOR_SLOTS-1:0]                       tail_free;
  logic                                             release_head;
  logic                                             ret_clk;

  // Returns by tag
  always_comb begin
    arrive      = '0;
    arrive_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COLLECTOR_SLOTS; c++) begin
        for (int j = 0; j < LANE_SLOTS; j++) begin
          if (return_valid[s] && return_tag[s] == TAG_BITS'({3'(c), 3'(j)})) begin
            arrive[c][j]      = 1'b1;
            arrive_data[c][j] = arrive_data[c][j] | return_data[s];
          end
        end
      end
    end
  end

  // Load data storage
  for (genvar c = 0; c < COLLECTOR_SLOTS; c++) begin : g_slot
    for (genvar j = 0; j < LANE_SLOTS; j++) begin : g_lane
      atu_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrive[c][j]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[c][j])
      );

      logic [31:0] value;

      always_ff @(posedge lane_clk[c][j]) begin
        value <= arrive_data[c][j];
      end

      assign stored[c][j] = value;
    end
  end

  // Returns for the oldest beat
  // These are decoded apart from the full tag match because they feed the
  // ready rule, which is the late path of this unit.
  always_comb begin
    head_arrive = '0;
    head_bypass = '0;
    for (int s = 0; s < SLICES; s++) begin
      head_hit[s] = return_valid[s] && return_tag[s][5:3] == head;
      for (int j = 0; j < LANE_SLOTS; j++) begin
        if (head_hit[s] && return_tag[s][2:0] == 3'(j)) begin
          head_arrive[j] = 1'b1;
          head_bypass[j] = head_bypass[j] | return_data[s];
        end
      end
    end
  end

  // Release of the oldest beat
  assign release_head = (used != '0) && ((waiting[head] & ~head_arrive) == '0);

  // Free slot at the tail
  // It takes the load lanes of the request bus every cycle, which are zero
  // unless a beat with loads is accepted, so the late request inputs only
  // reach data pins here.
  always_comb begin
    for (int c = 0; c < COLLECTOR_SLOTS; c++) begin
      tail_free[c] = (tail == 3'(c)) && (used != USED_BITS'(COLLECTOR_SLOTS));
    end
  end

  // Occupancy, with the late alloc choosing between two prepared counts
  assign used_without_alloc = release_head ? used - 1'b1 : used;
  assign used_with_alloc    = release_head ? used : used + 1'b1;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head    <= '0;
      tail    <= '0;
      used    <= '0;
      waiting <= '0;
    end else begin
      if (release_head) begin
        head <= head + 3'd1;
      end
      if (alloc) begin
        tail <= tail + 3'd1;
      end
      used <= alloc ? used_with_alloc : used_without_alloc;
      for (int c = 0; c < COLLECTOR_SLOTS; c++) begin
        if (tail_free[c]) begin
          waiting[c] <= alloc_loads;
        end else begin
          waiting[c] <= waiting[c] & ~arrive[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTOR_SLOTS; c++) begin
      if (tail_free[c]) begin
        load_lanes[c] <= alloc_loads;
      end
    end
  end

  // Room after this edge's release, for the ready rule
  assign room_one = used < USED_BITS'(COLLECTOR_SLOTS) || release_head;
  assign room_two = used < USED_BITS'(COLLECTOR_SLOTS - 1) || (used == USED_BITS'(COLLECTOR_SLOTS - 1) && release_head);

  // Output data, with this cycle's returns bypassing the storage
  always_comb begin
    for (int j = 0; j < LANE_SLOTS; j++) begin
      head_data[j] = head_arrive[j] ? head_bypass[j] : stored[head][j];
      ret_data_next[j] = load_lanes[head][j] ? head_data[j] : '0;
    end
  end

  atu_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (release_head),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= ret_data_next;
  end

  always_ff @(posedge clk) begin
    ret_valid <= rst_n & rst_q & release_head;
  end

  assign empty = used == '0;

endmodule
