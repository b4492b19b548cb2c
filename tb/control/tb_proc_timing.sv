// Board timing: crossing counters, PPS alignment and counter-copy loads
`timescale 1ns / 1ps

module tb_proc_timing;

  localparam int      PERIOD    = 20;
  localparam realtime CLK_HALF  = 4.1667;
  localparam int      PPS_WIDTH = 30;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pps_in = 1'b0;
  logic        counting = 1'b1;
  logic        load = 1'b0;
  logic        load_events_too = 1'b0;
  logic [15:0] load_pps = '0;
  logic [31:0] load_events = '0;
  logic        accept = 1'b0;
  logic        load_apply;
  logic        crossing_start;
  logic [23:0] board_crossing;
  logic [47:0] crossing_seq;
  logic [1:0]  pps_epoch;
  logic [1:0]  previous_epoch;
  logic [15:0] pps_copy;
  logic [31:0] event_copy;

  int passed = 0;
  int failed = 0;

  l1t_proc_timing dut (
    .clk, .rst, .pps_in, .pps_period (24'(PERIOD)), .counting, .load, .load_events_too, .load_pps,
    .load_events, .accept, .load_apply, .crossing_start, .board_crossing, .crossing_seq,
    .pps_epoch, .previous_epoch, .pps_copy, .event_copy
  );

  always #(CLK_HALF) clk = ~clk;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s (n %0d seq %0d epoch %0d pps %0d events %0d)", name, board_crossing,
               crossing_seq, pps_epoch, pps_copy, event_copy);
    end
  endtask

  task automatic pulse_load(input logic [15:0] value, input logic [31:0] events, input logic both);
    @(posedge clk);
    load            <= 1'b1;
    load_pps        <= value;
    load_events     <= events;
    load_events_too <= both;
    @(posedge clk);
    load <= 1'b0;
  endtask

  // Cycle t runs from rising edge t to rising edge t + 1. Samples taken at a
  // rising edge belong to the cycle that it ends.
  int tick = 0;

  always @(posedge clk) tick <= tick + 1;

  // reference PPS
  // The reference launches the PPS on a rising proc_clk edge (plus an optional
  // delay), always a whole number of crossings after the first pulse.
  int      rise_tick = -1;
  int      grid_tick = -1;
  realtime grid_delay = 0.0;
  logic    pps_last = 1'b0;

  always @(posedge clk) begin
    pps_last <= pps_in;
    if (pps_in && !pps_last) rise_tick <= tick;
    if (pps_in && pps_last && tick >= rise_tick + PPS_WIDTH) pps_in <= 1'b0;
  end

  task automatic launch_at(input int at_tick);
    do @(posedge clk); while (tick != at_tick - 1);
    if (grid_delay > 0.0) begin
      #(grid_delay);
      pps_in = 1'b1;
    end else begin
      pps_in <= 1'b1;
    end
  endtask

  // first pulse of the reference, at the next rising edge
  task automatic pps_first(input realtime delay);
    @(negedge clk);
    grid_delay = delay;
    grid_tick  = tick + 1;
    launch_at(grid_tick);
  endtask

  // next pulse on the grid, at least the given number of crossings ahead
  task automatic pps_grid(input int crossings);
    int target;
    target = grid_tick;
    while (target < tick + 2 + 12 * crossings) target += 12 * PERIOD;
    launch_at(target);
  endtask

  // crossing monitor, restarted by every reset
  int starts;
  int short_crossings;
  int short_tick;
  int last_start;
  int zero_tick;
  int first_start;
  logic zero_pending = 1'b0;
  int edge_tick;
  int edge_cycle;
  int edge_n;
  int pending_cycles;

  always @(posedge clk) begin
    if (pps_in && !pps_last) zero_pending <= 1'b1;
    if (rst) begin
      zero_pending    <= 1'b0;
      starts          <= 0;
      short_crossings <= 0;
      short_tick      <= -1;
      last_start      <= -1;
      first_start     <= -1;
      pending_cycles  <= 0;
    end else begin
      if (crossing_start) begin
        starts     <= starts + 1;
        last_start <= tick;
        if (first_start < 0) first_start <= tick;
        if (last_start >= 0 && tick - last_start != 12) begin
          short_crossings <= short_crossings + 1;
          short_tick      <= tick;
        end
        if (board_crossing == 0 && zero_pending) begin
          zero_tick    <= tick;
          zero_pending <= 1'b0;
        end
      end
      if (dut.pps_edge) begin
        edge_tick  <= tick;
        edge_cycle <= int'(dut.cycle);
        edge_n     <= int'(board_crossing);
      end
      if (dut.pps_pending) pending_cycles <= pending_cycles + 1;
    end
  end

  task automatic processing_reset(input int cycles);
    @(posedge clk) rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  int grid_zero;
  int epoch_before;
  int early_zero;

  // The script is an always process that ends in $finish. Verilator makes a
  // non-blocking assignment in an initial process blocking, and the DUT would
  // then take the stimulus at the clock edge it follows.
  always begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (12 * 25) @(posedge clk);
    check("board crossing wraps at PPS_PERIOD", board_crossing == 24'd4 && crossing_seq == 48'd24);
    check("crossings are 12 cycles apart before the first PPS", short_crossings == 0 &&
          starts >= 25);

    // first PPS after reset, in the middle of a free-running crossing, with a
    // load in the cycle of the synchronized edge
    wait (dut.cycle == 4'd3);
    pps_first(0.0);
    wait (dut.pps_edge);
    load            = 1'b1;
    load_pps        = 16'd7;
    load_events     = 32'd42;
    load_events_too = 1'b1;
    @(posedge clk) load <= 1'b0;
    repeat (4) @(posedge clk);
    check("first PPS after reset starts crossing 0 three cycles after the PPS edge",
          zero_tick == rise_tick + 3 && board_crossing == 0 && pps_epoch == 2'd1);
    check("realignment lands crossing 0 on the cycle after the synchronized edge",
          zero_tick == edge_tick + 1 && pending_cycles == 0);
    check("realignment cuts exactly one crossing short", short_crossings == 1 &&
          short_tick == zero_tick && edge_cycle != 11);
    check("load in the edge cycle applied after the new second, not counted twice",
          pps_copy == 16'd7 && event_copy == 32'd42);
    grid_zero = zero_tick;

    // accepts count on the event copy
    repeat (3) begin
      @(posedge clk) accept <= 1'b1;
      @(posedge clk) accept <= 1'b0;
    end
    @(posedge clk);
    check("accepts count on the event copy", event_copy == 32'd45);

    // next PPS on the grid, load after the new second, PPS only
    pps_grid(1);
    wait (board_crossing == 24'd0);
    repeat (6) @(posedge clk);
    check("later PPS falls on the last cycle of crossing PPS_PERIOD - 1",
          edge_cycle == 11 && edge_n == PERIOD - 1 && zero_tick == rise_tick + 3);
    check("PPS copy counts the edge", pps_copy == 16'd8 && pps_epoch == 2'd2);
    pulse_load(16'd9, 32'd0, 1'b0);
    repeat (2) @(posedge clk);
    check("late plain load sets the PPS copy only", pps_copy == 16'd9 && event_copy == 32'd45);

    // not counting
    counting <= 1'b0;
    pps_grid(1);
    wait (board_crossing == 24'd0);
    repeat (3) @(posedge clk);
    check("no PPS count outside counting states", pps_copy == 16'd9 && pps_epoch == 2'd3);

    repeat (12 * 30) @(posedge clk);
    check("crossings stay 12 cycles apart through later PPS edges",
          short_crossings == 1 && pending_cycles == 0 && starts > 70 &&
          (zero_tick - grid_zero) % 12 == 0);

    // second processing reset, released off the PPS grid
    counting <= 1'b1;
    wait ((tick - grid_zero) % 12 == 4);
    processing_reset(6);
    repeat (12 * 3) @(posedge clk);
    check("free-running crossings after the second reset are off the PPS grid",
          first_start >= 0 && (first_start - grid_zero) % 12 != 0 && pps_epoch == 2'd0);
    pps_grid(1);
    repeat (12) @(posedge clk);
    check("first PPS after a second reset realigns crossings to the same phase",
          zero_tick == rise_tick + 3 && (zero_tick - grid_zero) % 12 == 0 &&
          pps_epoch == 2'd1 && short_crossings == 1 && short_tick == zero_tick);
    pps_grid(1);
    repeat (12 * 25) @(posedge clk);
    check("crossings stay 12 cycles apart after the second realignment",
          short_crossings == 1 && pending_cycles == 0 && edge_cycle == 11 &&
          (zero_tick - grid_zero) % 12 == 0 && pps_epoch == 2'd2);

    // reset released while the PPS is high, off the grid again
    pps_grid(1);
    repeat (5) @(posedge clk);
    wait ((tick - grid_zero) % 12 == 3);
    processing_reset(4);
    repeat (12 * 4) @(posedge clk);
    check("PPS already high when the reset ends is not an edge",
          pps_epoch == 2'd0 && short_crossings == 0 && (first_start - grid_zero) % 12 != 0);
    pps_grid(1);
    repeat (12) @(posedge clk);
    check("next PPS edge realigns crossings to the same phase",
          zero_tick == rise_tick + 3 && (zero_tick - grid_zero) % 12 == 0 &&
          pps_epoch == 2'd1 && short_crossings == 1);

    // reference edges just before and just after the falling edge of proc_clk
    wait (!pps_in);
    processing_reset(3);
    repeat (12 * 2) @(posedge clk);
    pps_first(0.5 * CLK_HALF);
    repeat (12) @(posedge clk);
    early_zero = zero_tick - rise_tick;
    repeat (PPS_WIDTH) @(posedge clk);
    processing_reset(3);
    repeat (12 * 2) @(posedge clk);
    pps_first(1.5 * CLK_HALF);
    repeat (12) @(posedge clk);
    check("PPS sampled on the falling edge, an edge after it is seen one cycle later",
          early_zero == 3 && zero_tick == rise_tick + 4 && zero_tick == edge_tick + 1 &&
          pps_epoch == 2'd1);
    epoch_before = int'(pps_epoch);
    pps_grid(1);
    repeat (12 * 25) @(posedge clk);
    check("later PPS edges of that reference fall on the last cycle of a crossing",
          edge_cycle == 11 && short_crossings <= 1 && pending_cycles == 0 &&
          zero_tick == rise_tick + 4 && int'(pps_epoch) == epoch_before + 1);

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
