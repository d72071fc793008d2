// Four-state check that no control output of atu_top is unknown after reset
`timescale 1ns/1ps
module atu_reset_x_tb;

  localparam real CLK_PERIOD  = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam int  RESET_EDGES = 4;
  localparam int  WATCH_EDGES = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [255:0] req_data = '0;
  logic [127:0] req_addr = '0;
  logic [23:0]  req_op = '0;
  logic [39:0]  req_lane = '0;
  logic [47:0]  req_age = '0;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic         ring_in_valid = 1'b0;
  logic [43:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  int           failures = 0;

  atu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_addr       (req_addr),
    .req_op         (req_op),
    .req_lane       (req_lane),
    .req_age        (req_age),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Control outputs, sampled at every edge once both resets have acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({req_ready, ret_valid})) begin
      $display("unknown core control output at %0t: req_ready %b ret_valid %b", $time, req_ready, ret_valid);
      failures++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown(ring_out_valid)) begin
      $display("unknown ring_out_valid at %0t", $time);
      failures++;
    end
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // An unknown request input must show up at req_ready, which proves the check
    if ($test$plusargs("unknown_request")) begin
      req_valid = 'x;
    end
    repeat (WATCH_EDGES) @(posedge ring_clk);
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown samples", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
