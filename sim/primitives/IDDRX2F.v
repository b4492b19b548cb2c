// Behavioural model of the ECP5 4:1 input gearbox
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// D is sampled on both ECLK edges. At each SCLK rising edge the four bits
// taken on the last four ECLK edges appear on Q0 (earliest) to Q3 (latest),
// so the model's latency is one SCLK cycle from the first of those bits.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  reg [3:0] samples;

  initial begin
    samples = 4'b0000;
    {Q0, Q1, Q2, Q3} = 4'b0000;
  end

  // newest sample in bit 0
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) samples <= 4'b0000;
    else     samples <= {samples[2:0], D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else     {Q0, Q1, Q2, Q3} <= samples;
  end

endmodule
