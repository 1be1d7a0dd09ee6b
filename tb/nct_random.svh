// Seeded random numbers

class nct_random;

  local longint unsigned state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
    void'(next());
  endfunction

  // Step the xorshift generator
  function longint unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int unsigned below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(next() % longint'(limit));
  endfunction

  function int range(int low, int high);
    return low + int'(below(int'(high - low + 1)));
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [31:0] word();
    return next() >> 16;
  endfunction

endclass
