// Slice or I/O-cell flip-flop of the ECP5, for the settings the shell uses:
// clock taken as is (CLK) or inverted (INV), clock enable from CE or tied
// on, set/reset from LSR, synchronous (LSR_OVER_CE) or asynchronous,
// to 0 (RESET) or 1 (SET). The global set/reset is not modelled; the
// register starts at its REGSET value.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
module TRELLIS_FF (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
  output Q
);

  parameter GSR    = "ENABLED";
  parameter CEMUX  = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";

  localparam [0:0] RESET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

  wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
  wire enable = (CEMUX == "CE") ? CE : (CEMUX == "INV") ? ~CE : 1'b1;
  wire reset  = (LSRMUX == "LSR") ? LSR : (LSRMUX == "INV") ? ~LSR : 1'b0;

  reg state = RESET_VALUE;
  assign Q = state;

  generate
    if (SRMODE == "ASYNC") begin : asynchronous
      always @(posedge clock or posedge reset)
        if (reset)       state <= RESET_VALUE;
        else if (enable) state <= DI;
    end else begin : synchronous
      always @(posedge clock)
        if (reset)       state <= RESET_VALUE;
        else if (enable) state <= DI;
    end
  endgenerate

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
