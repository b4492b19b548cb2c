// Behavioural model of the ECP5 ODDRX1F output DDR register
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg rise_data;
  reg fall_data;
  reg fall_hold;

  // D1 is held over the falling edge so that it follows D0 of the same cycle
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_hold <= 1'b0;
    else     fall_hold <= fall_data;
  end

  assign Q = SCLK ? rise_data : fall_hold;

endmodule
