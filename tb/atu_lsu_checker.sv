// LSU contract checker on the request port of atu_top
`timescale 1ns/1ps

module atu_lsu_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic         age_mismatch_allowed,
  input  logic [7:0]   req_valid,
  input  logic [7:0]   req_ready,
  input  logic [255:0] req_data,
  input  logic [127:0] req_addr,
  input  logic [23:0]  req_op,
  input  logic [39:0]  req_lane,
  input  logic [47:0]  req_age,
  input  logic         ret_valid,
  output int           violations
);

  localparam int MAX_IN_FLIGHT = 32;

  // Outputs of the block are taken at the falling edge, so that the rising
  // edge sees the value that it samples without a race against the block.
  logic ready_seen;
  logic ret_valid_seen;

  always @(negedge clk) begin
    ready_seen <= req_ready[0];
    ret_valid_seen <= ret_valid;
  end

  logic [7:0]   last_valid;
  logic [255:0] last_data;
  logic [127:0] last_addr;
  logic [23:0]  last_op;
  logic [39:0]  last_lane;
  logic [47:0]  last_age;
  logic         last_waiting;

  logic         instruction_open;
  logic [5:0]   instruction_age;
  int           instruction_last_lane;
  int unsigned  instruction_number;
  int unsigned  load_instructions [$];
  logic         flush_returns;

  initial begin
    violations = 0;
    last_waiting = 1'b0;
    instruction_open = 1'b0;
    instruction_age = '0;
    instruction_last_lane = 0;
    instruction_number = 0;
    flush_returns = 1'b0;
  end

  function automatic void violation(string text);
    violations++;
    $error("LSU contract: %s", text);
  endfunction

  function automatic bit same_beat();
    if (req_valid != last_valid)
      return 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      if (!req_valid[slot])
        continue;
      if (req_data[32*slot +: 32] != last_data[32*slot +: 32]
          || req_addr[16*slot +: 16] != last_addr[16*slot +: 16]
          || req_op[3*slot +: 3] != last_op[3*slot +: 3]
          || req_lane[5*slot +: 5] != last_lane[5*slot +: 5]
          || req_age[6*slot +: 6] != last_age[6*slot +: 6])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (active) begin
      logic accepted;
      logic has_load;
      int first_lane;
      int high_lane;
      int previous_lane;
      logic [5:0] beat_age;
      bit first_slot;

      // Returns seen up to the reset edge are valid, later ones are not owed
      if (flush_returns)
        load_instructions.delete();
      if (ret_valid_seen && load_instructions.size() != 0)
        void'(load_instructions.pop_front());
      flush_returns = !rst_n;

      // A presented beat stays as it is until accepted
      if (last_waiting) begin
        assert (same_beat())
        else violation("beat changed or withdrawn before its acceptance edge");
      end

      if (req_valid != 0) begin
        accepted = ready_seen;
        has_load = 1'b0;
        first_slot = 1'b1;
        previous_lane = -1;
        first_lane = 0;
        high_lane = 0;
        beat_age = '0;

        // One instruction per beat, lanes ascending with the slot
        for (int slot = 0; slot < 8; slot++) begin
          int lane;
          if (!req_valid[slot])
            continue;
          lane = int'(req_lane[5*slot +: 5]);
          if (first_slot) begin
            beat_age = req_age[6*slot +: 6];
            first_lane = lane;
            first_slot = 1'b0;
          end else begin
            assert (age_mismatch_allowed || req_age[6*slot +: 6] == beat_age)
            else violation($sformatf("slot %0d carries age %0d in a beat of age %0d",
                                     slot, req_age[6*slot +: 6], beat_age));
          end
          assert (lane > previous_lane)
          else violation($sformatf("slot %0d lane %0d after lane %0d", slot, lane, previous_lane));
          previous_lane = lane;
          high_lane = lane;
          if (req_op[3*slot +: 3] == 3'd0)
            has_load = 1'b1;
        end

        if (accepted) begin
          // Beats of one instruction in lane order, quads whole, ages in issue order
          if (instruction_open && beat_age == instruction_age) begin
            assert (first_lane > instruction_last_lane
                    && (first_lane >> 2) != (instruction_last_lane >> 2))
            else violation($sformatf("age %0d goes on at lane %0d after lane %0d",
                                     beat_age, first_lane, instruction_last_lane));
          end else begin
            assert (!instruction_open || beat_age == instruction_age + 6'd1)
            else violation($sformatf("age %0d follows age %0d", beat_age, instruction_age));
            instruction_open = 1'b1;
            instruction_age = beat_age;
            instruction_number++;
          end
          instruction_last_lane = high_lane;

          if (has_load)
            load_instructions.push_back(instruction_number);
          if (load_instructions.size() != 0) begin
            assert (instruction_number - load_instructions[0] < MAX_IN_FLIGHT)
            else violation($sformatf("%0d instructions in flight",
                                     instruction_number - load_instructions[0] + 1));
          end
        end

        last_waiting = !accepted;
      end else begin
        last_waiting = 1'b0;
      end

      last_valid = req_valid;
      last_data = req_data;
      last_addr = req_addr;
      last_op = req_op;
      last_lane = req_lane;
      last_age = req_age;
    end
  end

endmodule
