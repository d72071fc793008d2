// FP32 add steps shared by the quad tree adders and the accumulate loop
package atu_fp_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operands lined up for the significand add. Significands sit at [26:3] with
  // guard, round and sticky below them.
  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        zero_sign;
    logic        subtract;
    logic        sign;
    logic [7:0]  exponent;
    logic [26:0] larger;
    logic [26:0] smaller;
  } fp_aligned_t;

  // Significand sum ahead of normalization. The magnitude has its carry at bit
  // 27, and lead_zeros is the anticipated shift that brings the leading one there.
  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        zero_sign;
    logic        sign;
    logic [7:0]  exponent;
    logic [27:0] magnitude;
    logic [4:0]  lead_zeros;
  } fp_sum_t;

  // Leading zeros of a 32-bit value by a tree of pairs, 31 for zero
  function automatic logic [4:0] count_lead_zeros(input logic [31:0] value);
    logic [15:0]      any1;
    logic [15:0][0:0] count1;
    logic [7:0]       any2;
    logic [7:0][1:0]  count2;
    logic [3:0]       any3;
    logic [3:0][2:0]  count3;
    logic             upper_any;
    logic [1:0][3:0]  count4;

    for (int i = 0; i < 16; i++) begin
      any1[i] = value[2*i+1] | value[2*i];
      count1[i] = ~value[2*i+1];
    end

    for (int i = 0; i < 8; i++) begin
      any2[i] = any1[2*i+1] | any1[2*i];
      count2[i] = any1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
    end

    for (int i = 0; i < 4; i++) begin
      any3[i] = any2[2*i+1] | any2[2*i];
      count3[i] = any2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end

    for (int i = 0; i < 2; i++) begin
      count4[i] = any3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
    end

    upper_any = any3[3] | any3[2];
    return upper_any ? {1'b0, count4[1]} : {1'b1, count4[0]};
  endfunction

  // Leading-zero anticipation for larger - smaller, from the operands alone.
  // The indicator marks the leading one of |larger - smaller| exactly or one
  // place too high, whichever the sign, and is all zero when the two are equal.
  // We take this inexact form and correct its one-place error after the shift
  // rather than detect it alongside ("Hybrid LZA: A Near Optimal Implementation
  // of the Leading Zero Anticipator", slides 5 and 13).
  function automatic logic [4:0] anticipate_lead_zeros(input logic [27:0] larger,
                                                       input logic [27:0] smaller);
    logic [27:0] x;
    logic [27:0] y;
    logic [27:0] generate_bit;
    logic [27:0] kill;
    logic [27:0] propagate_above;
    logic [27:0] generate_below;
    logic [27:0] kill_below;
    logic [27:0] indicator;

    x = larger;
    y = ~smaller;
    generate_bit = x & y;
    kill = ~x & ~y;

    // Neighbours, with a propagate above the top and nothing below bit 0
    propagate_above = {1'b1, x[27:1] ^ y[27:1]};
    generate_below = {generate_bit[26:0], 1'b0};
    kill_below = {kill[26:0], 1'b0};

    indicator = (propagate_above & ((generate_bit & ~kill_below) | (kill & ~generate_below)))
              | (~propagate_above & ((kill & ~kill_below) | (generate_bit & ~generate_below)));

    // Pad below with a one so that equal operands count 28
    return count_lead_zeros({indicator, 4'b1000});
  endfunction

  // Unpack, swap on exponent, align the smaller operand
  function automatic fp_aligned_t fp_align(input logic [31:0] a, input logic [31:0] b);
    logic        a_sign;
    logic        b_sign;
    logic [7:0]  a_exponent;
    logic [7:0]  b_exponent;
    logic        a_normal;
    logic        b_normal;
    logic        a_max_exponent;
    logic        b_max_exponent;
    logic        a_nan;
    logic        b_nan;
    logic        a_inf;
    logic        b_inf;
    logic [23:0] a_significand;
    logic [23:0] b_significand;
    logic [8:0]  a_minus_b;
    logic [7:0]  b_minus_a;
    logic        swap;
    logic [7:0]  distance;
    logic [4:0]  shift;
    logic [23:0] smaller_significand;
    logic [25:0] shifted;
    logic [23:0] lost;
    fp_aligned_t aligned;

    // Unpack, denormals as zero
    a_sign = a[31];
    b_sign = b[31];
    a_exponent = a[30:23];
    b_exponent = b[30:23];
    a_normal = |a_exponent;
    b_normal = |b_exponent;
    a_max_exponent = &a_exponent;
    b_max_exponent = &b_exponent;
    a_nan = a_max_exponent & (|a[22:0]);
    b_nan = b_max_exponent & (|b[22:0]);
    a_inf = a_max_exponent & ~(|a[22:0]);
    b_inf = b_max_exponent & ~(|b[22:0]);
    a_significand = {a_normal, a[22:0] & {23{a_normal}}};
    b_significand = {b_normal, b[22:0] & {23{b_normal}}};

    // Special results
    aligned.nan = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    aligned.inf = a_inf | b_inf;
    aligned.inf_sign = a_inf ? a_sign : b_sign;
    aligned.zero_sign = a_sign & b_sign;
    aligned.subtract = a_sign ^ b_sign;

    // Exponent difference both ways
    a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
    b_minus_a = b_exponent - a_exponent;
    swap = a_minus_b[8];
    distance = swap ? b_minus_a : a_minus_b[7:0];
    shift = (|distance[7:5]) ? 5'd31 : distance[4:0];

    aligned.sign = swap ? b_sign : a_sign;
    aligned.exponent = swap ? b_exponent : a_exponent;
    aligned.larger = {(swap ? b_significand : a_significand), 3'b000};
    smaller_significand = swap ? a_significand : b_significand;

    // Right shift, everything below the round bit folded into sticky
    shifted = {smaller_significand, 2'b00} >> shift;
    for (int j = 0; j < 24; j++) begin
      lost[j] = smaller_significand[j] & (5'(j + 3) <= shift);
    end
    aligned.smaller = {shifted, |lost};

    return aligned;
  endfunction

  // Significand add or subtract with leading-zero anticipation. Only equal
  // exponents can give larger < smaller, and then the reversed difference is
  // taken and the sign flips.
  function automatic fp_sum_t fp_add_significands(input fp_aligned_t aligned);
    logic [27:0] larger;
    logic [27:0] smaller;
    logic [27:0] total;
    logic [27:0] difference;
    logic [27:0] reversed;
    logic        negative;
    fp_sum_t     sum;

    larger = {1'b0, aligned.larger};
    smaller = {1'b0, aligned.smaller};
    total = larger + smaller;
    difference = larger - smaller;
    reversed = smaller - larger;
    negative = difference[27];

    sum.nan = aligned.nan;
    sum.inf = aligned.inf;
    sum.inf_sign = aligned.inf_sign;
    sum.zero_sign = aligned.zero_sign;
    sum.exponent = aligned.exponent;

    if (aligned.subtract) begin
      sum.magnitude = negative ? reversed : difference;
      sum.sign = aligned.sign ^ negative;
      sum.lead_zeros = anticipate_lead_zeros(larger, smaller);
    end else begin
      sum.magnitude = total;
      sum.sign = aligned.sign;
      sum.lead_zeros = 5'd0;
    end

    return sum;
  endfunction

  // Normalize, round to nearest even, pack. A sum of two normal numbers below
  // 2^-126 is always exact, so tiny results flush to zero with their own sign
  // and never meet a rounding carry.
  function automatic logic [31:0] fp_round(input fp_sum_t sum);
    logic [27:0] first;
    logic        late;
    logic        zero;
    logic [26:0] normal;
    logic [9:0]  exponent_early;
    logic [9:0]  exponent_late;
    logic [9:0]  biased;
    logic        round_up;
    logic [30:0] rounded;
    logic        overflow;
    logic        underflow;
    logic [31:0] result;

    // Shift by the anticipated count, then one more place if it fell short
    first = sum.magnitude << sum.lead_zeros;
    late = ~first[27];
    zero = ~first[27] & ~first[26];
    normal = late ? {first[25:0], 1'b0} : first[26:0];

    // Exponent of the leading one at bit 27
    exponent_early = {2'b00, sum.exponent} + 10'd1 - {5'd0, sum.lead_zeros};
    exponent_late = {2'b00, sum.exponent} - {5'd0, sum.lead_zeros};
    biased = late ? exponent_late : exponent_early;

    // Round to nearest even. The carry runs into the exponent, and a carry out
    // of exponent 254 gives the infinity pattern by itself.
    round_up = normal[3] & (normal[4] | (|normal[2:0]));
    rounded = {biased[7:0], normal[26:4]} + {30'd0, round_up};

    overflow = ~biased[9] & (biased[8] | (&biased[7:0]));
    underflow = biased[9] | ~(|biased[8:0]);

    if (sum.nan) begin
      result = QUIET_NAN;
    end else if (sum.inf) begin
      result = {sum.inf_sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = {sum.zero_sign, 31'd0};
    end else if (underflow) begin
      result = {sum.sign, 31'd0};
    end else if (overflow) begin
      result = {sum.sign, 8'hFF, 23'd0};
    end else begin
      result = {sum.sign, rounded};
    end

    return result;
  endfunction

endpackage
