// 8:1 multiplexer in two slices: four LUT4, two PFUMX, one L6MUX21
module l1t_mux8 (
  input  logic [7:0] data,
  input  logic [2:0] select,
  output logic       z
);

  logic [3:0] pair;
  logic [1:0] quad;

  for (genvar i = 0; i < 4; i++) begin : lut
    LUT4 #(.INIT(16'hCACA)) select_0 (
      .A (data[2 * i]),
      .B (data[2 * i + 1]),
      .C (select[0]),
      .D (1'b0),
      .Z (pair[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : slice
    PFUMX select_1 (
      .ALUT (pair[2 * i + 1]),
      .BLUT (pair[2 * i]),
      .C0   (select[1]),
      .Z    (quad[i])
    );
  end

  L6MUX21 select_2 (
    .D0 (quad[0]),
    .D1 (quad[1]),
    .SD (select[2]),
    .Z  (z)
  );

endmodule
