// One bank of 2048 FP32 words in eight 128x64 macros
module atu_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [10:0] read_word,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [10:0] write_word,
  input  logic [31:0] write_data
);

  logic [7:0]        macro_read;
  logic [7:0]        macro_write;
  logic [63:0]       write_mask;
  logic [7:0][63:0]  macro_data;
  logic [2:0]        read_macro_q;
  logic              read_half_q;
  logic [63:0]       read_row_data;

  // Macro and half decode
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_read[m]  = read_enable && (read_word[10:8] == m[2:0]);
      macro_write[m] = write_enable && (write_word[10:8] == m[2:0]);
    end
    write_mask = write_word[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    atu_sram_128x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (macro_read[m]),
      .read_row     (read_word[7:1]),
      .read_data    (macro_data[m]),
      .write_enable (macro_write[m]),
      .write_row    (write_word[7:1]),
      .write_data   ({write_data, write_data}),
      .write_mask   (write_mask)
    );
  end

  // Read select, held between reads like the macro outputs
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro_q <= read_word[10:8];
      read_half_q  <= read_word[0];
    end
  end

  always_comb begin
    read_row_data = macro_data[read_macro_q];
    read_data = read_half_q ? read_row_data[63:32] : read_row_data[31:0];
  end

endmodule
