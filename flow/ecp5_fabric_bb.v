// Blackboxes of the ECP5 fabric cells that the RTL instantiates by hand. The
// yosys library defines them as whiteboxes, which read_slang would flatten
// into plain logic, so synthesis reads these declarations instead.

(* blackbox *)
module LUT4 (input A, input B, input C, input D, output Z);
  parameter [15:0] INIT = 16'h0000;
endmodule

(* blackbox *)
module PFUMX (input ALUT, input BLUT, input C0, output Z);
endmodule

(* blackbox *)
module L6MUX21 (input D0, input D1, input SD, output Z);
endmodule

(* blackbox *)
module TRELLIS_DPR16X4 (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  parameter WCKMUX = "WCK";
  parameter WREMUX = "WRE";
  parameter [63:0] INITVAL = 64'h0000000000000000;
endmodule

(* blackbox *)
module TRELLIS_FF (input CLK, input LSR, input CE, input DI, input M, output Q);
  parameter GSR = "ENABLED";
  parameter CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
endmodule
