// Registers behind the sort window's clock gates keep their value at every edge a gate stops
//
// The other proofs read atu_clock_gate as held open (clock_gate_open.sv), which matches the
// real gates only if no gated register would change in a cycle whose gate is shut. This
// check is bound into atu_sort_window and read with that same open model. A gate is shut
// when its enable and scan_en are both low. make check-gate-hold also compares the registers
// named below with those that each gate clocks in the RTL.

// One register behind one gate
module gate_hold_register #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             gate_open,
  input logic [WIDTH-1:0] value
);
  logic             checked = 1'b0;
  logic             was_open;
  logic [WIDTH-1:0] previous;

  always_ff @(posedge clk) begin
    checked  <= 1'b1;
    was_open <= gate_open;
    previous <= value;
  end

  always_comb begin
    if (checked && !was_open) begin
      held: assert (value == previous);
    end
  end
endmodule

module gate_hold #(
  parameter int DEPTH     = atu_pkg::WINDOW_DEPTH,
  parameter int WAIT_BITS = 4
) (
  input logic clk
);
  // Bits (i, b) with b > i of the age order, in the window's order
  function automatic int pair(input int a, input int b);
    return a * DEPTH - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_open;
    logic row_open;

    assign entry_open = atu_sort_window.g_entry[i].u_entry_gate.enable
                        || atu_sort_window.g_entry[i].u_entry_gate.scan_en;
    assign row_open   = atu_sort_window.g_entry[i].u_row_gate.enable
                        || atu_sort_window.g_entry[i].u_row_gate.scan_en;

    // Entry gate: fields and wait count
    gate_hold_register #(1) u_entry_load (clk, entry_open, atu_sort_window.entry_load[i]);
    gate_hold_register #(1) u_entry_store (clk, entry_open, atu_sort_window.entry_store[i]);
    gate_hold_register #(1) u_entry_follower (clk, entry_open, atu_sort_window.entry_follower[i]);
    gate_hold_register #(11) u_entry_word (clk, entry_open, atu_sort_window.entry_word[i]);
    gate_hold_register #(32) u_entry_data (clk, entry_open, atu_sort_window.entry_data[i]);
    gate_hold_register #(6) u_entry_tag (clk, entry_open, atu_sort_window.entry_tag[i]);
    gate_hold_register #(2) u_entry_leaf (clk, entry_open, atu_sort_window.entry_leaf[i]);
    gate_hold_register #(WAIT_BITS) u_wait_count (clk, entry_open, atu_sort_window.wait_count[i]);

    // Row gate: dependence row and age row
    gate_hold_register #(DEPTH) u_older_same (clk, row_open, atu_sort_window.older_same[i]);

    if (i < DEPTH - 1) begin : g_age
      localparam int FIRST = pair(i, i + 1);
      localparam int LAST  = pair(i, DEPTH - 1);

      gate_hold_register #(LAST - FIRST + 1) u_age_order (clk, row_open, atu_sort_window.age_order[LAST:FIRST]);
    end
  end
endmodule

bind atu_sort_window gate_hold #(.DEPTH(DEPTH), .WAIT_BITS(WAIT_BITS)) u_gate_hold (.clk(clk));
