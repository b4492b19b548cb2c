// 16:1 multiplexer packed into one PFU: eight LUT4, four PFUMX, three L6MUX21
module l1t_mux16 (
  input  logic [15:0] data,
  input  logic [3:0]  select,
  output logic        z
);

  logic [7:0] pair;
  logic [3:0] quad;
  logic [1:0] octet;

  for (genvar i = 0; i < 8; i++) begin : lut
    LUT4 #(.INIT(16'hCACA)) select_0 (
      .A (data[2 * i]),
      .B (data[2 * i + 1]),
      .C (select[0]),
      .D (1'b0),
      .Z (pair[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : slice
    PFUMX select_1 (
      .ALUT (pair[2 * i + 1]),
      .BLUT (pair[2 * i]),
      .C0   (select[1]),
      .Z    (quad[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : wide
    L6MUX21 select_2 (
      .D0 (quad[2 * i]),
      .D1 (quad[2 * i + 1]),
      .SD (select[2]),
      .Z  (octet[i])
    );
  end

  L6MUX21 select_3 (
    .D0 (octet[0]),
    .D1 (octet[1]),
    .SD (select[3]),
    .Z  (z)
  );

endmodule
