// Black-box declarations of the ECP5 cells that the core instantiates, for read_slang
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  D0,
  input  D1,
  input  SD,
  output Z
);
endmodule

(* blackbox *)
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
  output Q
);
endmodule
