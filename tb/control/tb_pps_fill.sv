// PPS fill-in across outages with the local oscillator off nominal
`timescale 1ns / 1ps

module tb_pps_fill;

  // The PPS period is scaled to 1 ms so the run stays short. The oscillator
  // offset in ppm comes from +ppm=N (default 100, fast).
  localparam realtime PPS_PERIOD = 1_000_000.0;

  localparam logic [4:0] RESET_RUN = 5'b00001;
  localparam logic [4:0] ARM       = 5'b00010;
  localparam logic [4:0] ENABLE    = 5'b00100;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        command_strobe = 1'b0;
  logic [4:0]  command = '0;
  logic [15:0] pps_holdover = 16'd10;
  logic [3:0]  domain_reset = '0;
  logic        pps_in = 1'b0;
  logic        reference_lost = 1'b0;
  logic        proc_pll_locked = 1'b1;
  logic        proc_in_reset = 1'b0;
  logic        link_down = 1'b0;
  logic        clock_stopped = 1'b0;
  logic        accept = 1'b0;
  logic        reset_run_seen = 1'b0;
  logic        processing_busy = 1'b0;

  logic [2:0]  state;
  logic [2:0]  origin;
  logic        remembered_enable;
  logic        pps_uncertain;
  logic        all_healthy;
  logic        rejoin_pending;
  logic        command_ignored;
  logic        entered_holding;
  logic        rejoined;
  logic        reset_run;
  logic [31:0] event_counter;
  logic [15:0] pps_counter;
  logic [31:0] pps_measured;
  logic        run_running;
  logic        run_counting;
  logic        load_toggle;
  logic [1:0]  load_kind;
  logic [15:0] load_pps;
  logic [31:0] load_events;
  logic        busy_out;
  logic        left_reset_request;
  logic        right_reset_request;
  logic        proc_reset_request;
  logic        eth_reset_request;

  int      passed = 0;
  int      failed = 0;
  int      ppm = 100;
  realtime half_period;
  int      pulse = 0;
  bit      outage = 1'b0;

  l1t_run_control #(.REFERENCE_HOLD_CYCLES(16)) dut (.*);

  // The processing domain reports RESET_RUN back a few cycles later
  always @(posedge clk) begin
    reset_run_seen <= 1'b0;
    if (reset_run) begin
      repeat (4) @(posedge clk);
      reset_run_seen <= 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("ppm=%d", ppm));
    half_period = 10.0 / (1.0 + ppm * 1.0e-6);
    forever #(half_period) clk = ~clk;
  end

  // reference PPS, numbered from the one that starts Counting
  initial begin
    forever begin
      #(PPS_PERIOD - 1000.0);
      pulse++;
      if (!outage) pps_in = 1'b1;
      #(1000.0);
      pps_in = 1'b0;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s (pps counter %0d, pulse %0d, measured %0d, uncertain %0b)", name,
               pps_counter, pulse, pps_measured, pps_uncertain);
    end
  endtask

  task automatic issue(input logic [4:0] bits);
    @(posedge clk);
    command_strobe <= 1'b1;
    command        <= bits;
    @(posedge clk);
    command_strobe <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // wait until just after the given reference pulse has been seen
  task automatic after_pulse(input int number);
    wait (pulse == number);
    #(2000.0);
  endtask

  int first;
  int expected_measure;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    issue(RESET_RUN | ARM);

    after_pulse(1);
    first = pulse;
    check("run starts Counting at a PPS", state == 3'd3 && pps_counter == 0);
    issue(ENABLE);

    after_pulse(first + 4);
    expected_measure = int'(1.0e6 / (2.0 * half_period));
    check("PPS period measured in oscillator cycles",
          pps_measured >= 32'(expected_measure - 1) && pps_measured <= 32'(expected_measure + 1));
    check("PPS counted while present", pps_counter == 4);

    // outage just after a PPS, over three periods, with the reference lost
    outage         = 1'b1;
    reference_lost = 1'b1;
    after_pulse(first + 6);
    check("Holding during the outage", state == 3'd5);
    outage         = 1'b0;
    reference_lost = 1'b0;
    after_pulse(first + 7);
    check("three-period outage filled in exactly", pps_counter == 7);
    check("rejoin at the returning PPS", state == 3'd4 && load_kind == 2'd2 && load_pps == 7);
    check("short outage leaves PPS_UNCERTAIN clear", !pps_uncertain);

    after_pulse(first + 9);
    check("counting goes on after the rejoin", pps_counter == 9);

    // outage longer than PPS_HOLDOVER
    outage = 1'b1;
    after_pulse(first + 23);
    outage = 1'b0;
    after_pulse(first + 24);
    check("long outage filled in exactly", pps_counter == 24);
    check("outage over PPS_HOLDOVER sets PPS_UNCERTAIN", pps_uncertain);

    after_pulse(first + 26);
    check("PPS_UNCERTAIN stays set", pps_uncertain && pps_counter == 26);
    issue(RESET_RUN);
    check("RESET_RUN clears PPS_UNCERTAIN", !pps_uncertain && pps_counter == 0);

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
