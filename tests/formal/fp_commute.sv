// Miter of the FP32 adder's function against itself with the operands swapped
module fp_commute_sum (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);
  import atu_fp_pkg::*;
  assign sum = fp_round(fp_add_significands(fp_align(a, b)));
endmodule

module fp_commute (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        differ
);
  logic [31:0] forward;
  logic [31:0] swapped;

  fp_commute_sum u_forward (.a(a), .b(b), .sum(forward));
  fp_commute_sum u_swapped (.a(b), .b(a), .sum(swapped));

  assign differ = forward != swapped;
endmodule
