// Run control state table, commands, counters, busy pin and reset requests
`timescale 1ns / 1ps

module tb_run_control;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] STANDBY  = 3'd1;
  localparam logic [2:0] ARMED    = 3'd2;
  localparam logic [2:0] COUNTING = 3'd3;
  localparam logic [2:0] RUNNING  = 3'd4;
  localparam logic [2:0] HOLDING  = 3'd5;

  localparam logic [4:0] RESET_RUN = 5'b00001;
  localparam logic [4:0] ARM       = 5'b00010;
  localparam logic [4:0] ENABLE    = 5'b00100;
  localparam logic [4:0] DISABLE   = 5'b01000;
  localparam logic [4:0] STOP      = 5'b10000;

  localparam int HOLD_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        command_strobe = 1'b0;
  logic [4:0]  command = '0;
  logic [15:0] pps_holdover = 16'd10000;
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

  int passed = 0;
  int failed = 0;
  int ignored_count = 0;
  int holding_count = 0;
  int rejoin_count = 0;

  l1t_run_control #(.REFERENCE_HOLD_CYCLES(HOLD_CYCLES)) dut (.*);

  // The processing domain reports RESET_RUN back a few cycles later
  always @(posedge clk) begin
    reset_run_seen <= 1'b0;
    if (reset_run) begin
      repeat (4) @(posedge clk);
      reset_run_seen <= 1'b1;
    end
  end

  always #10 clk = ~clk;

  always @(posedge clk) begin
    if (command_ignored) ignored_count++;
    if (entered_holding) holding_count++;
    if (rejoined)        rejoin_count++;
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s (state %0d origin %0d enable %0b pps %0d events %0d)", name, state,
               origin, remembered_enable, pps_counter, event_counter);
    end
  endtask

  task automatic issue(input logic [4:0] bits);
    @(posedge clk);
    command_strobe <= 1'b1;
    command        <= bits;
    @(posedge clk);
    command_strobe <= 1'b0;
    command        <= '0;
    repeat (3) @(posedge clk);
  endtask

  task automatic pps;
    @(posedge clk) pps_in <= 1'b1;
    repeat (10) @(posedge clk);
    pps_in <= 1'b0;
    repeat (10) @(posedge clk);
  endtask

  task automatic expect_state(input string name, input logic [2:0] expected);
    check(name, state == expected);
  endtask

  task automatic expect_ignored(input string name, input logic [4:0] bits, input int count);
    int ignored_before;
    ignored_before = ignored_count;
    issue(bits);
    check(name, ignored_count - ignored_before == count);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Idle after reset, and ignored commands
    expect_state("reset leaves Idle", IDLE);
    check("busy pin high outside Running", busy_out);
    expect_ignored("ARM in Idle is ignored", ARM, 1);
    expect_ignored("ENABLE in Idle is ignored", ENABLE, 1);
    expect_ignored("DISABLE in Idle is ignored", DISABLE, 1);
    expect_state("Idle stays Idle", IDLE);

    // Idle to Standby to Armed
    expect_ignored("RESET_RUN in Idle is taken", RESET_RUN, 0);
    expect_state("RESET_RUN gives Standby", STANDBY);
    expect_ignored("ENABLE in Standby is ignored", ENABLE, 1);
    expect_ignored("ARM in Standby is taken", ARM, 0);
    expect_state("ARM gives Armed", ARMED);
    expect_ignored("ARM in Armed is ignored", ARM, 1);

    // Armed waits for a healthy PPS
    link_down <= 1'b1;
    pps();
    expect_state("PPS with a link down keeps Armed", ARMED);
    link_down <= 1'b0;
    pps();
    expect_state("healthy PPS gives Counting", COUNTING);
    check("PPS counter starts at 0", pps_counter == 0);
    check("start load sent", load_kind == 2'd1 && run_counting && !run_running);
    pps();
    pps();
    check("PPS counted in Counting", pps_counter == 2);

    // Counting and Running
    expect_ignored("DISABLE in Counting is ignored", DISABLE, 1);
    expect_ignored("ENABLE in Counting is taken", ENABLE, 0);
    expect_state("ENABLE gives Running", RUNNING);
    check("run word shows Running", run_running);
    repeat (2) @(posedge clk);
    check("busy pin low in Running", !busy_out);
    expect_ignored("ENABLE in Running is ignored", ENABLE, 1);
    expect_ignored("DISABLE in Running is taken", DISABLE, 0);
    expect_state("DISABLE gives Counting", COUNTING);
    issue(ENABLE);
    expect_state("ENABLE again gives Running", RUNNING);

    // events
    repeat (3) begin
      @(posedge clk) accept <= 1'b1;
      @(posedge clk) accept <= 1'b0;
    end
    repeat (2) @(posedge clk);
    check("event counter counts accepts", event_counter == 3);

    // loss in Running, disable kept in Holding
    link_down <= 1'b1;
    repeat (2) @(posedge clk);
    check("busy pin follows a link down", busy_out);
    expect_state("loss in Running gives Holding", HOLDING);
    check("origin Running, enable 1", origin == RUNNING && remembered_enable);
    check("entered Holding flagged", holding_count == 1);
    expect_ignored("DISABLE in Holding is taken", DISABLE, 0);
    expect_state("DISABLE keeps Holding", HOLDING);
    check("DISABLE clears the remembered enable", !remembered_enable);
    expect_ignored("ARM in Holding is ignored", ARM, 1);
    pps();
    expect_state("PPS during the loss keeps Holding", HOLDING);
    check("PPS counted in Holding", pps_counter == 5);
    link_down <= 1'b0;
    repeat (3) @(posedge clk);
    check("rejoin pending once healthy", rejoin_pending && all_healthy);
    pps();
    expect_state("rejoin with the disable kept gives Counting", COUNTING);
    check("rejoin flagged", rejoin_count == 1 && load_kind == 2'd2);
    check("rejoin load carries the counters", load_pps == 6 && load_events == 3);

    // loss in Counting, enable given in Holding
    proc_in_reset <= 1'b1;
    repeat (2) @(posedge clk);
    expect_state("loss in Counting gives Holding", HOLDING);
    check("origin Counting, enable 0", origin == COUNTING && !remembered_enable);
    expect_ignored("ENABLE in Holding is taken", ENABLE, 0);
    check("ENABLE is remembered", remembered_enable && state == HOLDING);
    pps();
    expect_state("no rejoin while the processing domain is in reset", HOLDING);
    proc_in_reset <= 1'b0;
    pps();
    expect_state("rejoin with the enable gives Running", RUNNING);

    // reference loss in Running, then ENABLE and DISABLE in Holding
    reference_lost <= 1'b1;
    repeat (3) @(posedge clk);
    expect_state("reference loss gives Holding", HOLDING);
    check("reference loss requests a processing reset", proc_reset_request);
    issue(DISABLE);
    issue(ENABLE);
    reference_lost <= 1'b0;
    repeat (HOLD_CYCLES - 8) @(posedge clk);
    check("processing reset held after the reference returns", proc_reset_request);
    repeat (12) @(posedge clk);
    check("processing reset released after the hold", !proc_reset_request);
    pps();
    expect_state("last of ENABLE and DISABLE wins at the rejoin", RUNNING);

    // two commands in one write, lowest bit first
    expect_ignored("ENABLE and DISABLE in Running", ENABLE | DISABLE, 1);
    expect_state("ENABLE ignored, then DISABLE taken", COUNTING);
    expect_ignored("DISABLE and ENABLE in Counting", ENABLE | DISABLE, 0);
    expect_state("ENABLE taken, then DISABLE taken", COUNTING);
    expect_ignored("RESET_RUN and ARM", RESET_RUN | ARM, 0);
    expect_state("RESET_RUN then ARM gives Armed", ARMED);
    check("RESET_RUN clears the counters", event_counter == 0 && pps_counter == 0);
    pps();
    issue(ENABLE);
    expect_ignored("ENABLE and STOP", ENABLE | STOP, 1);
    expect_state("STOP wins over an ignored ENABLE", IDLE);

    // STOP and RESET_RUN from Holding and Running
    issue(RESET_RUN | ARM);
    pps();
    issue(ENABLE);
    link_down <= 1'b1;
    repeat (2) @(posedge clk);
    issue(STOP);
    expect_state("STOP in Holding gives Idle", IDLE);
    link_down <= 1'b0;
    issue(RESET_RUN | ARM);
    pps();
    issue(ENABLE);
    repeat (2) begin
      @(posedge clk) accept <= 1'b1;
      @(posedge clk) accept <= 1'b0;
    end
    issue(RESET_RUN);
    expect_state("RESET_RUN in Running gives Standby", STANDBY);
    check("RESET_RUN in Running clears the events", event_counter == 0);

    // domain reset requests
    domain_reset <= 4'b1011;
    repeat (2) @(posedge clk);
    check("DOMAIN_RESET bits request their resets",
          left_reset_request && right_reset_request && !proc_reset_request && eth_reset_request);
    domain_reset    <= 4'b0100;
    proc_pll_locked <= 1'b0;
    repeat (4) @(posedge clk);
    check("processing reset from DOMAIN_RESET and PLL", proc_reset_request && !left_reset_request);
    domain_reset <= 4'b0000;
    repeat (4) @(posedge clk);
    check("PLL unlocked alone holds the processing reset", proc_reset_request);
    proc_pll_locked <= 1'b1;
    repeat (4) @(posedge clk);
    check("all reset requests released", !proc_reset_request && !eth_reset_request);

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
