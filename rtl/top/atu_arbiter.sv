// Request arbiter: beat order, one grant per slice and cycle, and credits.
// Each slice is sent the pending entry of the older beat first, and within a
// beat the lowest lane slot, so every slice sees its requests in (age, lane)
// order whatever the bank conflicts. A send needs a credit, which counts a
// free sort-window entry at the slice.
module atu_arbiter
  import atu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_q,
  input  logic                                  rst_n,

  // Stored beats
  input  logic [1:0][LANE_SLOTS-1:0]            pending,
  input  logic [1:0]                            held_next,
  input  logic [1:0][LANE_SLOTS-1:0][2:0]       entry_bank,

  // Grants
  output logic [SLICES-1:0][1:0][LANE_SLOTS-1:0] grant,
  output logic [1:0][LANE_SLOTS-1:0]            sent,
  output logic [1:0]                            beat_done,

  // Credits
  input  logic [SLICES-1:0][2:0]                return_credit,
  output logic                                  credits_full
);

  localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic                                    older;
  logic [SLICES-1:0][CREDIT_BITS-1:0]      credits;
  logic [SLICES-1:0]                       credit_ok;
  logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  wanted;
  logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  lowest;
  logic [SLICES-1:0][1:0]                  asks;
  logic [SLICES-1:0][1:0]                  beat_turn;
  logic [SLICES-1:0]                       send;

  // Beat order
  // older names the beat slot of the older beat. It moves to the other slot
  // when its own beat has left.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      older <= 1'b0;
    end else if (!held_next[older]) begin
      older <= ~older;
    end
  end

  // Credit rule
  // A send takes one credit. The credit ECO asks for four here when the
  // entry is the first add of its instruction to the bank.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credits[s] != '0;
    end
  end

  // Grant per slice
  // The lowest pending entry of both beats is found in parallel, and the
  // younger beat's is taken only when the older beat has none for the slice.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < LANE_SLOTS; i++) begin
          wanted[s][b][i] = pending[b][i] & (entry_bank[b][i] == 3'(s));
        end
        lowest[s][b] = wanted[s][b] & ~(wanted[s][b] - 1'b1);
        asks[s][b]   = |wanted[s][b];
      end
      beat_turn[s][0] = older ? ~asks[s][1] : 1'b1;
      beat_turn[s][1] = older ? 1'b1 : ~asks[s][0];
      for (int b = 0; b < 2; b++) begin
        grant[s][b] = lowest[s][b] & {LANE_SLOTS{beat_turn[s][b] & credit_ok[s]}};
      end
      send[s] = |grant[s];
    end
  end

  always_comb begin
    sent = '0;
    for (int s = 0; s < SLICES; s++) begin
      sent = sent | grant[s];
    end
  end

  // Beats that empty this cycle
  // A beat empties when no slice has two of its entries and every slice with
  // one grants it. This repeats what sent says, but from the requests rather
  // than the grants, which fan out across the crossbar. It feeds the ready
  // rule.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      beat_done[b] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        beat_done[b] = beat_done[b]
                       & ~|(wanted[s][b] & ~lowest[s][b])
                       & (~asks[s][b] | (beat_turn[s][b] & credit_ok[s]));
      end
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= CREDIT_BITS'(WINDOW_DEPTH);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] - CREDIT_BITS'(send[s]) + CREDIT_BITS'(return_credit[s]);
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credits_full = credits_full & (credits[s] == CREDIT_BITS'(WINDOW_DEPTH));
    end
  end

  // Checks
  // The checks also wait for the reset pin, because the registers start in any
  // state and rst_q can read high at the first edge before a reset has acted.
  for (genvar b = 0; b < 2; b++) begin : g_done_check
    done_matches_sent : assert property (@(posedge clk) disable iff (!rst_q || !rst_n) beat_done[b] == ~|(pending[b] & ~sent[b]));
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
    credit_bound : assert property (@(posedge clk) disable iff (!rst_q || !rst_n) credits[s] <= CREDIT_BITS'(WINDOW_DEPTH));
  end

endmodule
