// ---------------------------------------------------------------------------
// ers_tb_pkg.sv  Testbench cycle count and verdict
// ---------------------------------------------------------------------------

package ers_tb_pkg;

  // core_clk edges since time zero, read at an edge as that edge's number
  int unsigned cycle;

  typedef enum int {
    READY_ALWAYS,
    READY_TWO_OF_THREE,
    READY_RANDOM,
    READY_STALLS,
    READY_NEVER,
    READY_SCRIPT
  } ready_pattern_t;

  typedef enum int {
    QUEUE_OFF,
    QUEUE_ON,
    QUEUE_CHANGING
  } enable_t;

  string failure = "";
  bit    finished;

  function automatic void fail(string message);
    if (failure == "") begin
      failure = message;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

endpackage
