// Register that synthesis keeps apart from identical registers, so that a
// value with a wide fan-out can be copied once per group of loads and each
// copy placed next to its own loads. Every bit is a kept fabric flip-flop
// without reset that loads on every clock edge.
module l1t_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // M stays open: nextpnr-ecp5 refuses a flip-flop whose M input is tied.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    (* keep *) TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("LSR_OVER_CE"),
      .REGSET ("RESET")
    ) copy (
      .CLK (clk),
      .LSR (1'b0),
      .CE  (1'b1),
      .DI  (d[i]),
      .M   (),
      .Q   (q[i])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
