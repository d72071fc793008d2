// Quad sum (a+b)+(c+d) over leaves 0 to 3, four stages
module atu_quad_tree (
  input  logic             clk,
  input  logic [3:0]       present,
  input  logic [3:0][31:0] leaf_data,
  output logic [31:0]      sum
);

  logic [3:0][31:0] operand;
  logic [1:0][31:0] pair_sum;

  // Absent leaves
  // An absent leaf enters as +0. Its operand register was not loaded at issue,
  // so the zero must be forced here.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      operand[k] = present[k] ? leaf_data[k] : 32'h0000_0000;
    end
  end

  // Leaf pairs
  atu_fp_add u_pair_low (
    .clk       (clk),
    .a         (operand[0]),
    .b         (operand[1]),
    .sum       (pair_sum[0])
  );

  atu_fp_add u_pair_high (
    .clk       (clk),
    .a         (operand[2]),
    .b         (operand[3]),
    .sum       (pair_sum[1])
  );

  // Quad sum
  atu_fp_add u_quad (
    .clk       (clk),
    .a         (pair_sum[0]),
    .b         (pair_sum[1]),
    .sum       (sum)
  );

endmodule
