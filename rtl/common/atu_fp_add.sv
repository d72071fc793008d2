// FP32 adder of the quad tree, round to nearest even, two stages. The first
// stage aligns the operands and adds the significands while it anticipates the
// leading zeros, and the second normalizes, rounds and packs into the output
// register. Denormals are taken and given as zero of their sign.
module atu_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  import atu_fp_pkg::*;

  fp_aligned_t aligned;
  fp_sum_t     partial;
  fp_sum_t     partial_q;

  // Align and add
  always_comb begin
    aligned = fp_align(a, b);
    partial = fp_add_significands(aligned);
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // Normalize and round
  always_ff @(posedge clk) begin
    sum <= fp_round(partial_q);
  end

endmodule
