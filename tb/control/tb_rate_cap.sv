// Rate cap unit test
`timescale 1ns / 1ps

module tb_rate_cap;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic [5:0]  limit = 6'd5;
  logic [23:0] window = 24'd1000;
  logic        check = 1'b0;
  logic [47:0] check_seq = '0;
  logic        busy;
  logic        record = 1'b0;
  logic [47:0] record_seq = '0;

  int passed = 0;
  int failed = 0;

  l1t_rate_cap dut (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .limit      (limit),
    .window     (window),
    .check      (check),
    .check_seq  (check_seq),
    .busy       (busy),
    .record     (record),
    .record_seq (record_seq)
  );

  always #4.1667 clk = ~clk;

  task automatic expect_busy(input string name, input logic [47:0] seq, input logic expected);
    @(posedge clk);
    check     <= 1'b1;
    check_seq <= seq;
    @(posedge clk);
    check <= 1'b0;
    repeat (4) @(posedge clk);
    if (busy === expected) begin
      passed++;
      $display("PASS: %s (crossing %0d busy %0b)", name, seq, busy);
    end else begin
      failed++;
      $display("FAIL: %s (crossing %0d busy %0b, expected %0b)", name, seq, busy, expected);
    end
  endtask

  task automatic accept_at(input logic [47:0] seq);
    @(posedge clk);
    record     <= 1'b1;
    record_seq <= seq;
    @(posedge clk);
    record <= 1'b0;
    repeat (10) @(posedge clk);
  endtask

  task automatic processing_reset;
    @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  endtask

  localparam logic [47:0] SECOND = 48'd10_000_000;

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // N accepts in W, then one more
    expect_busy("empty cap is open", 48'd100, 1'b0);
    for (int i = 0; i < 4; i++) accept_at(48'd100 + 48'(100 * i));
    expect_busy("four of five accepts leave it open", 48'd450, 1'b0);
    accept_at(48'd500);
    expect_busy("fifth accept closes it", 48'd501, 1'b1);
    expect_busy("last crossing inside the window", 48'd1099, 1'b1);
    expect_busy("oldest accept leaves the window", 48'd1100, 1'b0);
    accept_at(48'd1100);
    expect_busy("sixth accept closes it again", 48'd1101, 1'b1);
    expect_busy("second oldest leaves the window", 48'd1200, 1'b0);

    // processing reset in mid-window
    processing_reset();
    expect_busy("reset clears every entry", 48'd0, 1'b0);
    for (int i = 0; i < 5; i++) accept_at(48'd10 + 48'(10 * i));
    expect_busy("cap after the reset", 48'd60, 1'b1);
    expect_busy("cap after the reset opens", 48'd1010, 1'b0);

    // a write of N or W clears the entries
    @(posedge clk) clear <= 1'b1;
    @(posedge clk) clear <= 1'b0;
    expect_busy("clear on N write", 48'd61, 1'b0);

    // accepts just before a PPS, then crossing 10 after it
    processing_reset();
    for (int i = 0; i < 5; i++) accept_at(7 * SECOND + 48'd9_999_500 + 48'(100 * i));
    expect_busy("PPS wrap keeps the cap busy", 8 * SECOND + 48'd10, 1'b1);
    expect_busy("PPS wrap opens after W", 8 * SECOND + 48'd500, 1'b0);

    // N of 32 and W at its maximum
    processing_reset();
    limit  <= 6'd32;
    window <= 24'hFF_FFFF;
    for (int i = 0; i < 32; i++) accept_at(48'd1000 + 48'(i));
    expect_busy("32 accepts close the cap", 48'd2000, 1'b1);
    expect_busy("full window opens", 48'd1000 + 48'hFF_FFFF, 1'b0);

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
