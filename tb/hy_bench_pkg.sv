// Bench settings shared with models
package hy_bench_pkg;

  // Stuck bit of one macro, none when stuck_macro is negative
  int stuck_macro = -1;
  int stuck_bit = 0;
  bit stuck_value = 0;

endpackage
