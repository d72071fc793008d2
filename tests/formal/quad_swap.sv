// Quad tree against a copy of itself whose leaves 0 and 2, and 1 and 3, trade places
module quad_swap (
  input  logic             clk,
  input  logic [3:0]       present,
  input  logic [3:0][31:0] leaf_data,
  output logic             differ
);
  logic [3:0]       swapped_present;
  logic [3:0][31:0] swapped_data;
  logic [31:0]      straight_sum;
  logic [31:0]      swapped_sum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      swapped_present[k] = present[k ^ 2];
      swapped_data[k]    = leaf_data[k ^ 2];
    end
  end

  atu_quad_tree u_straight (
    .clk       (clk),
    .present   (present),
    .leaf_data (leaf_data),
    .sum       (straight_sum)
  );

  atu_quad_tree u_swapped (
    .clk       (clk),
    .present   (swapped_present),
    .leaf_data (swapped_data),
    .sum       (swapped_sum)
  );

  assign differ = straight_sum != swapped_sum;
endmodule
