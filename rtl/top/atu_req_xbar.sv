// Request crossbar: for each slice a one-hot pick of one of the sixteen lane
// entries (two beats of eight lane slots) and the pipeline register that drives
// the slice's sreq_ pins. The register of slice s is placed opposite its pins.
module atu_req_xbar
  import atu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_q,

  // One-hot grant per slice over beat and lane slot
  input  logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]    grant,

  // Stored entries
  input  logic [1:0][LANE_SLOTS-1:0][1:0]           entry_op,
  input  logic [1:0][LANE_SLOTS-1:0][WORD_BITS-1:0] entry_word,
  input  logic [1:0][LANE_SLOTS-1:0][31:0]          entry_data,
  input  logic [1:0][LANE_SLOTS-1:0][1:0]           entry_leaf,
  input  logic [1:0][LANE_SLOTS-1:0]                entry_last,
  input  logic [1:0][2:0]                           beat_collector,

  // Slice request buses
  output logic [SLICES-1:0]                         sreq_valid,
  output logic [SLICES-1:0][1:0]                    sreq_op,
  output logic [SLICES-1:0][WORD_BITS-1:0]          sreq_word,
  output logic [SLICES-1:0][31:0]                   sreq_data,
  output logic [SLICES-1:0][TAG_BITS-1:0]           sreq_tag,
  output logic [SLICES-1:0][1:0]                    sreq_leaf,
  output logic [SLICES-1:0]                         sreq_last
);

  logic [SLICES-1:0]                send;
  logic [SLICES-1:0][1:0]           pick_op;
  logic [SLICES-1:0][WORD_BITS-1:0] pick_word;
  logic [SLICES-1:0][31:0]          pick_data;
  logic [SLICES-1:0][2:0]           pick_collector;
  logic [SLICES-1:0][2:0]           pick_lane;
  logic [SLICES-1:0][1:0]           pick_leaf;
  logic [SLICES-1:0]                pick_last;

  // Multiplexers
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      send[s]           = |grant[s];
      pick_op[s]        = '0;
      pick_word[s]      = '0;
      pick_data[s]      = '0;
      pick_collector[s] = '0;
      pick_lane[s]      = '0;
      pick_leaf[s]      = '0;
      pick_last[s]      = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < LANE_SLOTS; i++) begin
          if (grant[s][b][i]) begin
            pick_op[s]        = pick_op[s] | entry_op[b][i];
            pick_word[s]      = pick_word[s] | entry_word[b][i];
            pick_data[s]      = pick_data[s] | entry_data[b][i];
            pick_collector[s] = pick_collector[s] | beat_collector[b];
            pick_lane[s]      = pick_lane[s] | 3'(i);
            pick_leaf[s]      = pick_leaf[s] | entry_leaf[b][i];
            pick_last[s]      = pick_last[s] | entry_last[b][i];
          end
        end
      end
    end
  end

  // Slice registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sreq_valid <= '0;
    end else begin
      sreq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      sreq_op[s]     <= pick_op[s];
      sreq_word[s]   <= pick_word[s];
      sreq_data[s]   <= pick_data[s];
      sreq_tag[s]    <= {pick_collector[s], pick_lane[s]};
      sreq_leaf[s]   <= pick_leaf[s];
      sreq_last[s]   <= pick_last[s];
    end
  end

endmodule
