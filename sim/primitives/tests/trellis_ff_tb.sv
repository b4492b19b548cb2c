// TRELLIS_FF model: inverted clock, clock enable, synchronous and
// asynchronous reset to 0 and to 1
`timescale 1ns / 1ps

module trellis_ff_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic ce = 1'b1;
  logic lsr = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  wire q_rise, q_fall, q_enable, q_set, q_async;

  TRELLIS_FF #(.CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    rise (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(d), .M(1'b0), .Q(q_rise));
  TRELLIS_FF #(.CEMUX("1"), .CLKMUX("INV"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("RESET"))
    fall (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(d), .M(1'b0), .Q(q_fall));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    enable (.CLK(clk), .LSR(lsr), .CE(ce), .DI(d), .M(1'b0), .Q(q_enable));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("SET"))
    set (.CLK(clk), .LSR(lsr), .CE(ce), .DI(d), .M(1'b0), .Q(q_set));
  TRELLIS_FF #(.CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("RESET"))
    async (.CLK(clk), .LSR(lsr), .CE(1'b1), .DI(d), .M(1'b0), .Q(q_async));

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      $display("FAIL %s: %b, expected %b at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  initial begin
    // the rising-edge register takes d at the rising edge only
    @(negedge clk); #1 d = 1'b1;
    expect_bit("fall register before its edge", q_fall, 1'b0);
    @(posedge clk); #1;
    expect_bit("rise register at rising edge", q_rise, 1'b1);
    d = 1'b0;
    @(negedge clk); #1;
    expect_bit("fall register at falling edge", q_fall, 1'b0);
    expect_bit("rise register holds between rising edges", q_rise, 1'b1);
    d = 1'b1;
    @(posedge clk); #1;
    expect_bit("fall register holds between falling edges", q_fall, 1'b0);
    @(negedge clk); #1;
    expect_bit("fall register takes d at falling edge", q_fall, 1'b1);

    // clock enable low holds, synchronous reset wins over a low enable
    ce = 1'b0; d = 1'b0;
    @(posedge clk); #1;
    expect_bit("enable low holds", q_enable, 1'b1);
    lsr = 1'b1;
    #1 expect_bit("synchronous reset waits for the edge", q_enable, 1'b1);
    expect_bit("asynchronous reset acts at once", q_async, 1'b0);
    @(posedge clk); #1;
    expect_bit("synchronous reset over enable", q_enable, 1'b0);
    expect_bit("synchronous set over enable", q_set, 1'b1);
    lsr = 1'b0; ce = 1'b1; d = 1'b0;
    @(posedge clk); #1;
    expect_bit("set register takes d", q_set, 1'b0);

    if (errors == 0) $display("PASS");
    $finish;
  end

endmodule
