// ===========================================================================
// xpic_tb_pkg.sv   Testbench failure count shared with bound checks
// ===========================================================================

`timescale 1ns/1ps

package xpic_tb_pkg;

  // Bound checks sit inside the design, so every check reports here rather
  // than through a hierarchical path.
  int    failures = 0;
  string first_failure = "";

  // Set once the first reset has acted, because a random start state means
  // nothing before it.
  bit checks_armed = 1'b0;

  // The BENCH FAIL line goes out before $error, since a simulator may stop
  // at the first $error.
  function automatic void fail(input string message);
    failures++;
    if (first_failure == "") first_failure = message;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

endpackage
