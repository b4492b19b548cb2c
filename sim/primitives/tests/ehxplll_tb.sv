// EHXPLLL model against the two PLLs of the shell
`timescale 1ns / 1ps

module ehxplll_tb;

  logic reference = 1'b0;
  logic oscillator = 1'b0;
  logic reference_running = 1'b1;
  real  reference_half = 50.0;

  always begin
    #(reference_half);
    if (reference_running) reference = ~reference;
  end

  always #20 oscillator = ~oscillator;

  // 10 MHz to 120 MHz
  wire proc_clk;
  wire proc_locked;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
  ) u_proc_pll (
    .CLKI(reference), .CLKFB(proc_clk), .CLKOP(proc_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .LOCK(proc_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // 25 MHz to 125 MHz, 125 MHz at 90 degrees and 50 MHz
  wire eth_clk;
  wire eth_clk90;
  wire ctrl_clk;
  wire local_locked;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(9), .FEEDBK_PATH("CLKOP")
  ) u_local_pll (
    .CLKI(oscillator), .CLKFB(eth_clk), .CLKOP(eth_clk), .CLKOS(eth_clk90), .CLKOS2(ctrl_clk), .CLKOS3(),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .LOCK(local_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge times
  real reference_edge = 0.0;
  real oscillator_edge = 0.0;
  real proc_edge = 0.0;
  real proc_period = 0.0;
  real eth_edge = 0.0;
  real eth_period = 0.0;
  real eth90_delay = 0.0;
  real ctrl_edge = 0.0;
  real ctrl_period = 0.0;

  always @(posedge reference) reference_edge = $realtime;
  always @(posedge oscillator) oscillator_edge = $realtime;

  always @(posedge proc_clk) begin
    proc_period = $realtime - proc_edge;
    proc_edge = $realtime;
  end

  always @(posedge eth_clk) begin
    eth_period = $realtime - eth_edge;
    eth_edge = $realtime;
  end

  always @(posedge eth_clk90) eth90_delay = $realtime - eth_edge;

  always @(posedge ctrl_clk) begin
    ctrl_period = $realtime - ctrl_edge;
    ctrl_edge = $realtime;
  end

  integer errors = 0;

  task automatic expect_near(input string what, input real value, input real expected, input real tolerance);
    if (value < expected - tolerance || value > expected + tolerance) begin
      $display("FAIL %s: %0.4f, expected %0.4f", what, value, expected);
      errors = errors + 1;
    end else begin
      $display("ok   %s: %0.4f", what, value);
    end
  endtask

  initial begin
    // Lock
    #10000;
    expect_near("proc LOCK", proc_locked, 1.0, 0.0);
    expect_near("local LOCK", local_locked, 1.0, 0.0);

    @(posedge reference);
    #0.001;
    expect_near("proc_clk period", proc_period, 8.333, 0.002);
    expect_near("proc_clk edge at reference edge", proc_edge - reference_edge, 0.0, 0.002);

    @(posedge oscillator);
    #0.001;
    expect_near("eth_clk period", eth_period, 8.0, 0.002);
    expect_near("eth_clk90 delay", eth90_delay, 2.0, 0.002);
    expect_near("ctrl_clk period", ctrl_period, 20.0, 0.002);
    expect_near("ctrl_clk edge at oscillator edge", ctrl_edge - oscillator_edge, 0.0, 0.002);
    expect_near("eth_clk edge at oscillator edge", eth_edge - oscillator_edge, 0.0, 0.002);

    // Reference 200 ppm fast
    reference_half = 50.0 * (1.0 - 200e-6);
    #20000;
    @(posedge reference);
    #0.001;
    expect_near("proc_clk period after drift", proc_period, 8.3317, 0.002);
    expect_near("proc_clk edge after drift", proc_edge - reference_edge, 0.0, 0.002);
    expect_near("proc LOCK after drift", proc_locked, 1.0, 0.0);

    // Reference lost and back
    reference_running = 1'b0;
    #2000;
    expect_near("proc LOCK without reference", proc_locked, 0.0, 0.0);
    @(posedge proc_clk);
    @(posedge proc_clk);
    expect_near("proc_clk period without reference", proc_period, 8.3317, 0.002);

    reference_half = 50.0;
    reference_running = 1'b1;
    #6000;
    expect_near("proc LOCK after return", proc_locked, 1.0, 0.0);
    @(posedge reference);
    #0.001;
    expect_near("proc_clk period after return", proc_period, 8.333, 0.002);
    expect_near("proc_clk edge after return", proc_edge - reference_edge, 0.0, 0.002);

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d checks", errors);
    $finish;
  end

endmodule
