// Behavioural model of the ECP5 edge clock divider
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // CDIVX follows the CLKI rising edge by 100 ps, so a transfer in the
  // IDDRX2F model never shares a time step with an edge clock edge.
  localparam integer OUTPUT_DELAY_PS = 100;

  reg divided;

  initial begin
    divided = 1'b0;
    if (DIV != "2.0") begin
      $display("CLKDIVF model: only DIV \"2.0\" is modelled");
      $finish;
    end
  end

  // ALIGNWD slips the output by one CLKI cycle
  always @(posedge CLKI or posedge RST) begin
    if (RST)           divided <= #(OUTPUT_DELAY_PS) 1'b0;
    else if (!ALIGNWD) divided <= #(OUTPUT_DELAY_PS) ~divided;
  end

  assign CDIVX = divided;

endmodule
