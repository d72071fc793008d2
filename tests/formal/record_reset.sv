// Slice with a marker of the accumulate record positions that a lost clear of
// position 0 at a reset could leave set
module record_reset #(
  parameter int SUSPECT_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreq_valid,
  input  logic [1:0]  sreq_op,
  input  logic [10:0] sreq_word,
  input  logic [31:0] sreq_data,
  input  logic [5:0]  sreq_tag,
  input  logic [1:0]  sreq_leaf,
  input  logic        sreq_last,
  input  logic        scan_en,
  input  logic [3:0]  scan_in
);
  logic        sret_valid;
  logic [31:0] sret_data;
  logic [5:0]  sret_tag;
  logic [2:0]  sret_credit;
  logic [3:0]  scan_out;

  atu_slice u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .sreq_valid  (sreq_valid),
    .sreq_op     (sreq_op),
    .sreq_word   (sreq_word),
    .sreq_data   (sreq_data),
    .sreq_tag    (sreq_tag),
    .sreq_leaf   (sreq_leaf),
    .sreq_last   (sreq_last),
    .sret_valid  (sret_valid),
    .sret_data   (sret_data),
    .sret_tag    (sret_tag),
    .sret_credit (sret_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Positions that may differ, moving up the record with its contents. Every
  // position but 0 is cleared by the reset, and position 0 loads write_valid
  // again at the first edge after it.
  logic [SUSPECT_DEPTH-1:0] suspect = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspect <= SUSPECT_DEPTH'(1);
    end else begin
      suspect <= {suspect[SUSPECT_DEPTH-2:0], 1'b0};
    end
  end

  // An add group in stage one of the accumulate loop, the only reader of the
  // record, meets none of them
  always_comb begin
    if (u_slice.stage_writer[5] && !u_slice.stage_store[5]) begin
      assert (suspect == '0);
    end
  end
endmodule

// The register files return any data, which the proof does not depend on
(* blackbox *)
module atu_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule
