// Register that synthesis keeps apart from identical registers, so that a
// value with a wide fan-out can be copied once per group of loads and each
// copy placed next to its own loads. Every bit is a kept fabric flip-flop
// without reset that loads on every clock edge, or on enable when USE_ENABLE
// is set.
module l1t_copy_reg #(
  parameter int WIDTH      = 1,
  parameter bit USE_ENABLE = 0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // M stays open, because nextpnr-ecp5 refuses a flip-flop whose M input is
  // tied. The two branches differ in CEMUX only, which must reach the netlist
  // as a plain string.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (USE_ENABLE) begin : loaded
      (* keep *) TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("CE"),
        .CLKMUX ("CLK"),
        .LSRMUX ("LSR"),
        .SRMODE ("LSR_OVER_CE"),
        .REGSET ("RESET")
      ) copy (
        .CLK (clk),
        .LSR (1'b0),
        .CE  (enable),
        .DI  (d[i]),
        .M   (),
        .Q   (q[i])
      );
    end else begin : free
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
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
