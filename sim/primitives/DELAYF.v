// Behavioural model of the ECP5 input delay cell
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer LAST_TAP = 127;

  integer tap;
  reg     delayed;

  initial begin
    tap = DEL_VALUE;
    delayed = 1'b0;
  end

  // LOADN low loads DEL_VALUE. DIRECTION 0 adds delay and 1 removes it,
  // sampled when MOVE falls.
  always @(negedge LOADN or negedge MOVE) begin
    if (LOADN !== 1'b1)                            tap <= DEL_VALUE;
    else if (DIRECTION === 1'b0 && tap < LAST_TAP) tap <= tap + 1;
    else if (DIRECTION === 1'b1 && tap > 0)        tap <= tap - 1;
  end

  // Transport delay, so pulses shorter than the delay survive. Verilator
  // drops a delayed assignment that is still pending when A changes again,
  // so every edge waits in a queue with its due time.
  longint due [$];
  reg     level [$];
  event   pushed;

  always @(A) begin
    due.push_back($time + tap * TAP_PS);
    level.push_back(A);
    -> pushed;
  end

  always begin
    if (due.size() == 0) begin
      @(pushed);
    end else begin
      if (due[0] > $time) #(due[0] - $time);
      delayed <= level.pop_front();
      void'(due.pop_front());
    end
  end

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b0) ? (tap == LAST_TAP) : (tap == 0);

endmodule
