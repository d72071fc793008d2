// Quad sum (a+b)+(c+d) over leaves 0 to 3, four stages
module atu_quad_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [3:0]       present,
  input  logic [3:0][31:0] leaf_data,
  output logic             out_valid,
  output logic [31:0]      sum
);

  logic [3:0][31:0] operand;
  logic [1:0][31:0] pair_sum;
  logic             pair_valid;

  // The second pair adder runs in step with the first, so its valid is left
  // unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             pair_valid_unused;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (operand[0]),
    .b         (operand[1]),
    .out_valid (pair_valid),
    .sum       (pair_sum[0])
  );

  atu_fp_add u_pair_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (operand[2]),
    .b         (operand[3]),
    .out_valid (pair_valid_unused),
    .sum       (pair_sum[1])
  );

  // Quad sum
  atu_fp_add u_quad (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pair_valid),
    .a         (pair_sum[0]),
    .b         (pair_sum[1]),
    .out_valid (out_valid),
    .sum       (sum)
  );

endmodule
