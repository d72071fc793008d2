// Types, FP32 arithmetic and helper classes of the ATU testbench
`timescale 1ns/1ps

package atu_tb_pkg;

  localparam int SLOTS = 8;
  localparam int WORDS = 16384;

  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_ADD   = 3'd2;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] IDENTITY      = 32'h4154_5530;

  // One slot as the reference model packs it in its beat files
  typedef struct packed {
    logic        spare;
    logic        valid;
    logic [2:0]  op;
    logic [4:0]  lane;
    logic [5:0]  age;
    logic [15:0] addr;
    logic [31:0] data;
  } slot_t;

  typedef slot_t [SLOTS-1:0] beat_t;

  // A ring packet as it came out, and the ring edge at which it was taken
  typedef struct {
    logic [43:0] packet;
    int          taken_edge;
    realtime     taken_time;
    bit          dropped;
  } ring_result_t;

  function automatic logic [13:0] word_of(logic [15:0] addr);
    return addr[15:2];
  endfunction

  function automatic logic [15:0] addr_of(int word);
    return 16'(word << 2);
  endfunction

  function automatic int bank_of_word(int word);
    return word & 7;
  endfunction

  // FP32 add

  // Round to nearest even on a guard, round and sticky extension of the
  // significands. Denormals are flushed on the way in and out, and every NaN
  // comes out as the canonical quiet NaN.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic        a_sign, b_sign;
    logic [7:0]  a_exponent, b_exponent;
    logic [22:0] a_fraction, b_fraction;
    logic        big_sign;
    logic [7:0]  big_exponent, small_exponent;
    logic [26:0] big_significand, small_significand, aligned;
    logic [27:0] total;
    logic [24:0] rounded;
    int          shift;
    int          exponent;

    a_sign = a[31];
    b_sign = b[31];
    a_exponent = a[30:23];
    b_exponent = b[30:23];
    a_fraction = a[22:0];
    b_fraction = b[22:0];

    // Special values
    if ((a_exponent == 8'hFF && a_fraction != 0) || (b_exponent == 8'hFF && b_fraction != 0))
      return CANONICAL_NAN;
    if (a_exponent == 8'hFF && b_exponent == 8'hFF)
      return (a_sign != b_sign) ? CANONICAL_NAN : a;
    if (a_exponent == 8'hFF)
      return a;
    if (b_exponent == 8'hFF)
      return b;

    // Zeros and flushed denormals
    if (a_exponent == 0 && b_exponent == 0)
      return {a_sign & b_sign, 31'd0};
    if (a_exponent == 0)
      return b;
    if (b_exponent == 0)
      return a;

    // Larger magnitude first
    if (a[30:0] >= b[30:0]) begin
      big_sign = a_sign;
      big_exponent = a_exponent;
      small_exponent = b_exponent;
      big_significand = {1'b1, a_fraction, 3'b000};
      small_significand = {1'b1, b_fraction, 3'b000};
    end else begin
      big_sign = b_sign;
      big_exponent = b_exponent;
      small_exponent = a_exponent;
      big_significand = {1'b1, b_fraction, 3'b000};
      small_significand = {1'b1, a_fraction, 3'b000};
    end

    // Alignment with sticky bit
    shift = int'(big_exponent) - int'(small_exponent);
    if (shift >= 27) begin
      aligned = 27'd1;
    end else begin
      aligned = small_significand >> shift;
      if ((small_significand & ((27'd1 << shift) - 27'd1)) != 0)
        aligned[0] = 1'b1;
    end

    exponent = int'(big_exponent);
    if (a_sign == b_sign) begin
      total = {1'b0, big_significand} + {1'b0, aligned};
      if (total[27]) begin
        total = {1'b0, total[27:2], total[1] | total[0]};
        exponent++;
      end
    end else begin
      total = {1'b0, big_significand} - {1'b0, aligned};
      if (total == 0)
        return 32'h0000_0000;
      while (!total[26]) begin
        total = total << 1;
        exponent--;
      end
      // Below the smallest normal the difference is exact, so flush it
      if (exponent <= 0)
        return {big_sign, 31'd0};
    end

    // Round to nearest, ties to even
    rounded = {1'b0, total[26:3]};
    if (total[2] && (total[1] || total[0] || total[3]))
      rounded = rounded + 25'd1;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {big_sign, 8'hFF, 23'd0};
    return {big_sign, 8'(exponent), rounded[22:0]};
  endfunction

  // Sum of one quad group, (leaf0 + leaf1) + (leaf2 + leaf3). The base
  // revision feeds +0 for an absent leaf, and the signed-zero revision passes
  // the present operand through.
  function automatic logic [31:0] quad_sum(logic [31:0] leaf [4], logic [3:0] present,
                                           bit signed_zero);
    logic [31:0] low_pair, high_pair;

    if (!signed_zero) begin
      low_pair = fp32_add(present[0] ? leaf[0] : 32'd0, present[1] ? leaf[1] : 32'd0);
      high_pair = fp32_add(present[2] ? leaf[2] : 32'd0, present[3] ? leaf[3] : 32'd0);
      return fp32_add(low_pair, high_pair);
    end

    low_pair = (present[0] && present[1]) ? fp32_add(leaf[0], leaf[1])
             : present[0] ? leaf[0] : leaf[1];
    high_pair = (present[2] && present[3]) ? fp32_add(leaf[2], leaf[3])
              : present[2] ? leaf[2] : leaf[3];
    if (present[1:0] == 0)
      return high_pair;
    if (present[3:2] == 0)
      return low_pair;
    return fp32_add(low_pair, high_pair);
  endfunction

  `include "atu_random.svh"
  `include "atu_scoreboard.svh"
  `include "atu_traffic.svh"

endpackage
