// Unit testbench of atu_quad_tree in either revision
`timescale 1ns/1ps
module atu_quad_tree_unit_tb;

  import atu_tb_pkg::*;

  localparam int          LATENCY = 4;
  localparam int          RANDOM_ROUNDS = 400;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  logic             clk = 1'b0;
  logic [3:0]       present = '0;
  logic [3:0][31:0] leaf_data = '0;
  logic [31:0]      sum;

  bit               signed_zero;
  string            revision;
  int               errors = 0;
  int               checked = 0;
  int               minus_sums = 0;

  logic [31:0]      in_expected;
  bit               in_valid = 1'b0;
  bit               in_directed;
  logic [31:0]      expected_pipe [LATENCY];
  bit               valid_pipe [LATENCY];
  bit               directed_pipe [LATENCY];
  logic [3:0]       present_pipe [LATENCY];

  atu_quad_tree dut (
    .clk       (clk),
    .present   (present),
    .leaf_data (leaf_data),
    .sum       (sum)
  );

  always #0.5 clk = ~clk;

  // The tree makes a NaN canonical and flushes a denormal where the model
  // passes a lone leaf through, and the accumulate adder does both anyway.
  function automatic logic [31:0] canonical(logic [31:0] value);
    if (value[30:23] == 8'hFF && value[22:0] != 0)
      return CANONICAL_NAN;
    if (value[30:23] == 8'h00)
      return {value[31], 31'd0};
    return value;
  endfunction

  // Leaves from the corners of FP32 and random normals
  function automatic logic [31:0] leaf_value();
    logic [31:0] corners [10] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8040_0000,
                                  32'h3F80_0000, 32'hBF80_0000, 32'h7F80_0000, 32'hFF80_0000,
                                  32'h7FA0_0000, 32'h3380_0000};
    logic [31:0] value;
    if ($urandom_range(99) < 40)
      return corners[$urandom_range(9)];
    value = $urandom();
    if (value[30:23] == 8'hFF)
      value[30] = 1'b0;
    return value;
  endfunction

  // One group a cycle, driven at the falling edge. An absent leaf's operand
  // is random, as an operand register that was not loaded.
  task automatic apply(logic [3:0] mask, logic [31:0] leaves [4], bit directed);
    @(negedge clk);
    present = mask;
    for (int k = 0; k < 4; k++)
      leaf_data[k] = mask[k] ? leaves[k] : $urandom();
    in_expected = canonical(quad_sum(leaves, mask, signed_zero));
    in_valid = 1'b1;
    in_directed = directed;
  endtask

  // Expected sums follow the tree's four register stages
  always @(posedge clk) begin
    expected_pipe[0] <= in_expected;
    valid_pipe[0] <= in_valid;
    directed_pipe[0] <= in_directed;
    present_pipe[0] <= present;
    for (int stage = 1; stage < LATENCY; stage++) begin
      expected_pipe[stage] <= expected_pipe[stage - 1];
      valid_pipe[stage] <= valid_pipe[stage - 1];
      directed_pipe[stage] <= directed_pipe[stage - 1];
      present_pipe[stage] <= present_pipe[stage - 1];
    end
  end

  always @(negedge clk) begin
    if (valid_pipe[LATENCY - 1]) begin
      checked++;
      if (sum !== expected_pipe[LATENCY - 1]) begin
        errors++;
        if (errors <= 20)
          $display("ERROR: leaves %b gave %h, expected %h", present_pipe[LATENCY - 1], sum,
                   expected_pipe[LATENCY - 1]);
      end
      // Leaves of -0 only: -0 in the signed-zero revision, +0 in the base
      // unless the quad is whole
      if (directed_pipe[LATENCY - 1]) begin
        bit minus;
        minus = signed_zero || present_pipe[LATENCY - 1] == 4'hF;
        if (sum === MINUS_ZERO)
          minus_sums++;
        if (sum !== (minus ? MINUS_ZERO : 32'h0000_0000)) begin
          errors++;
          $display("ERROR: leaves %b of -0 gave %h in the %s revision", present_pipe[LATENCY - 1],
                   sum, revision);
        end
      end
    end
  end

  initial begin
    logic [31:0] leaves [4];
    int seed;

    signed_zero = $test$plusargs("revision=signed_zero");
    revision = signed_zero ? "signed-zero" : "base";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int stage = 0; stage < LATENCY; stage++)
      valid_pipe[stage] = 1'b0;

    // Every pattern of present leaves, all -0
    for (int mask = 1; mask < 16; mask++) begin
      for (int k = 0; k < 4; k++)
        leaves[k] = MINUS_ZERO;
      apply(4'(mask), leaves, 1'b1);
    end

    // Every pattern with random leaves
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      for (int mask = 1; mask < 16; mask++) begin
        for (int k = 0; k < 4; k++)
          leaves[k] = leaf_value();
        apply(4'(mask), leaves, 1'b0);
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("quad tree, %s revision: %0d sums checked, %0d of 15 partial or whole quads of -0 sum to -0",
             revision, checked, minus_sums);
    if (errors == 0 && checked == 15 * (RANDOM_ROUNDS + 1)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
