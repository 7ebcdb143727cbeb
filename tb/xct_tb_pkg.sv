// Testbench random source
package xct_tb_pkg;

  // xorshift32, so every simulator draws the same sequence from one seed
  class xct_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
