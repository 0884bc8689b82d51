// ---------------------------------------------------------------
// ers_replay_timer.sv  Replay timer for lost ack words
// ---------------------------------------------------------------

module ers_replay_timer (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] timeout,
  input  logic        timeout_load,
  input  logic        word_present,
  input  logic        judged,
  input  logic        idle,
  input  logic        replaying,

  output logic        expire
);

  // ---------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------
  // Every input is a register output, so the expiry does not wait for the
  // range check. The count restarts in the cycle after an in-range word,
  // and a word of any kind on the pin register puts the expiry off by a
  // cycle while the count waits at its limit.
  logic [15:0] count_q;
  logic        clear;
  logic        at_limit;

  assign clear    = judged || idle || replaying || timeout_load || (timeout == 16'd0);
  assign at_limit = (count_q == timeout - 16'd1);
  assign expire   = !clear && at_limit && !word_present;

  always_ff @(posedge clk) begin
    if (rst || clear || expire) begin
      count_q <= 16'd0;
    end else if (!at_limit) begin
      count_q <= count_q + 16'd1;
    end
  end

endmodule
