// One bank of the ATU with its sort window, quad tree and accumulate loop.
// Requests enter the window in arrival order, and the window issues one load,
// store or complete quad group per cycle. An issued operation may read its
// macro one edge after issue and write it nine edges after issue, so each
// macro port serves at most one issue slot per edge. Stores reach that write
// edge through a delay line.
module atu_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sreq_valid,
  input  logic [1:0]  sreq_op,
  input  logic [10:0] sreq_word,
  input  logic [31:0] sreq_data,
  input  logic [5:0]  sreq_tag,
  input  logic [1:0]  sreq_leaf,
  input  logic        sreq_last,

  output logic        sret_valid,
  output logic [31:0] sret_data,
  output logic [5:0]  sret_tag,
  output logic [2:0]  sret_credit,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Edges after issue: the quad sum and the memory word meet at the
  // accumulate input at GROUP_DELAY, and the bank write lands at WRITE_DELAY.
  // The accumulate record must hold every write that lands from the read edge
  // to the end of its stage one.
  localparam int GROUP_DELAY  = 5;
  localparam int WRITE_DELAY  = 9;
  localparam int RECORD_DEPTH = GROUP_DELAY + 1;

  // Scan chains are stitched after synthesis, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        in_valid;
  logic [1:0]  in_op;
  logic [10:0] in_word;
  logic [31:0] in_data;
  logic [5:0]  in_tag;
  logic [1:0]  in_leaf;
  logic        in_last;

  logic             read_enable;
  logic [10:0]      read_word;
  logic [31:0]      read_data;
  logic             issue_load;
  logic             issue_store;
  logic             issue_add;
  logic [10:0]      issue_word;
  logic [5:0]       issue_tag;
  logic [3:0]       issue_present;
  logic [3:0][31:0] issue_operand;

  logic [WRITE_DELAY-1:2]       stage_writer;
  logic [WRITE_DELAY-1:2]       stage_store;
  logic [WRITE_DELAY-1:2][10:0] stage_word;
  logic [WRITE_DELAY-1:1]       pending_writer;
  logic [WRITE_DELAY-1:1][10:0] pending_word;
  logic [WRITE_DELAY-1:2][31:0] line_data;

  logic [31:0] tree_sum;

  logic        write_valid;
  logic [10:0] write_word;
  logic [31:0] write_data;

  logic [31:0] result_data;

  assign scan_in_unused = scan_in;
  assign scan_out       = 4'b0000;

  // Input register
  atu_slice_in u_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .sreq_valid (sreq_valid),
    .sreq_op    (sreq_op),
    .sreq_word  (sreq_word),
    .sreq_data  (sreq_data),
    .sreq_tag   (sreq_tag),
    .sreq_leaf  (sreq_leaf),
    .sreq_last  (sreq_last),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_word    (in_word),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .in_leaf    (in_leaf),
    .in_last    (in_last)
  );

  // Sort window and issue
  atu_sort_window #(
    .WRITE_DELAY (WRITE_DELAY)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_op          (in_op),
    .in_word        (in_word),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_leaf        (in_leaf),
    .in_last        (in_last),
    .pending_writer (pending_writer),
    .pending_word   (pending_word),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .issue_load     (issue_load),
    .issue_store    (issue_store),
    .issue_add      (issue_add),
    .issue_word     (issue_word),
    .issue_tag      (issue_tag),
    .issue_present  (issue_present),
    .issue_operand  (issue_operand),
    .credit         (sret_credit)
  );

  // Op pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_writer <= '0;
      stage_store  <= '0;
    end else begin
      stage_writer <= {stage_writer[WRITE_DELAY-2:2], issue_store | issue_add};
      stage_store  <= {stage_store[WRITE_DELAY-2:2], issue_store};
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= {stage_word[WRITE_DELAY-2:2], issue_word};
  end

  // Writers that have not landed, index k issued k cycles ago
  always_comb begin
    pending_writer = {stage_writer, issue_store | issue_add};
    pending_word   = {stage_word, issue_word};
  end

  // Data line
  // The first register takes the read data of a load or add and the data of a
  // store, so loads return from it, adds find their memory word in it three
  // edges later, and stores reach the write edge through it.
  always_ff @(posedge clk) begin
    line_data[2] <= issue_store ? issue_operand[0] : read_data;
    line_data[WRITE_DELAY-1:3] <= line_data[WRITE_DELAY-2:2];
  end

  // Load return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sret_valid <= 1'b0;
    end else begin
      sret_valid <= issue_load;
    end
  end

  always_ff @(posedge clk) begin
    sret_tag <= issue_tag;
  end

  assign sret_data = line_data[2];

  // Quad sum
  atu_quad_tree u_tree (
    .clk       (clk),
    .present   (issue_present),
    .leaf_data (issue_operand),
    .sum       (tree_sum)
  );

  // Accumulate and write-back
  atu_accumulate #(
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .grp_word     (stage_word[GROUP_DELAY]),
    .grp_sum      (tree_sum),
    .grp_mem      (line_data[GROUP_DELAY]),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .result_data  (result_data)
  );

  always_comb begin
    write_valid = stage_writer[WRITE_DELAY-1];
    write_word  = stage_word[WRITE_DELAY-1];
    write_data  = stage_store[WRITE_DELAY-1] ? line_data[WRITE_DELAY-1] : result_data;
  end

  // Bank
  atu_bank u_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_word   (write_word),
    .write_data   (write_data)
  );

endmodule
