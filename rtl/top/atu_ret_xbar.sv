// Return registers in the spine, one per slice opposite its pins
module atu_ret_xbar
  import atu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_q,

  // Slice return buses
  input  logic [SLICES-1:0]                sret_valid,
  input  logic [SLICES-1:0][31:0]          sret_data,
  input  logic [SLICES-1:0][TAG_BITS-1:0]  sret_tag,
  input  logic [SLICES-1:0][2:0]           sret_credit,

  // To the collector and the credit counters
  output logic [SLICES-1:0]                return_valid,
  output logic [SLICES-1:0][31:0]          return_data,
  output logic [SLICES-1:0][TAG_BITS-1:0]  return_tag,
  output logic [SLICES-1:0][2:0]           return_credit
);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      return_valid  <= '0;
      return_credit <= '0;
    end else begin
      return_valid  <= sret_valid;
      return_credit <= sret_credit;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= sret_data;
    return_tag  <= sret_tag;
  end

endmodule
