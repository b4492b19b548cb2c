// Wide-function multiplexer joining two slice multiplexer outputs
module L6MUX21 (
  input  D0,
  input  D1,
  input  SD,
  output Z
);

  assign Z = SD ? D1 : D0;

endmodule
