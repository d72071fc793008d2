// The kit's clock gate, held open, for proofs on the RTL
//
// Every register behind an atu_clock_gate holds its value in each cycle whose enable is
// low, so clocking it on every edge gives the same states. The proofs then see one clock.
// make check-gate-hold proves the hold for every gated register of the sort window
// (gate_hold.sv).
module atu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
