// We add each quad sum to the newest value of its word in three stages: operand
// select and alignment, significand add, and normalization and rounding into the
// result register that the slice writes to the bank. A group issued at edge E reads
// the bank at E+1 and ends stage one at E+6, so its operand is the write on write_*
// in that cycle (landing at E+6), else the newest write shown in the five cycles
// before (landing at E+1 to E+5), else grp_mem. That misses nothing, because every op
// writes at E+9, a group issues at least three slots after any older store or group
// of its word, and a younger store waits for the group and lands at E+10 or later.
// The group three slots ahead has its result on write_* in that same cycle, so the
// result register is not a source of its own.
module atu_accumulate #(
  parameter int RECORD_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] grp_word,
  input  logic [31:0] grp_sum,
  input  logic [31:0] grp_mem,
  input  logic        write_valid,
  input  logic [10:0] write_word,
  input  logic [31:0] write_data,
  output logic [31:0] result_data
);

  import atu_fp_pkg::*;

  // Sources ahead of memory, newest first: the write port, then the registered
  // record positions
  localparam int SOURCES = RECORD_DEPTH;

  logic        history_valid [RECORD_DEPTH-1];
  logic [10:0] history_word [RECORD_DEPTH-1];
  logic [31:0] history_data [RECORD_DEPTH-1];

  logic        source_valid [SOURCES];
  logic [10:0] source_word [SOURCES];
  logic [31:0] source_data [SOURCES];
  logic [SOURCES-1:0] source_match;
  logic [SOURCES-1:0] source_pick;
  logic [31:0] operand;
  fp_aligned_t aligned;

  fp_aligned_t aligned_q;

  fp_sum_t     partial;
  fp_sum_t     partial_q;

  // Record of landed writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < RECORD_DEPTH - 1; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else begin
      history_valid[0] <= write_valid;
      for (int k = 1; k < RECORD_DEPTH - 1; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_word[0] <= write_word;
    history_data[0] <= write_data;
    for (int k = 1; k < RECORD_DEPTH - 1; k++) begin
      history_word[k] <= history_word[k-1];
      history_data[k] <= history_data[k-1];
    end
  end

  // Stage 1: operand select
  always_comb begin
    source_valid[0] = write_valid;
    source_word[0] = write_word;
    source_data[0] = write_data;
    for (int k = 0; k < RECORD_DEPTH - 1; k++) begin
      source_valid[k+1] = history_valid[k];
      source_word[k+1] = history_word[k];
      source_data[k+1] = history_data[k];
    end
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source_match[k] = source_valid[k] & (source_word[k] == grp_word);
    end
  end

  // One-hot pick of the newest match, memory when none matches
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source_pick[k] = source_match[k];
      for (int m = 0; m < k; m++) begin
        source_pick[k] = source_pick[k] & ~source_match[m];
      end
    end
  end

  always_comb begin
    operand = (|source_match) ? 32'd0 : grp_mem;
    for (int k = 0; k < SOURCES; k++) begin
      operand = operand | ({32{source_pick[k]}} & source_data[k]);
    end
  end

  // Stage 1: alignment
  always_comb begin
    aligned = fp_align(operand, grp_sum);
  end

  always_ff @(posedge clk) begin
    aligned_q <= aligned;
  end

  // Stage 2: significand add
  always_comb begin
    partial = fp_add_significands(aligned_q);
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Stage 3: normalize and round into the result register
  always_ff @(posedge clk) begin
    result_data <= fp_round(partial_q);
  end

endmodule
