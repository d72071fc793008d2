// The kit's clock gate as a black box, so that the registers it clocks can be listed
(* blackbox *)
module atu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
