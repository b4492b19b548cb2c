// Slice multiplexer joining the two LUT4 outputs of one slice
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);

  // C0 high selects ALUT, the F1 lookup table of the slice
  assign Z = C0 ? ALUT : BLUT;

endmodule
