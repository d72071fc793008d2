// Seeded random numbers, the same in every simulator
class atu_random;

  local logic [63:0] state;

  function new(int seed);
    reseed(seed);
  endfunction

  function void reseed(int seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0)
      state = 64'h1;
    void'(next());
    void'(next());
  endfunction

  // xorshift64*
  function logic [63:0] next();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function logic [31:0] word32();
    logic [63:0] value;
    value = next();
    return value[63:32];
  endfunction

  // Uniform in 0 .. limit-1
  function int below(int limit);
    logic [63:0] value;
    if (limit <= 1)
      return 0;
    value = next();
    return int'(value[62:32] % 31'(limit));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  // A float of moderate size and either sign, so sums keep rounding
  function logic [31:0] float_near(int low_exponent, int high_exponent);
    logic [31:0] value;
    value = word32();
    value[30:23] = 8'(127 + range(low_exponent, high_exponent));
    return value;
  endfunction

endclass
