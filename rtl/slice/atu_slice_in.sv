// Input register of the request bus from the top's crossbar
module atu_slice_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sreq_valid,
  input  logic [1:0]  sreq_op,
  input  logic [10:0] sreq_word,
  input  logic [31:0] sreq_data,
  input  logic [5:0]  sreq_tag,
  input  logic [1:0]  sreq_leaf,
  input  logic        sreq_last,

  output logic        in_valid,
  output logic [1:0]  in_op,
  output logic [10:0] in_word,
  output logic [31:0] in_data,
  output logic [5:0]  in_tag,
  output logic [1:0]  in_leaf,
  output logic        in_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sreq_valid;
    end
  end

  // Payload behind in_valid
  always_ff @(posedge clk) begin
    in_op   <= sreq_op;
    in_word <= sreq_word;
    in_data <= sreq_data;
    in_tag  <= sreq_tag;
    in_leaf <= sreq_leaf;
    in_last <= sreq_last;
  end

endmodule
