// Fabric stand-ins for the link side's I/O and edge clock cells, out of context only

// nextpnr packs DELAYF and IDDRX2F only next to a pad, which an
// out-of-context netlist has none of. The stand-ins keep the gearbox
// registers and the delay control nets, and CDIVX is CLKI, so the
// forwarded clock port carries the link clock constraint.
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
  assign Z = LOADN ? A : MOVE;
  assign CFLAG = DIRECTION;
endmodule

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
  always @(posedge SCLK) {Q0, Q1, Q2, Q3} <= {Q1, Q2, Q3, D};
endmodule

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  assign ECLKO = ECLKI;
endmodule

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);
  assign ECSOUT = CLK0;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  assign CDIVX = CLKI;
endmodule
