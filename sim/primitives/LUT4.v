// Four-input lookup table, output bit INIT[{D, C, B, A}]
// The table is read through two-way selects, as in the device's own model, so
// an unknown input that cannot change the output gives a known output.
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);

  wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
  wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
  wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];

  assign Z = A ? by_b[1] : by_b[0];

endmodule
