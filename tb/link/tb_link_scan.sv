// Tap scan with coarse steps on the last four links of the right side, with jittered eyes
`timescale 1ps / 1ps

module tb_link_scan;

  `include "l1t_enc8b10b_model.svh"

  localparam int LINKS      = 4;
  localparam int FIRST_LINK = 30;
  localparam int UI         = 1666;
  localparam int TAP_PS     = 25;
  localparam int CTRL_HALF  = 9999;
  localparam int PERIOD     = 40;
  localparam int SECOND_PS  = PERIOD * 60 * UI;
  // closest that a visited tap may sample to the earliest or latest edge
  localparam int GUARD      = 3;
  localparam longint SCAN_LIMIT = 64'd1_000_000_000;
  localparam longint TIME_LIMIT = 64'd3_000_000_000;

  localparam logic [7:0] K28_5 = 8'hBC;

  function automatic int lag(input int link);
    return 7 * link;
  endfunction

  function automatic logic [47:0] payload(input int link, input int crossing, input int second);
    logic [63:0] x;
    x = 64'h6A09_E667_F3BC_C908 ^ (64'(link) << 40) ^ (64'(crossing) << 12) ^ 64'(second);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x[47:0];
  endfunction

  // clocks and reset
  logic tx_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_ctrl = 1'b1;
  logic reset_request = 1'b1;

  always #(UI) tx_clk = ~tx_clk;
  always #(CTRL_HALF) ctrl_clk = ~ctrl_clk;

  // Eyes. The data edges of a link sit edge_ps after the forwarded clock
  // edges, every other one jitter_ps early and the rest jitter_ps late.
  int edge_ps [LINKS];
  int jitter_ps [LINKS];

  // senders
  logic [LINKS-1:0] data_line = '0;
  longint           bit_time = -1;
  logic [9:0]       code [LINKS];
  logic             disparity [LINKS];
  logic [LINKS-1:0] line_next = '0;
  int               line_delay [LINKS];
  event             bits_ready;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      disparity[i] = 1'b0;
      code[i] = 10'd0;
      edge_ps[i] = 800;
      jitter_ps[i] = 0;
    end
  end

  always @(tx_clk) begin
    bit_time = bit_time + 1;
    for (int i = 0; i < LINKS; i++) begin
      longint position;
      int     index;
      int     m;
      int     symbol;
      int     bit_index;
      logic [7:0]  value;
      logic        control;
      logic [10:0] encoded;

      position  = bit_time - lag(i);
      bit_index = int'(position % 10);
      symbol    = int'((position % 60) / 10);
      index     = int'(position / 60);
      m         = index % PERIOD;

      if (position >= 0 && bit_index == 0) begin
        if (m == 0) begin
          value = (symbol == 0) ? K28_5 : (symbol == 1) ? 8'(FIRST_LINK + i) : 8'h00;
          control = (symbol == 0);
        end else begin
          value = 8'(payload(i, m, index / PERIOD) >> (8 * symbol));
          control = 1'b0;
        end
        encoded = tb_encode(value, control, disparity[i]);
        disparity[i] = encoded[10];
        code[i] = encoded[9:0];
      end

      line_next[i]  = (position >= 0) ? code[i][9 - bit_index] : 1'b0;
      line_delay[i] = edge_ps[i] + (bit_time[0] ? jitter_ps[i] : -jitter_ps[i]);
    end
    -> bits_ready;
  end

  for (genvar i = 0; i < LINKS; i++) begin : line
    always @(bits_ready) data_line[i] <= #(line_delay[i]) line_next[i];
  end

  // device under test
  logic [15:0]         scan_dwell = 16'd16;
  logic [6:0]          scan_step = 7'd32;
  logic [LINKS*3-1:0]  link_state;
  logic [LINKS*7-1:0]  link_tap;
  logic [LINKS*4-1:0]  link_offset;
  logic                clock_alive;
  logic [LINKS-1:0]    link_up;
  logic [LINKS*58-1:0] slot_read_data;
  logic [LINKS*3-1:0]  slot_write_gray;

  l1t_link_side #(
    .LINKS      (LINKS),
    .FIRST_LINK (FIRST_LINK),
    .BRIDGE     ('0)
  ) dut (
    .data_pin           (data_line),
    .clock_pin          (tx_clk),
    .reset_request      (reset_request),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (scan_dwell),
    .scan_step          (scan_step),
    .error_limit        (5'd3),
    .pps_period         (24'(PERIOD)),
    .link_state         (link_state),
    .link_tap           (link_tap),
    .link_offset        (link_offset),
    .clock_alive        (clock_alive),
    .link_clock_stopped (1'b0),
    .link_up            (link_up),
    .slot_read_index    ('0),
    .slot_read_data     (slot_read_data),
    .slot_write_gray    (slot_write_gray)
  );

  int delay_tap [LINKS];

  for (genvar i = 0; i < LINKS; i++) begin : probe
    always @* delay_tap[i] = dut.link[i].delay.tap;
  end

  function automatic int state_of(input int link);
    return int'(link_state[3*link +: 3]);
  endfunction

  function automatic int tap_of(input int link);
    return int'(link_tap[7*link +: 7]);
  endfunction

  // Tap reported in LINK_STATUS when the link leaves SCAN
  logic [LINKS-1:0] scanned = '0;
  int               loaded_tap [LINKS];

  always @(posedge ctrl_clk) begin
    for (int i = 0; i < LINKS; i++) begin
      if (!scanned[i] && !reset_request && state_of(i) != 0) begin
        scanned[i]    = 1'b1;
        loaded_tap[i] = tap_of(i);
      end
    end
  end

  // eye model
  function automatic int wrap(input int value);
    return ((value % UI) + UI) % UI;
  endfunction

  // Distance in ps from the sampling instant of a tap to the nearest edge
  // position, negative when the sample falls between the early and late edge.
  function automatic int clearance(input int link, input int tap);
    int offset;
    int width;
    width  = 2 * jitter_ps[link];
    offset = wrap(-TAP_PS * tap - (edge_ps[link] - jitter_ps[link]));
    if (offset <= width) return (offset < width - offset) ? -offset : offset - width;
    return (offset - width < UI - offset) ? offset - width : UI - offset;
  endfunction

  // widest run of error-free visited taps, the lower one on a tie
  task automatic widest_run(input int link, input int step, output int first, output int count);
    int run_first;
    int run_count;
    first = -1;
    count = 0;
    run_count = 0;
    for (int tap = 0; tap < 128; tap += step) begin
      if (clearance(link, tap) > 0) begin
        if (run_count == 0) run_first = tap;
        run_count++;
        if (run_count > count) begin
          count = run_count;
          first = run_first;
        end
      end else begin
        run_count = 0;
      end
    end
  endtask

  function automatic int closest_visit(input int link, input int step);
    int closest;
    closest = UI;
    for (int tap = 0; tap < 128; tap += step) begin
      int distance;
      distance = clearance(link, tap);
      if (distance < 0) distance = -distance;
      if (distance < closest) closest = distance;
    end
    return closest;
  endfunction

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic set_eye(input int link, input int edge_at, input int jitter);
    edge_ps[link - FIRST_LINK]   = edge_at;
    jitter_ps[link - FIRST_LINK] = jitter;
  endtask

  // One side reset with the given scan settings and the eyes set beforehand:
  // every link must load the expected tap, and come UP with it at a later
  // sync crossing.
  task automatic scan_case(input int step, input int dwell);
    string  name;
    int     expected [LINKS];
    int     first;
    int     count;
    longint start;
    logic   reached;

    name = $sformatf("step %0d, dwell %0d", step, dwell);
    // The middle visited tap of that run is loaded, the lower middle one
    // for an even count.
    for (int i = 0; i < LINKS; i++) begin
      widest_run(i, step, first, count);
      expected[i] = first + step * ((count - 1) / 2);
      check($sformatf("%s: link %0d eye (edges at %0d +- %0d ps) has good taps, none within %0d ps of an edge",
                      name, FIRST_LINK + i, edge_ps[i], jitter_ps[i], GUARD),
            count > 0 && closest_visit(i, step) >= GUARD);
      $display("  link %0d: widest run of %0d visited taps from %0d, expected tap %0d (%0d ps clear)",
               FIRST_LINK + i, count, first, expected[i], clearance(i, expected[i]));
    end

    reset_request = 1'b1;
    scan_step = 7'(step);
    scan_dwell = 16'(dwell);
    #(200_000);
    scanned = '0;
    reset_request = 1'b0;

    start = $time;
    while (scanned != '1 && $time - start < SCAN_LIMIT) @(posedge ctrl_clk);
    for (int i = 0; i < LINKS; i++) begin
      check($sformatf("%s: link %0d loaded tap %0d, expected %0d", name, FIRST_LINK + i,
                      scanned[i] ? loaded_tap[i] : -1, expected[i]),
            scanned[i] && loaded_tap[i] == expected[i]);
    end

    start = $time;
    reached = 1'b0;
    while (!reached && $time - start < 3 * SECOND_PS) begin
      @(posedge ctrl_clk);
      reached = 1'b1;
      for (int i = 0; i < LINKS; i++) if (state_of(i) != 3) reached = 1'b0;
    end
    for (int i = 0; i < LINKS; i++) begin
      check($sformatf("%s: link %0d UP with tap %0d within three PPS periods (state %0d, tap %0d, DELAYF %0d)",
                      name, FIRST_LINK + i, expected[i], state_of(i), tap_of(i), delay_tap[i]),
            state_of(i) == 3 && link_up[i] && tap_of(i) == expected[i] && delay_tap[i] == expected[i]);
    end
  endtask

  initial begin
    repeat (4) @(posedge ctrl_clk);
    rst_ctrl = 1'b0;

    // Step 32 and dwell 16 with links 31 to 33 on edges 532 ps after the
    // clock edges and 518 ps of jitter. The visited taps 0, 32, 64 and 96 are
    // error-free, but taps 35 to 55 sample inside the jitter, among them 48,
    // the centre of that run. Tap 32 samples 334 ps after one edge and tap 64
    // samples 466 ps before the same edge.
    set_eye(30, 1147, 100);
    for (int link = 31; link <= 33; link++) set_eye(link, 532, 259);
    scan_case(32, 16);

    // Runs of three and two visited taps and a tie of two single taps. From
    // here on the dwell is 32, because at 16 a tap inside the jitter passes
    // now and then.
    set_eye(30, 1443, 259);
    set_eye(31, 629, 259);
    set_eye(32, 703, 259);
    set_eye(33, 222, 180);
    scan_case(32, 32);

    set_eye(30, 1561, 150);
    set_eye(31, 1491, 230);
    set_eye(32, 532, 259);
    set_eye(33, 1337, 300);
    scan_case(3, 32);

    set_eye(30, 549, 250);
    set_eye(31, 150, 100);
    set_eye(32, 1150, 100);
    set_eye(33, 1600, 100);
    scan_case(1, 32);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
