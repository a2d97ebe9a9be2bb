// Testbench random numbers

// A generator of its own keeps every simulator on the same sequence.
class iq_random;
  bit [31:0] state;

  function new(int seed);
    state = 32'h2545_F491 ^ (seed * 32'h0101_0101 + 32'h1234_5679);
    if (state == 0) state = 32'h1;
    repeat (8) void'(next());
  endfunction

  function bit [31:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Draw an integer in low..high
  function int range(int low, int high);
    if (high <= low) return low;
    return low + int'(next() % (high - low + 1));
  endfunction

  // Draw true with the given percentage
  function bit chance(int percent);
    return int'(next() % 100) < percent;
  endfunction
endclass
