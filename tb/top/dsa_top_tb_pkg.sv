// ----------------------------------------------------------------------------
// dsa_top_tb_pkg.sv
// Failure reporting and random numbers of the top testbench
// ----------------------------------------------------------------------------

package dsa_top_tb_pkg;

  int failures = 0;

  // Reporting
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  // Later failures of one kind are counted, not printed
  bit failure_kinds_seen[string];

  function automatic void fail_once(string kind, string message);
    if (failure_kinds_seen.exists(kind)) begin
      failures++;
      return;
    end
    failure_kinds_seen[kind] = 1;
    fail({message, " (reported once)"});
  endfunction

  // Xorshift, identical in every simulator
  class random_source;
    static int unsigned state = 32'h1234_5678;

    static function void seed(int unsigned value);
      state = value * 32'h9E37_79B9 + 32'h6D2B_79F5;
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function logic [511:0] half();
      logic [511:0] value;
      for (int index = 0; index < 16; index++)
        value[index*32 +: 32] = word();
      return value;
    endfunction

    static function logic [15:0] mask();
      case (word() % 4)
        0, 1:    return 16'hFFFF;
        2:       return 16'(word());
        default: return 16'(word()) & 16'(word());
      endcase
    endfunction
  endclass

  function automatic void seed_random(int unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic int unsigned random_word();
    return random_source::word();
  endfunction

  function automatic int random_below(int limit);
    return int'(random_source::word() % limit);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_half();
    return random_source::half();
  endfunction

  function automatic logic [15:0] random_mask();
    return random_source::mask();
  endfunction

endpackage
