// Link side and slot reader with serial 8b/10b senders
`timescale 1ps / 1ps

module tb_link;

  `include "l1t_enc8b10b_model.svh"

  localparam int LINKS       = 4;
  localparam int UI          = 1666;
  localparam int PROC_HALF   = 4165;
  localparam int CTRL_HALF   = 9999;
  localparam int PERIOD      = 40;
  localparam int READ_OFFSET = 3;
  localparam int JITTER      = 80;
  localparam int DWELL       = 32;
  localparam int STEP        = 2;
  localparam int SECOND_PS   = PERIOD * 60 * UI;

  localparam logic [7:0] K28_5 = 8'hBC;

  // line skew in ps and sender lag in bits, per link
  function automatic int skew(input int link);
    case (link)
      0: return 400;
      1: return 700;
      2: return 1100;
      default: return 1500;
    endcase
  endfunction

  function automatic int lag(input int link);
    case (link)
      0: return 0;
      1: return 17;
      2: return 37;
      default: return 50;
    endcase
  endfunction

  // eye centre: the sampling edge sits half a bit after the data edge
  function automatic int expected_tap(input int link);
    return (UI + UI / 2 - skew(link) + 12) / 25;
  endfunction

  function automatic logic [47:0] payload(input int link, input int crossing, input int second);
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15 ^ (64'(link) << 40) ^ (64'(crossing) << 12) ^ 64'(second);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x[47:0];
  endfunction

  // clocks and resets
  logic tx_clk = 1'b0;
  logic proc_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_ctrl = 1'b1;
  logic rst_proc = 1'b1;
  logic reset_request = 1'b1;
  logic link_clock_stopped = 1'b0;

  always #(UI) tx_clk = ~tx_clk;

  initial begin
    #(UI + 3000);
    forever #(PROC_HALF) proc_clk = ~proc_clk;
  end

  always #(CTRL_HALF) ctrl_clk = ~ctrl_clk;

  // senders
  logic [LINKS-1:0] data_line = '0;
  logic [LINKS-1:0] running = 4'b1000;
  logic [LINKS-1:0] running_now = '0;
  longint           bit_time = -1;
  logic [9:0]       code [LINKS];
  logic             disparity [LINKS];
  logic [LINKS-1:0] line_next = '0;
  int               line_delay [LINKS];
  event             bits_ready;

  // injected faults: crossing index (second * PERIOD + m) and symbol
  int flip_crossing [LINKS][3];
  int flip_symbol = 3;
  int wrong_sync_crossing [LINKS];

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      disparity[i] = 1'b0;
      code[i] = 10'd0;
      wrong_sync_crossing[i] = -1;
      for (int e = 0; e < 3; e++) flip_crossing[i][e] = -1;
    end
  end

  always @(tx_clk) begin
    bit_time = bit_time + 1;
    for (int i = 0; i < LINKS; i++) begin
      longint position;
      int     index;
      int     m;
      int     second;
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
      second    = index / PERIOD;

      if (position >= 0 && bit_index == 0) begin
        if (symbol == 0) running_now[i] = running[i];
        if (!running_now[i]) begin
          value = K28_5;
          control = 1'b1;
        end else if (m == 0 || index == wrong_sync_crossing[i]) begin
          value = (symbol == 0) ? K28_5 : (symbol == 1) ? 8'(i) : 8'h00;
          control = (symbol == 0);
        end else begin
          value = 8'(payload(i, m, second) >> (8 * symbol));
          control = 1'b0;
        end
        encoded = tb_encode(value, control, disparity[i]);
        disparity[i] = encoded[10];
        code[i] = encoded[9:0];
        for (int e = 0; e < 3; e++) begin
          if (index == flip_crossing[i][e] && symbol == flip_symbol) code[i][4] = ~code[i][4];
        end
      end

      line_next[i]  = (position >= 0) ? code[i][9 - bit_index] : 1'b0;
      line_delay[i] = skew(i) + $urandom_range(2 * JITTER) - JITTER;
    end
    -> bits_ready;
  end

  // Each line is driven from its own process with a constant index. A delayed
  // assignment to data_line[i] inside the loop is lost in Verilator.
  for (genvar i = 0; i < LINKS; i++) begin : line
    always @(bits_ready) data_line[i] <= #(line_delay[i]) line_next[i];
  end

  // device under test
  logic [LINKS*3-1:0]  link_state;
  logic [LINKS*7-1:0]  link_tap;
  logic [LINKS*4-1:0]  link_offset;
  logic                clock_alive;
  logic [LINKS-1:0]    link_up;
  logic [LINKS*2-1:0]  slot_read_index;
  logic [LINKS*58-1:0] slot_read_data;
  logic [LINKS*3-1:0]  slot_write_gray;

  l1t_link_side #(
    .LINKS      (LINKS),
    .FIRST_LINK (0),
    .BRIDGE     (4'b1100)
  ) dut (
    .data_pin           (data_line),
    .clock_pin          (tx_clk),
    .reset_request      (reset_request),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (16'(DWELL)),
    .scan_step          (7'(STEP)),
    .error_limit        (5'd3),
    .pps_period         (24'(PERIOD)),
    .link_state         (link_state),
    .link_tap           (link_tap),
    .link_offset        (link_offset),
    .clock_alive        (clock_alive),
    .link_clock_stopped (link_clock_stopped),
    .link_up            (link_up),
    .slot_read_index    (slot_read_index),
    .slot_read_data     (slot_read_data),
    .slot_write_gray    (slot_write_gray)
  );

  // board timing
  // A board that runs lead crossings ahead of the senders sees every slot
  // written 12 lead cycles later, as a longer cable would.
  logic        crossing_start = 1'b0;
  logic [23:0] board_crossing = '0;
  logic [47:0] crossing_seq = '0;
  int          proc_cycle = 0;
  int          board_second = 0;
  int          board_lead = 0;
  logic [2:0]  read_offset = 3'(READ_OFFSET);

  // the next cycle starts a crossing, and that crossing is board crossing 0
  wire crossing_next = (proc_cycle % 12 == 0);
  wire second_next   = crossing_next && ((proc_cycle / 12 + board_lead) % PERIOD == 0);

  always @(posedge proc_clk) begin
    crossing_start <= crossing_next;
    if (proc_cycle % 12 == 0) begin
      board_crossing <= 24'((proc_cycle / 12 + board_lead) % PERIOD);
      crossing_seq   <= 48'(proc_cycle / 12 + board_lead);
      board_second   <= (proc_cycle / 12 + board_lead) / PERIOD;
    end
    proc_cycle <= proc_cycle + 1;
  end

  logic                xing_valid;
  logic [23:0]         xing_m;
  logic [47:0]         xing_seq;
  logic [LINKS*48-1:0] xing_payload;
  logic [LINKS-1:0]    xing_bad;
  logic                xing_sync;
  logic [LINKS-1:0]    xing_link_up;
  logic [LINKS*7-1:0]  link_phase;
  logic [LINKS-1:0]    link_phase_flag;

  l1t_slot_reader #(
    .LINKS (LINKS)
  ) reader (
    .proc_clk        (proc_clk),
    .rst_proc        (rst_proc),
    .crossing_start  (crossing_start),
    .crossing_next   (crossing_next),
    .second_next     (second_next),
    .board_crossing  (board_crossing),
    .crossing_seq    (crossing_seq),
    .read_offset     (read_offset),
    .pps_period      (24'(PERIOD)),
    .slot_read_data  (slot_read_data),
    .slot_write_gray (slot_write_gray),
    .link_up         (link_up),
    .clock_stopped   (2'b00),
    .slot_read_index (slot_read_index),
    .xing_valid      (xing_valid),
    .xing_m          (xing_m),
    .xing_seq        (xing_seq),
    .xing_payload    (xing_payload),
    .xing_bad        (xing_bad),
    .xing_sync       (xing_sync),
    .xing_link_up    (xing_link_up),
    .link_phase      (link_phase),
    .link_phase_flag (link_phase_flag)
  );

  // scoreboard of crossing reads
  int reads_good [LINKS];
  int reads_bad [LINKS];
  int payload_errors [LINKS];
  int sync_errors = 0;
  int sequence_errors = 0;
  int down_events [LINKS];
  logic [LINKS-1:0] up_seen = '0;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      reads_good[i] = 0;
      reads_bad[i] = 0;
      payload_errors[i] = 0;
      down_events[i] = 0;
    end
  end

  always @(posedge proc_clk) begin
    if (xing_valid) begin
      int m;
      int second;
      m = int'(xing_seq % PERIOD) - int'(read_offset);
      second = int'(xing_seq / PERIOD);
      if (m < 0) begin
        m = m + PERIOD;
        second = second - 1;
      end
      if (xing_m != 24'(m)) sequence_errors++;
      if (xing_sync != (m == 0)) sync_errors++;
      for (int i = 0; i < LINKS; i++) begin
        if (xing_link_up[i] && m != 0) begin
          if (xing_bad[i]) begin
            reads_bad[i]++;
          end else begin
            reads_good[i]++;
            if (xing_payload[48*i +: 48] != payload(i, m, second)) begin
              payload_errors[i]++;
              if (payload_errors[i] < 4)
                $display("%t link %0d crossing %0d second %0d payload %h expected %h", $time, i, m, second,
                         xing_payload[48*i +: 48], payload(i, m, second));
            end
          end
        end
      end
    end
  end

  for (genvar i = 0; i < LINKS; i++) begin : watch
    always @(negedge link_up[i]) if (up_seen[i]) down_events[i]++;
    always @(posedge link_up[i]) up_seen[i] = 1'b1;
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < LINKS; i++) begin
      reads_good[i] = 0;
      reads_bad[i] = 0;
      payload_errors[i] = 0;
      down_events[i] = 0;
    end
    sync_errors = 0;
    sequence_errors = 0;
  endtask

  function automatic int state_of(input int link);
    return int'(link_state[3*link +: 3]);
  endfunction

  // tap scan watch
  // A selection is the tap scan's step from IDLE to LOAD. Selecting a link
  // that has finished its scan, or whose receiver has already left SCAN, means
  // the search resumed on a request that had not dropped yet.
  int         selections [LINKS];
  int         scans_done [LINKS];
  int         stale_selections = 0;
  logic [2:0] scan_state_before = 3'd0;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      selections[i] = 0;
      scans_done[i] = 0;
    end
  end

  always @(posedge dut.link_clk) begin
    int picked;
    picked = int'(dut.tap_scan.selected);
    if (scan_state_before == 3'd0 && dut.tap_scan.scan_state == 3'd1) begin
      selections[picked]++;
      if (scans_done[picked] != 0 || dut.state_link[3*picked +: 3] != 3'd0) begin
        stale_selections++;
        $display("%t link %0d selected again, receiver state %0d", $time, picked, dut.state_link[3*picked +: 3]);
      end
    end
    for (int i = 0; i < LINKS; i++) if (dut.scan_done[i]) scans_done[i]++;
    scan_state_before = dut.tap_scan.scan_state;
  end

  task automatic clear_scans();
    for (int i = 0; i < LINKS; i++) begin
      selections[i] = 0;
      scans_done[i] = 0;
    end
    stale_selections = 0;
  endtask

  task automatic check_scans(input string name);
    for (int i = 0; i < LINKS; i++)
      check($sformatf("%s: link %0d selected once, scanned once and UP (%0d, %0d)", name, i, selections[i],
                      scans_done[i]), selections[i] == 1 && scans_done[i] == 1 && link_up[i]);
    check($sformatf("%s: no link selected again while its request was up (%0d)", name, stale_selections),
          stale_selections == 0);
  endtask

  function automatic int tap_of(input int link);
    return int'(link_tap[7*link +: 7]);
  endfunction

  // index of the crossing that starts a little after now
  function automatic int crossing_ahead(input int link, input int crossings);
    return int'((bit_time - lag(link)) / 60) + crossings;
  endfunction

  task automatic wait_states(input int wanted, input logic [LINKS-1:0] links, input longint limit_ps,
                             output logic reached);
    longint start;
    start = $time;
    reached = 1'b0;
    while (!reached && $time - start < limit_ps) begin
      @(posedge ctrl_clk);
      reached = 1'b1;
      for (int i = 0; i < LINKS; i++) if (links[i] && state_of(i) != wanted) reached = 1'b0;
    end
  endtask

  // read window
  int phase_base [LINKS];

  function automatic int lead_phase(input int link, input int lead);
    return (phase_base[link] + 12 * lead) % 96;
  endfunction

  function automatic int margin_of(input int p);
    return (12 * int'(read_offset) - p + 96) % 96;
  endfunction

  function automatic logic flag_ok(input int link, input int p);
    int   a;
    logic early;
    a = margin_of(p);
    early = 12 * int'(read_offset) < p;
    if ((early || a < 4 || a > 40) && !link_phase_flag[link]) return 1'b0;
    if (!early && a >= 6 && a <= 38 && link_phase_flag[link]) return 1'b0;
    return 1'b1;
  endfunction

  // Five sender bits make one processing cycle. The slot write and its
  // synchronizer round each arrival by up to two cycles.
  function automatic logic lags_ok();
    for (int i = 1; i < LINKS; i++) begin
      int difference;
      difference = (phase_base[i] - phase_base[0]) - lag(i) / 5;
      if (difference < -2 || difference > 2) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int best_offset(input int lead);
    int best;
    int best_margin;
    best = 0;
    best_margin = -100;
    for (int d = 0; d < 8; d++) begin
      int margin;
      margin = 100;
      for (int i = 0; i < LINKS; i++) begin
        int a;
        a = 12 * d - lead_phase(i, lead);
        if (a - 6 < margin) margin = a - 6;
        if (38 - a < margin) margin = 38 - a;
      end
      if (margin > best_margin) begin
        best_margin = margin;
        best = d;
      end
    end
    return best;
  endfunction

  // largest D that reads every link before its slot is written
  function automatic int early_offset(input int lead);
    int first;
    first = 96;
    for (int i = 0; i < LINKS; i++) if (lead_phase(i, lead) < first) first = lead_phase(i, lead);
    return (first - 1) / 12;
  endfunction

  // The board lead and D change together between two crossing starts. A read
  // ahead of its slot write (12 D < p) finds crossing m - 4, and one 48
  // cycles or more behind it finds m + 4, so both are bad. A margin of 41 to
  // 47 is left unchecked.
  task automatic window_case(input int lead, input int offset);
    string name;
    logic  reported;
    logic  reads_right;
    logic  all_fit;
    int    p;
    int    a;
    logic  early;

    name = $sformatf("board %0d crossings ahead, D = %0d", lead, offset);
    while (proc_cycle % 12 != 6) @(posedge proc_clk);
    board_lead = lead;
    read_offset = 3'(offset);
    #(SECOND_PS / 2);
    clear_counts();
    #(SECOND_PS);

    reported = 1'b1;
    reads_right = 1'b1;
    all_fit = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      p = lead_phase(i, lead);
      a = (12 * offset - p + 96) % 96;
      early = 12 * offset < p;
      if (int'(link_phase[7*i +: 7]) != p || !flag_ok(i, p)) reported = 1'b0;
      if (early || a >= 48) begin
        all_fit = 1'b0;
        if (reads_good[i] != 0 || reads_bad[i] < PERIOD - 2) reads_right = 1'b0;
      end else if (a <= 40) begin
        if (reads_bad[i] != 0 || payload_errors[i] != 0 || reads_good[i] < PERIOD - 2) reads_right = 1'b0;
      end else begin
        all_fit = 1'b0;
      end
      $display("  link %0d: p %0d (expected %0d), margin %0d, flag %b, %0d good reads, %0d bad", i,
               link_phase[7*i +: 7], p, a, link_phase_flag[i], reads_good[i], reads_bad[i]);
    end
    check($sformatf("%s: phase p = base + %0d mod 96 and the flag of every link", name, 12 * lead), reported);
    check($sformatf("%s: reads good inside the window and bad outside it", name), reads_right);
    check($sformatf("%s: crossing m follows board crossing minus D", name), sequence_errors == 0);
    if (all_fit) check($sformatf("%s: sync crossing flagged exactly at m = 0", name), sync_errors == 0);
  endtask

  logic       reached;
  int         taps_before [LINKS];
  logic       all_good;
  logic       margins_ok;
  int         index;

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // resets
    repeat (4) @(posedge ctrl_clk);
    rst_ctrl = 1'b0;
    reset_request = 1'b0;
    repeat (4) @(posedge proc_clk);
    rst_proc = 1'b0;

    // tap scan on idle commas (links 0 to 2) and on data (link 3)
    wait_states(2, 4'b0111, 400_000_000, reached);
    check("links 0 to 2 scanned and aligned on idle commas", reached);
    wait_states(3, 4'b1000, 400_000_000, reached);
    check("link 3 scanned on data and UP", reached);
    for (int i = 0; i < LINKS; i++) begin
      check($sformatf("link %0d tap %0d near eye centre %0d", i, tap_of(i), expected_tap(i)),
            tap_of(i) >= expected_tap(i) - 4 && tap_of(i) <= expected_tap(i) + 4);
      check($sformatf("link %0d DELAYF holds the reported tap", i),
            (i == 0 && dut.link[0].delay.tap == tap_of(0)) || (i == 1 && dut.link[1].delay.tap == tap_of(1)) ||
            (i == 2 && dut.link[2].delay.tap == tap_of(2)) || (i == 3 && dut.link[3].delay.tap == tap_of(3)));
    end

    // senders start, links lock on the next sync crossing
    running = '1;
    wait_states(3, 4'b1111, 3 * SECOND_PS, reached);
    check("all links UP after the sync crossing", reached && link_up == 4'b1111);
    check_scans("start");

    // clean running
    #(SECOND_PS);
    clear_counts();
    #(3 * SECOND_PS);
    all_good = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      if (reads_bad[i] != 0 || payload_errors[i] != 0 || reads_good[i] < 3 * (PERIOD - 1) - 2 || down_events[i] != 0)
        all_good = 1'b0;
      $display("link %0d: %0d good reads, %0d bad, %0d payload errors, phase %0d margin %0d flag %b offset %0d",
               i, reads_good[i], reads_bad[i], payload_errors[i], link_phase[7*i +: 7], margin_of(link_phase[7*i +: 7]),
               link_phase_flag[i], link_offset[4*i +: 4]);
    end
    check("three seconds of crossings read with matching payload", all_good);
    check("crossing m follows board crossing minus read offset", sequence_errors == 0);
    check("sync crossing flagged exactly at m = 0", sync_errors == 0);
    margins_ok = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      phase_base[i] = int'(link_phase[7*i +: 7]);
      if (!flag_ok(i, phase_base[i])) margins_ok = 1'b0;
    end
    check("the flag follows the margin (12 D - p) mod 96", margins_ok);
    check($sformatf("phases follow the sender lags (%0d %0d %0d %0d)", phase_base[0], phase_base[1], phase_base[2],
                    phase_base[3]), lags_ok());

    // single bit error on link 1
    clear_counts();
    flip_crossing[1][0] = crossing_ahead(1, 5);
    #(SECOND_PS);
    check($sformatf("single error: link 1 stays UP (%0d down events)", down_events[1]), down_events[1] == 0 && link_up[1]);
    check($sformatf("single error: link 1 has 1 or 2 bad reads (%0d)", reads_bad[1]), reads_bad[1] >= 1 && reads_bad[1] <= 2);
    check("single error: other links clean", reads_bad[0] == 0 && reads_bad[2] == 0 && reads_bad[3] == 0 &&
          payload_errors[0] + payload_errors[1] + payload_errors[2] + payload_errors[3] == 0);

    // error burst on link 2
    for (int i = 0; i < LINKS; i++) taps_before[i] = tap_of(i);
    clear_counts();
    index = crossing_ahead(2, 5);
    for (int e = 0; e < 3; e++) flip_crossing[2][e] = index + e;
    #(SECOND_PS);
    check($sformatf("burst: link 2 went DOWN (%0d down events)", down_events[2]), down_events[2] == 1);
    check("burst: other links stayed UP", down_events[0] + down_events[1] + down_events[3] == 0);
    wait_states(3, 4'b0100, 3 * SECOND_PS, reached);
    check("burst: link 2 relocked at a later sync crossing", reached);
    #(100_000);
    check("burst: link 2 kept its tap", tap_of(2) == taps_before[2]);

    // The burst is still in the last 16 crossings when the link relocks, so a
    // single error now takes the link down again unless DOWN cleared the window.
    clear_counts();
    flip_crossing[2][0] = crossing_ahead(2, 2);
    #(SECOND_PS / 4);
    check($sformatf("window cleared on DOWN: one error after the relock keeps link 2 UP (%0d down events)",
                    down_events[2]), down_events[2] == 0 && link_up[2]);
    check($sformatf("window cleared on DOWN: link 2 has 1 or 2 bad reads (%0d)", reads_bad[2]),
          reads_bad[2] >= 1 && reads_bad[2] <= 2);

    // sync crossing at the wrong count on link 3
    clear_counts();
    wrong_sync_crossing[3] = crossing_ahead(3, 5);
    #(SECOND_PS / 2);
    check($sformatf("wrong sync count: link 3 went DOWN (%0d)", down_events[3]), down_events[3] == 1);
    wait_states(3, 4'b1000, 3 * SECOND_PS, reached);
    check("wrong sync count: link 3 relocked", reached);

    // forwarded clock reported stopped
    clear_counts();
    link_clock_stopped = 1'b1;
    #(2_000_000);
    check("clock stopped: every link DOWN", link_up == 4'b0000 && state_of(0) == 4 && state_of(3) == 4);
    link_clock_stopped = 1'b0;
    wait_states(3, 4'b1111, 3 * SECOND_PS, reached);
    check("clock stopped: every link relocked with its tap", reached && tap_of(0) == taps_before[0] &&
          tap_of(1) == taps_before[1] && tap_of(3) == taps_before[3]);
    #(SECOND_PS);
    clear_counts();
    #(SECOND_PS);
    check("clock stopped: reads clean afterwards",
          reads_bad[0] + reads_bad[1] + reads_bad[2] + reads_bad[3] == 0 &&
          payload_errors[0] + payload_errors[1] + payload_errors[2] + payload_errors[3] == 0);

    // link domain reset rescans every link
    clear_scans();
    reset_request = 1'b1;
    #(200_000);
    check("reset: every link back in SCAN", link_up == 4'b0000 && state_of(0) == 0 && state_of(2) == 0);
    reset_request = 1'b0;
    wait_states(3, 4'b1111, 400_000_000, reached);
    check("reset: every link rescanned and UP", reached);
    check_scans("reset");
    all_good = 1'b1;
    for (int i = 0; i < LINKS; i++) if (tap_of(i) < taps_before[i] - 3 || tap_of(i) > taps_before[i] + 3) all_good = 1'b0;
    check("reset: taps found again within 3", all_good);

    // read window cases on the rescanned links
    #(SECOND_PS);
    margins_ok = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      phase_base[i] = int'(link_phase[7*i +: 7]);
      if (!flag_ok(i, phase_base[i])) margins_ok = 1'b0;
    end
    check($sformatf("after the rescan: phases %0d %0d %0d %0d and flags", phase_base[0], phase_base[1],
                    phase_base[2], phase_base[3]), margins_ok && lags_ok());
    window_case(4, best_offset(4));
    window_case(4, early_offset(4));
    window_case(4, 1);
    window_case(3, best_offset(3));
    window_case(2, best_offset(2));
    window_case(0, 7);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall time limit
  initial begin
    #(2_000_000_000);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
