// Ring neighbour of the ATU station, with the ring reset and the packet checks
`timescale 1ns/1ps

module atu_ring_agent (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [43:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [43:0] ring_out_data,
  input  logic        active,
  input  int          seed,
  output int          errors
);

  import atu_tb_pkg::*;

  int          edge_number;
  realtime     edge_time;
  int          background;
  int          reset_edges;
  int          reset_low_edge;
  int          reset_high_edge;
  realtime     reset_high_time;
  int          packets_out;
  int          last_taken_edge;

  logic [43:0] send_packets [$];
  int          send_ids [$];
  int          next_id;
  ring_result_t     results [int];

  logic        presented_valid;
  logic [43:0] presented_data;
  int          presented_id;
  logic        presented_reset;
  logic        previous_reset;
  atu_random   rng;

  initial begin
    errors = 0;
    edge_number = 0;
    edge_time = 0.0;
    background = 0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    reset_high_time = 0.0;
    packets_out = 0;
    next_id = 0;
    presented_valid = 1'b0;
    presented_data = '0;
    presented_id = -1;
    presented_reset = 1'b0;
    previous_reset = 1'b1;
    ring_rst_n = 1'b0;
    reset_edges = 3;
    last_taken_edge = -1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [43:0] packet(logic write, int hop, int register, logic [31:0] data);
    return {write, 7'(hop), 4'(register), data};
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%0t BENCH FAIL ring edge %0d: %s", $realtime, edge_number, text);
  endfunction

  always @(posedge ring_clk) begin
    edge_number <= edge_number + 1;
    edge_time = $realtime;
  end

  always @(negedge ring_clk)
    if (edge_number != 0)
      falling_edge();

  task automatic falling_edge();
    logic        seen_valid;
    logic [43:0] seen_data;
    int          seen_id;
    logic        seen_reset;
    logic        prior_reset;
    logic        expect_valid;

    // Seeded at the first edge, once the bench has read its plusargs
    if (rng == null)
      rng = new(seed ^ 32'h5249_4E47);

    seen_valid = presented_valid;
    seen_data = presented_data;
    seen_id = presented_id;
    seen_reset = presented_reset;
    prior_reset = previous_reset;

    // Packet seen at this edge, on ring_out at the next
    expect_valid = seen_valid && seen_reset && prior_reset;
    if (active) begin
      if (ring_out_valid !== expect_valid) begin
        fail($sformatf("ring_out_valid %b seen at edge %0d, expected %b", ring_out_valid,
                       edge_number + 1, expect_valid));
      end else if (expect_valid) begin
        logic        taken;
        logic [43:0] expected;

        packets_out++;
        taken = seen_data[42:36] == 7'd0;
        expected = seen_data;
        expected[42:36] = seen_data[42:36] - 7'd1;
        if (taken && !seen_data[43])
          expected[31:0] = ring_out_data[31:0];
        if (ring_out_data !== expected)
          fail($sformatf("packet %h came out as %h, expected %h", seen_data, ring_out_data,
                         expected));

        // Background reads of registers with fixed contents
        if (seen_id < 0 && taken && !seen_data[43]) begin
          logic [31:0] fixed;
          fixed = (seen_data[35:32] == 4'd0) ? IDENTITY : 32'd0;
          if (ring_out_data[31:0] !== fixed)
            fail($sformatf("register %0d read %h, expected %h", seen_data[35:32],
                           ring_out_data[31:0], fixed));
        end
      end
    end

    if (seen_valid && seen_id >= 0) begin
      ring_result_t result;
      result.packet = ring_out_data;
      result.taken_edge = edge_number;
      result.taken_time = edge_time;
      result.dropped = !expect_valid;
      results[seen_id] = result;
    end

    // Reset level for the next edge
    if (!seen_reset && prior_reset)
      reset_low_edge = edge_number;
    previous_reset = seen_reset;
    if (reset_edges > 0) begin
      reset_edges--;
      presented_reset = 1'b0;
    end else begin
      if (!seen_reset) begin
        reset_high_edge = edge_number + 1;
        reset_high_time = edge_time + 5.0;
      end
      presented_reset = 1'b1;
    end
    ring_rst_n = presented_reset;

    // Packet for the next edge. Packets of the tests wait for the end of a
    // ring reset, so that none of them is dropped, and background packets
    // come every cycle around a ring reset.
    presented_id = -1;
    if (send_packets.size() != 0 && seen_reset && presented_reset) begin
      presented_valid = 1'b1;
      presented_data = send_packets.pop_front();
      presented_id = send_ids.pop_front();
    end else if (background != 0 && (rng.chance(85) || !presented_reset || !seen_reset)) begin
      int          choice;
      logic        write;
      int          hop;
      int          register;
      logic [31:0] data;
      presented_valid = 1'b1;
      choice = rng.below(10);
      write = (choice < 7) ? rng.chance(50) : choice == 9;
      hop = (choice < 7) ? rng.range(1, 127) : 0;
      register = (choice < 7) ? rng.below(16) : (choice == 7) ? 0 : rng.range(6, 15);
      data = rng.word32();
      presented_data = packet(write, hop, register, data);
    end else begin
      presented_valid = 1'b0;
      presented_data[43:32] = 12'(rng.below(4096));
      presented_data[31:0] = rng.word32();
    end
    ring_in_valid = presented_valid;
    ring_in_data = presented_data;
  endtask

  // Send one packet and wait until it comes out or is dropped
  task automatic transfer(input logic [43:0] data, output ring_result_t result);
    int id;
    id = next_id++;
    send_packets.push_back(data);
    send_ids.push_back(id);
    while (!results.exists(id))
      @(posedge ring_clk);
    result = results[id];
    results.delete(id);
  endtask

  task automatic read(input int register, output logic [31:0] value, output realtime taken_time);
    ring_result_t result;
    transfer(packet(1'b0, 0, register, 32'hDEAD_0000 | 32'(register)), result);
    if (result.dropped)
      fail($sformatf("read of register %0d dropped outside a ring reset", register));
    value = result.packet[31:0];
    taken_time = result.taken_time;
    last_taken_edge = result.taken_edge;
  endtask

  task automatic write(input int register, input logic [31:0] value);
    ring_result_t result;
    transfer(packet(1'b1, 0, register, value), result);
    if (result.dropped)
      fail($sformatf("write of register %0d dropped outside a ring reset", register));
  endtask

  // Hold ring_rst_n low for this many edges, starting at the next free one
  task automatic pulse_reset(int edges);
    reset_edges = edges;
    while (reset_edges != 0)
      @(posedge ring_clk);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
