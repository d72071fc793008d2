// Accumulate loop of the slice. Each quad sum is added to the newest value of
// its word in three stages: operand select and alignment, significand add with
// leading-zero anticipation, then normalization and rounding into the result
// register that the slice writes to the bank. A result is back at the operand
// select for the group three cycles behind, so one word retires a group every
// three cycles while other words' groups fill the slots in between.
//
// The record covers the write shown on write_* in the group's stage-one cycle,
// which the bank takes at the edge that ends that cycle, and the writes shown
// in the RECORD_DEPTH-1 cycles before it. RECORD_DEPTH therefore counts the
// edges from the group's bank read, whose own write the read misses, to the
// end of its stage one, which makes five when the read is one edge after issue
// and stage one ends five edges after issue. Every older writer of the word is
// then in the record or already in grp_mem, and when the op three slots ahead
// is an add the result register shows the same write as write_*.
module atu_accumulate #(
  parameter int RECORD_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grp_valid,
  input  logic [10:0] grp_word,
  input  logic [31:0] grp_sum,
  input  logic [31:0] grp_mem,
  input  logic        write_valid,
  input  logic [10:0] write_word,
  input  logic [31:0] write_data,
  output logic        result_valid,
  output logic [10:0] result_word,
  output logic [31:0] result_data
);

  import atu_fp_pkg::*;

  // Sources ahead of memory, newest first: the result register, the write
  // port, then the registered record positions
  localparam int SOURCES = RECORD_DEPTH + 1;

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

  logic        align_valid_q;
  logic [10:0] align_word_q;
  fp_aligned_t aligned_q;

  fp_sum_t     partial;
  logic        sum_valid_q;
  logic [10:0] sum_word_q;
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
    source_valid[0] = result_valid;
    source_word[0] = result_word;
    source_data[0] = result_data;
    source_valid[1] = write_valid;
    source_word[1] = write_word;
    source_data[1] = write_data;
    for (int k = 0; k < RECORD_DEPTH - 1; k++) begin
      source_valid[k+2] = history_valid[k];
      source_word[k+2] = history_word[k];
      source_data[k+2] = history_data[k];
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
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= grp_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_word_q <= grp_word;
    aligned_q <= aligned;
  end

  // Stage 2: significand add
  always_comb begin
    partial = fp_add_significands(aligned_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= align_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_word_q <= align_word_q;
    partial_q <= partial;
  end

  // Stage 3: normalize and round into the result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_word <= sum_word_q;
    result_data <= fp_round(partial_q);
  end

endmodule
