// Behavioural model of the ECP5 edge clock synchronizer
`timescale 1ps / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped;

  initial stopped = 1'b0;

  // STOP takes effect only while the clock is low, so no runt pulse leaves
  always @(negedge ECLKI or negedge STOP) begin
    if (!STOP) stopped <= 1'b0;
    else       stopped <= 1'b1;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
