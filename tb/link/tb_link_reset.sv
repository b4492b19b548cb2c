// Resets of one link side or of the processing domain alone, in mid-traffic
`timescale 1ps / 1ps

module tb_link_reset;

  `include "l1t_enc8b10b_model.svh"

  localparam int LINKS        = 4;
  localparam int UI           = 1666;
  localparam int LINK_PERIOD  = 4 * UI;
  localparam int PROC_PERIOD  = 5 * UI;
  localparam int CTRL_HALF    = 9999;
  localparam int PERIOD       = 40;
  localparam int READ_OFFSET  = 3;
  localparam int DWELL        = 32;
  localparam int DWELL_AFTER  = 40;
  localparam int STEP         = 4;
  localparam int JITTER       = 80;
  localparam int SECOND_PS    = PERIOD * 60 * UI;
  // A read captured this many processing cycles after the reset request can
  // no longer see the link UP: one control cycle for the side's copy of the
  // request, two link cycles to clear the receiver's UP flag and up to three
  // processing cycles through its synchronizer, 58.3 ns in all.
  localparam int READ_BOUND   = 8;
  // closest that a control edge may come to a link edge in a timed release
  localparam int EDGE_MARGIN  = 500;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [51:0] CONFIG_DEFAULT = {16'd4096, 7'd1, 5'd3, 24'd10_000_000};

  // links 0 and 1 on the left side (the second one bridged), 2 and 3 on the
  // right side as links 24 and 25
  function automatic int number_of(input int link);
    return link < 2 ? link : 22 + link;
  endfunction

  function automatic int skew(input int link);
    case (link)
      0: return 300;
      1: return 900;
      2: return 500;
      default: return 1200;
    endcase
  endfunction

  function automatic int lag(input int link);
    case (link)
      0: return 0;
      1: return 23;
      2: return 11;
      default: return 41;
    endcase
  endfunction

  function automatic logic [47:0] payload(input int link, input int crossing, input int second);
    logic [63:0] x;
    x = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(link) << 40) ^ (64'(crossing) << 12) ^ 64'(second);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x[47:0];
  endfunction

  // clocks
  // Both forwarded clocks and the processing clock follow the reference, so
  // their periods are locked and only their phases differ.
  logic tx_left = 1'b0;
  logic tx_right = 1'b0;
  logic proc_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial forever #(UI) tx_left = ~tx_left;
  initial begin
    #(700);
    forever #(UI) tx_right = ~tx_right;
  end
  initial begin
    #(UI + 3000);
    forever #(PROC_PERIOD / 2) proc_clk = ~proc_clk;
  end
  always #(CTRL_HALF) ctrl_clk = ~ctrl_clk;

  // senders, always running
  logic [LINKS-1:0] data_line = '0;
  longint           bit_time [2] = '{-1, -1};
  logic [9:0]       code [LINKS];
  logic             disparity [LINKS];
  logic [LINKS-1:0] line_next = '0;
  int               line_delay [LINKS];
  event             left_bits;
  event             right_bits;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      code[i] = 10'd0;
      disparity[i] = 1'b0;
    end
  end

  task automatic send_bits(input int side);
    bit_time[side] = bit_time[side] + 1;
    for (int i = 2 * side; i < 2 * side + 2; i++) begin
      longint      position;
      int          index;
      int          m;
      int          symbol;
      int          bit_index;
      logic [7:0]  value;
      logic        control;
      logic [10:0] encoded;

      position  = bit_time[side] - lag(i);
      bit_index = int'(position % 10);
      symbol    = int'((position % 60) / 10);
      index     = int'(position / 60);
      m         = index % PERIOD;

      if (position >= 0 && bit_index == 0) begin
        if (m == 0) begin
          value   = (symbol == 0) ? K28_5 : (symbol == 1) ? 8'(number_of(i)) : 8'h00;
          control = (symbol == 0);
        end else begin
          value   = 8'(payload(i, m, index / PERIOD) >> (8 * symbol));
          control = 1'b0;
        end
        encoded      = tb_encode(value, control, disparity[i]);
        disparity[i] = encoded[10];
        code[i]      = encoded[9:0];
      end

      line_next[i]  = (position >= 0) ? code[i][9 - bit_index] : 1'b0;
      line_delay[i] = skew(i) + $urandom_range(2 * JITTER) - JITTER;
    end
  endtask

  always @(tx_left) begin
    send_bits(0);
    -> left_bits;
  end

  always @(tx_right) begin
    send_bits(1);
    -> right_bits;
  end

  // Each line is driven from its own process with a constant index. A delayed
  // assignment to data_line[i] inside the loop is lost in Verilator.
  for (genvar i = 0; i < LINKS; i++) begin : line
    if (i < 2) begin : left
      always @(left_bits) data_line[i] <= #(line_delay[i]) line_next[i];
    end else begin : right
      always @(right_bits) data_line[i] <= #(line_delay[i]) line_next[i];
    end
  end

  // control domain
  logic        rst_ctrl = 1'b1;
  logic        left_request = 1'b1;
  logic        right_request = 1'b1;
  logic [15:0] scan_dwell = 16'(DWELL);

  // device under test
  logic [2*3-1:0]      left_state, right_state;
  logic [2*7-1:0]      left_tap, right_tap;
  logic [2*4-1:0]      left_offset, right_offset;
  logic                left_alive, right_alive;
  logic [LINKS-1:0]    link_up;
  logic [LINKS*2-1:0]  slot_read_index;
  logic [LINKS*58-1:0] slot_read_data;
  logic [LINKS*3-1:0]  slot_write_gray;

  l1t_link_side #(
    .LINKS      (2),
    .FIRST_LINK (0),
    .BRIDGE     (2'b10)
  ) left_side (
    .data_pin           (data_line[1:0]),
    .clock_pin          (tx_left),
    .reset_request      (left_request | rst_ctrl),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (scan_dwell),
    .scan_step          (7'(STEP)),
    .error_limit        (5'd3),
    .pps_period         (24'(PERIOD)),
    .link_state         (left_state),
    .link_tap           (left_tap),
    .link_offset        (left_offset),
    .clock_alive        (left_alive),
    .link_clock_stopped (1'b0),
    .link_up            (link_up[1:0]),
    .slot_read_index    (slot_read_index[3:0]),
    .slot_read_data     (slot_read_data[2*58-1:0]),
    .slot_write_gray    (slot_write_gray[5:0])
  );

  l1t_link_side #(
    .LINKS      (2),
    .FIRST_LINK (24),
    .BRIDGE     (2'b00)
  ) right_side (
    .data_pin           (data_line[3:2]),
    .clock_pin          (tx_right),
    .reset_request      (right_request | rst_ctrl),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (scan_dwell),
    .scan_step          (7'(STEP)),
    .error_limit        (5'd3),
    .pps_period         (24'(PERIOD)),
    .link_state         (right_state),
    .link_tap           (right_tap),
    .link_offset        (right_offset),
    .clock_alive        (right_alive),
    .link_clock_stopped (1'b0),
    .link_up            (link_up[3:2]),
    .slot_read_index    (slot_read_index[7:4]),
    .slot_read_data     (slot_read_data[4*58-1:2*58]),
    .slot_write_gray    (slot_write_gray[11:6])
  );

  // board timing
  // The PPS rises three cycles before every 12 PERIOD cycles of the global
  // count, so board crossing n starts in cycle 12 n + 1 once it is aligned.
  logic        rst_proc = 1'b1;
  logic        pps_in = 1'b0;
  logic        crossing_start;
  logic        crossing_next;
  logic        second_next;
  logic [23:0] board_crossing;
  logic [47:0] crossing_seq;
  int          proc_cycle = 0;

  always @(posedge proc_clk) begin
    if (proc_cycle % (12 * PERIOD) == 12 * PERIOD - 3) pps_in <= 1'b1;
    if (proc_cycle % (12 * PERIOD) == 21)              pps_in <= 1'b0;
    proc_cycle <= proc_cycle + 1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  l1t_proc_timing timing (
    .clk             (proc_clk),
    .rst             (rst_proc),
    .pps_in          (pps_in),
    .pps_period      (24'(PERIOD)),
    .counting        (1'b0),
    .load            (1'b0),
    .load_events_too (1'b0),
    .load_pps        (16'd0),
    .load_events     (32'd0),
    .accept          (1'b0),
    .load_apply      (),
    .pps_sampled     (),
    .crossing_start  (crossing_start),
    .crossing_next   (crossing_next),
    .second_next     (second_next),
    .board_crossing  (board_crossing),
    .crossing_seq    (crossing_seq),
    .pps_epoch       (),
    .previous_epoch  (),
    .pps_copy        (),
    .event_copy      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic                xing_valid;
  logic [LINKS-1:0]    xing_load;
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
    .read_offset     (3'(READ_OFFSET)),
    .pps_period      (24'(PERIOD)),
    .slot_read_data  (slot_read_data),
    .slot_write_gray (slot_write_gray),
    .link_up         (link_up),
    .clock_stopped   (2'b00),
    .slot_read_index (slot_read_index),
    .xing_valid      (xing_valid),
    .xing_load       (xing_load),
    .xing_m          (xing_m),
    .xing_seq        (xing_seq),
    .xing_payload    (xing_payload),
    .xing_bad        (xing_bad),
    .xing_sync       (xing_sync),
    .xing_link_up    (xing_link_up),
    .link_phase      (link_phase),
    .link_phase_flag (link_phase_flag)
  );

  // results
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

  // reset windows, one per side
  // in_reset is set with the request and cleared a while after the side's
  // links are UP again. Reads of a link captured from READ_BOUND cycles after
  // the request until that link is UP again must be bad.
  bit     in_reset [2] = '{1'b0, 1'b0};
  longint request_time [2] = '{0, 0};
  longint up_again [LINKS] = '{0, 0, 0, 0};

  function automatic int side_of(input int link);
    return link < 2 ? 0 : 1;
  endfunction

  // scoreboard of crossing reads
  // A link that comes UP must be seen UP first at the read of its sync
  // crossing (m = 0), because the reads before it are of crossings sent
  // before the link was UP. Every read that sees a link UP is counted, from
  // the start and through each reset. The second read after a processing
  // reset is left out of the first rule, as it sees the links as they are.
  // Once the board is aligned to the PPS, the read captured at the end of
  // global cycle 12 n + 1 is crossing n - D. Before that, as after a
  // processing reset until its first PPS, a good read must still carry the
  // payload of its m in one of the seconds around it.
  int     reads_good [LINKS];
  int     reads_bad [LINKS];
  int     payload_errors [LINKS];
  int     good_in_reset [LINKS];
  int     up_in_reset [LINKS];
  int     up_off_sync [LINKS];
  bit     read_up_before [LINKS];
  int     sequence_errors = 0;
  int     aligned_reads = 0;
  int     reads_since_reset = 0;
  bit     board_synced = 1'b0;
  bit     capture_aligned = 1'b0;
  int     capture_cycle = 0;
  longint capture_time = 0;
  longint last_capture_time = 0;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      reads_good[i] = 0;
      reads_bad[i] = 0;
      payload_errors[i] = 0;
      good_in_reset[i] = 0;
      up_in_reset[i] = 0;
      up_off_sync[i] = 0;
      read_up_before[i] = 1'b0;
    end
  end

  always @(posedge proc_clk) begin
    if (rst_proc) begin
      board_synced = 1'b0;
      reads_since_reset = 0;
    end
    else if (crossing_start && board_crossing == 24'd0 && timing.aligned) board_synced = 1'b1;
    if (reader.read[0].capture) begin
      capture_time    = $time;
      capture_cycle   = proc_cycle;
      capture_aligned = board_synced && (proc_cycle - 1) % 12 == 0;
    end
    if (xing_valid) begin
      int n;
      int m;
      int second;
      int side;
      last_capture_time = capture_time;
      reads_since_reset++;
      n = (capture_cycle - 1) / 12 - READ_OFFSET;
      m = n % PERIOD;
      second = n / PERIOD;
      if (capture_aligned) begin
        aligned_reads++;
        if (xing_m != 24'(m)) sequence_errors++;
      end else begin
        m = int'(xing_m);
      end
      for (int i = 0; i < LINKS; i++) begin
        side = side_of(i);
        if (xing_link_up[i] && !read_up_before[i] && xing_m != 24'd0 && reads_since_reset > 2) up_off_sync[i]++;
        read_up_before[i] = xing_link_up[i];
        if (in_reset[side] && capture_time >= request_time[side] + READ_BOUND * PROC_PERIOD &&
            (up_again[i] == 0 || capture_time < up_again[i])) begin
          if (!xing_bad[i]) good_in_reset[i]++;
          if (xing_link_up[i]) up_in_reset[i]++;
        end
        if (xing_link_up[i] && m != 0) begin
          if (xing_bad[i]) begin
            reads_bad[i]++;
          end else begin
            reads_good[i]++;
            if (capture_aligned ? xing_payload[48*i +: 48] != payload(i, m, second)
                                : xing_payload[48*i +: 48] != payload(i, m, second - 1) &&
                                  xing_payload[48*i +: 48] != payload(i, m, second) &&
                                  xing_payload[48*i +: 48] != payload(i, m, second + 1))
              payload_errors[i]++;
          end
        end
      end
    end
  end

  // receiver watch
  // A receiver of a side in reset takes no crossing: its slot write stage
  // stays empty, its write pointer stays at 0 and it is not UP, from the first
  // link clock edge that sees the side's reset. Until the link is UP again
  // after the reset, no slot is written at all.
  int     writes_in_reset [LINKS];
  int     pointer_in_reset [LINKS];
  int     link_up_in_reset [LINKS];
  int     writes_before_up [LINKS];
  int     down_events [LINKS];
  longint receiver_release [LINKS];

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      writes_in_reset[i] = 0;
      pointer_in_reset[i] = 0;
      link_up_in_reset[i] = 0;
      writes_before_up[i] = 0;
      down_events[i] = 0;
    end
  end

  // a write into any of the four slot groups
  `define SLOT_WRITE(receiver) \
    (receiver.slots[0].write_enable || receiver.slots[1].write_enable || \
     receiver.slots[2].write_enable || receiver.slots[3].write_enable)

  `define RECEIVER_WATCH(side_block, side, k, i) \
    always @(posedge side_block.link_clk) begin : watch_``i \
      logic rst_before; \
      if (rst_before && `SLOT_WRITE(side_block.link[k].receiver)) writes_in_reset[i]++; \
      if (rst_before && side_block.link[k].receiver.write_gray != 3'b000) pointer_in_reset[i]++; \
      if (rst_before && side_block.link[k].receiver.up) link_up_in_reset[i]++; \
      if (in_reset[side] && `SLOT_WRITE(side_block.link[k].receiver) && \
          side_block.link[k].receiver.state != 3'd3) writes_before_up[i]++; \
      rst_before = side_block.rst_side; \
    end \
    always @(negedge side_block.link[k].receiver.rst) receiver_release[i] = $time; \
    always @(negedge link_up[i]) down_events[i]++; \
    always @(posedge link_up[i]) if (in_reset[side] && up_again[i] == 0) up_again[i] = $time;

  `RECEIVER_WATCH(left_side, 0, 0, 0)
  `RECEIVER_WATCH(left_side, 0, 1, 1)
  `RECEIVER_WATCH(right_side, 1, 0, 2)
  `RECEIVER_WATCH(right_side, 1, 1, 3)

  // The configuration port of a side in reset takes nothing: its copy holds
  // the defaults from the first link clock edge that sees the reset.
  int config_in_reset [2] = '{0, 0};

  `define CONFIG_WATCH(side_block, side) \
    always @(posedge side_block.link_clk) begin : config_watch_``side \
      logic rst_before; \
      if (rst_before && side_block.config_link != CONFIG_DEFAULT) config_in_reset[side]++; \
      rst_before = side_block.rst_side; \
    end

  `CONFIG_WATCH(left_side, 0)
  `CONFIG_WATCH(right_side, 1)

  // dwell loaded by the first tap measured after a reset
  int first_dwell [2] = '{-1, -1};

  `define DWELL_WATCH(side_block, side) \
    always @(posedge side_block.link_clk) begin \
      if (in_reset[side] && first_dwell[side] < 0 && side_block.tap_scan.scan_state == 3'd4) \
        first_dwell[side] = int'(side_block.tap_scan.dwell_count); \
    end

  `DWELL_WATCH(left_side, 0)
  `DWELL_WATCH(right_side, 1)

  // tap scan watch
  // A selection is the tap scan's step from IDLE to LOAD. Selecting a link
  // that has finished its scan, or whose receiver has already left SCAN, means
  // the search resumed on a request that had not dropped yet.
  int selections [LINKS] = '{0, 0, 0, 0};
  int scans_done [LINKS] = '{0, 0, 0, 0};
  int stale_selections [2] = '{0, 0};

  `define SCAN_WATCH(side_block, side) \
    always @(posedge side_block.link_clk) begin : scan_watch_``side \
      logic [2:0] state_before; \
      int         picked; \
      picked = int'(side_block.tap_scan.selected); \
      if (state_before == 3'd0 && side_block.tap_scan.scan_state == 3'd1) begin \
        selections[2 * side + picked]++; \
        if (scans_done[2 * side + picked] != 0 || side_block.state_link[3*picked +: 3] != 3'd0) begin \
          stale_selections[side]++; \
          $display("%t link %0d selected again, receiver state %0d", $time, number_of(2 * side + picked), \
                   side_block.state_link[3*picked +: 3]); \
        end \
      end \
      for (int k = 0; k < 2; k++) if (side_block.scan_done[k]) scans_done[2 * side + k]++; \
      state_before = side_block.tap_scan.scan_state; \
    end

  `SCAN_WATCH(left_side, 0)
  `SCAN_WATCH(right_side, 1)

  task automatic clear_scans(input int side);
    for (int k = 0; k < 2; k++) begin
      selections[2 * side + k] = 0;
      scans_done[2 * side + k] = 0;
    end
    stale_selections[side] = 0;
  endtask

  task automatic check_scans(input string name, input int side);
    for (int k = 0; k < 2; k++) begin
      automatic int i = 2 * side + k;
      check($sformatf("%s: link %0d selected once, scanned once and UP (%0d, %0d)", name, number_of(i),
                      selections[i], scans_done[i]), selections[i] == 1 && scans_done[i] == 1 && link_up[i]);
    end
    check($sformatf("%s: no link of the side selected again while its request was up (%0d)", name,
                    stale_selections[side]), stale_selections[side] == 0);
  endtask

  // helpers
  function automatic int state_of(input int link);
    return link < 2 ? int'(left_state[3*link +: 3]) : int'(right_state[3*(link-2) +: 3]);
  endfunction

  function automatic int tap_of(input int link);
    return link < 2 ? int'(left_tap[7*link +: 7]) : int'(right_tap[7*(link-2) +: 7]);
  endfunction

  task automatic wait_up(input logic [LINKS-1:0] links, input longint limit_ps, output logic reached);
    longint start;
    start = $time;
    reached = 1'b0;
    while (!reached && $time - start < limit_ps) begin
      @(posedge ctrl_clk);
      reached = ((link_up & links) == links);
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < LINKS; i++) begin
      reads_good[i] = 0;
      reads_bad[i] = 0;
      payload_errors[i] = 0;
      good_in_reset[i] = 0;
      up_in_reset[i] = 0;
      up_off_sync[i] = 0;
      writes_in_reset[i] = 0;
      pointer_in_reset[i] = 0;
      link_up_in_reset[i] = 0;
      writes_before_up[i] = 0;
      down_events[i] = 0;
    end
    config_in_reset = '{0, 0};
    sequence_errors = 0;
    aligned_reads = 0;
  endtask

  // One side reset alone while its links write crossings. The request is
  // released so that the receivers leave reset on the last link clock edge
  // before a slot capture, which makes that capture the first processing cycle
  // after the reset. The side's copy of the request falls on a control edge,
  // so the release waits for a beat in which a control edge lands in the
  // right link cycle. The host changes the scan dwell in the first control
  // cycle after the reset.
  task automatic reset_side(input int side);
    string    name;
    int       other;
    int       first [2];
    longint   link_edge;
    longint   capture_edge;
    longint   target;
    longint   last_link_edge;
    longint   ctrl_edge;
    logic     timed;
    longint   fall_time;
    longint   first_capture;
    int       taps_before [LINKS];
    logic     scanning;
    logic     config_taken;
    logic     reached;
    logic     others_clean;

    name  = side == 0 ? "left" : "right";
    other = 1 - side;
    first = '{2 * side, 2 * side + 1};
    for (int i = 0; i < LINKS; i++) taps_before[i] = tap_of(i);
    clear_counts();
    first_dwell[side] = -1;
    receiver_release[first[0]] = 0;
    receiver_release[first[1]] = 0;
    up_again[first[0]] = 0;
    up_again[first[1]] = 0;
    clear_scans(side);

    // request while crossings stream in, placed just over READ_BOUND cycles
    // before a slot capture, the first one that must be bad
    first_capture = capture_time;
    while (capture_time == first_capture) @(posedge proc_clk);
    capture_edge = capture_time + 2 * 12 * PROC_PERIOD;
    #(capture_edge - READ_BOUND * PROC_PERIOD - 100 - $time);
    request_time[side] = $time;
    in_reset[side] = 1'b1;
    if (side == 0) left_request = 1'b1;
    else           right_request = 1'b1;
    while (last_capture_time < capture_edge) @(posedge proc_clk);
    check($sformatf("%s reset: the read captured %0d cycles after the request is bad", name, READ_BOUND),
          last_capture_time == capture_edge && xing_bad[first[0]] && xing_bad[first[1]]);

    #(2 * SECOND_PS / 5);
    check($sformatf("%s reset: its links leave UP", name),
          link_up[first[0]] == 1'b0 && link_up[first[1]] == 1'b0);
    check($sformatf("%s reset: the control domain sees its links in SCAN", name),
          state_of(first[0]) == 0 && state_of(first[1]) == 0);
    check($sformatf("%s reset: the other side stays UP", name),
          state_of(2 * other) == 3 && state_of(2 * other + 1) == 3 &&
          link_up[2 * other] && link_up[2 * other + 1]);

    // release timed on the control clock, the link clock and the capture
    // beat: the copy falls on a control edge in the link cycle before the
    // synchronizer's first stage clears, two link cycles before the receivers
    first_capture = capture_time;
    while (capture_time == first_capture) @(posedge proc_clk);
    capture_edge = capture_time;
    if (side == 0) @(posedge left_side.link_clk);
    else           @(posedge right_side.link_clk);
    link_edge = $time;
    timed = 1'b0;
    for (int beat = 3; beat < 3 + 1000 && !timed; beat++) begin
      target = capture_edge + beat * 12 * PROC_PERIOD;
      last_link_edge = link_edge + ((target - 1 - link_edge) / LINK_PERIOD) * LINK_PERIOD;
      ctrl_edge = last_link_edge - 3 * LINK_PERIOD + EDGE_MARGIN;
      ctrl_edge = CTRL_HALF + ((ctrl_edge - CTRL_HALF + 2 * CTRL_HALF - 1) / (2 * CTRL_HALF)) * 2 * CTRL_HALF;
      timed = ctrl_edge <= last_link_edge - 2 * LINK_PERIOD - EDGE_MARGIN;
    end
    check($sformatf("%s reset: release timed on the control edge at %t", name, ctrl_edge), timed);
    #(ctrl_edge - CTRL_HALF - $time);
    if (side == 0) left_request = 1'b0;
    else           right_request = 1'b0;

    if (side == 0) @(negedge left_side.rst_side);
    else           @(negedge right_side.rst_side);
    fall_time = $time;

    // first control cycle after the reset
    @(posedge ctrl_clk);
    scan_dwell <= 16'(DWELL_AFTER);

    // first link cycle after the reset
    if (side == 0) @(posedge left_side.link_clk);
    else           @(posedge right_side.link_clk);
    scanning = side == 0 ? left_side.link[0].receiver.state == 3'd0 && left_side.link[1].receiver.state == 3'd0
                         : right_side.link[0].receiver.state == 3'd0 && right_side.link[1].receiver.state == 3'd0;
    check($sformatf("%s reset: both receivers leave reset with the side and are in SCAN in the first link cycle after it",
                    name), scanning && receiver_release[first[0]] == fall_time &&
                           receiver_release[first[1]] == fall_time);

    // first slot capture after the reset
    while (last_capture_time <= fall_time) @(posedge proc_clk);
    first_capture = last_capture_time;
    check($sformatf("%s reset: a slot read captured in the first processing cycle after it (%0d ps after the release)",
                    name, first_capture - fall_time),
          first_capture > fall_time && first_capture - fall_time <= PROC_PERIOD);
    check($sformatf("%s reset: that first read is bad and sees its links not UP", name),
          xing_bad[first[0]] && xing_bad[first[1]] && !xing_link_up[first[0]] && !xing_link_up[first[1]]);
    check($sformatf("%s reset: the other side's read in that cycle is good", name),
          !xing_bad[2 * other] && !xing_bad[2 * other + 1]);

    repeat (40) @(posedge ctrl_clk);
    config_taken = side == 0 ? left_side.dwell == 16'(DWELL_AFTER) : right_side.dwell == 16'(DWELL_AFTER);
    check($sformatf("%s reset: the dwell written in the first control cycle after it is taken", name),
          config_taken);

    // rescan and relock
    wait_up(4'b0011 << (2 * side), 400_000_000, reached);
    check($sformatf("%s reset: its links rescanned and UP again", name), reached);
    check_scans($sformatf("%s reset", name), side);
    check($sformatf("%s reset: the first tap measured after it used the new dwell (%0d)", name, first_dwell[side]),
          first_dwell[side] == DWELL_AFTER);
    #(SECOND_PS);
    in_reset[side] = 1'b0;
    scan_dwell <= 16'(DWELL);

    for (int k = 0; k < 2; k++) begin
      automatic int i = first[k];
      check($sformatf("%s reset: link %0d wrote no slot from its reset until UP (%0d, %0d, %0d, %0d)", name,
                      number_of(i), writes_in_reset[i], pointer_in_reset[i], link_up_in_reset[i],
                      writes_before_up[i]),
            writes_in_reset[i] == 0 && pointer_in_reset[i] == 0 && link_up_in_reset[i] == 0 &&
            writes_before_up[i] == 0);
      check($sformatf("%s reset: link %0d reads bad from %0d cycles after the request until UP (%0d good, %0d UP)",
                      name, number_of(i), READ_BOUND, good_in_reset[i], up_in_reset[i]),
            good_in_reset[i] == 0 && up_in_reset[i] == 0);
      check($sformatf("%s reset: link %0d tap found again within 4 (%0d, before %0d)", name, number_of(i),
                      tap_of(i), taps_before[i]),
            tap_of(i) >= taps_before[i] - 4 && tap_of(i) <= taps_before[i] + 4);
      check($sformatf({"%s reset: link %0d seen UP again first at its sync crossing, and every read that saw it ",
                       "UP was good (%0d UP elsewhere, %0d good, %0d bad)"}, name, number_of(i), up_off_sync[i],
                      reads_good[i], reads_bad[i]),
            up_off_sync[i] == 0 && reads_bad[i] == 0 && reads_good[i] >= PERIOD - 2);
    end
    check($sformatf("%s reset: its configuration copy held the defaults in reset (%0d)", name,
                    config_in_reset[side]), config_in_reset[side] == 0);

    others_clean = 1'b1;
    for (int k = 0; k < 2; k++) begin
      automatic int i = 2 * other + k;
      if (down_events[i] != 0 || reads_bad[i] != 0 || payload_errors[i] != 0 || reads_good[i] < 3 * PERIOD)
        others_clean = 1'b0;
      $display("  link %0d: %0d good reads, %0d bad, %0d payload errors, %0d down", number_of(i), reads_good[i],
               reads_bad[i], payload_errors[i], down_events[i]);
    end
    check($sformatf("%s reset: the other side read every crossing cleanly throughout", name), others_clean);
    check($sformatf("%s reset: every good read carries its crossing", name),
          payload_errors[first[0]] + payload_errors[first[1]] == 0 && sequence_errors == 0);
  endtask

  // Processing reset alone while both sides stream crossings. No read is
  // delivered in the reset, the read of the first cycle after it is made as
  // board crossing 0, and the reads are aligned again from the first PPS.
  // The link sides never notice. The reset is released either so that the
  // crossings after it keep the old 12-cycle beat, and the first PPS then
  // restarts board crossing 0 on that beat, or half a crossing off it.
  int valid_in_reset = 0;
  int slot_writes [LINKS] = '{0, 0, 0, 0};

  always @(posedge proc_clk) begin : proc_watch
    logic rst_before;
    if (rst_before && (xing_valid || xing_bad != '1 || xing_payload != '0)) valid_in_reset++;
    rst_before = rst_proc;
  end

  // load copies, in and out of the processing resets
  longint load_cycles = 0;
  int     load_mismatches = 0;

  always @(posedge proc_clk) begin
    load_cycles++;
    if (xing_load !== {LINKS{xing_valid}}) begin
      load_mismatches++;
      if (load_mismatches < 4) $display("%t xing_load %b beside xing_valid %b", $time, xing_load, xing_valid);
    end
  end

  for (genvar i = 0; i < LINKS; i++) begin : count_writes
    always @(slot_write_gray[3*i +: 3]) slot_writes[i]++;
  end

  task automatic reset_processing(input bit keep_beat);
    string  name;
    longint first_capture;
    int   writes_before [LINKS];
    logic captured_all;
    logic first_read;
    logic streaming;
    logic reached;
    logic all_good;

    name = keep_beat ? "processing reset on the beat" : "processing reset off the beat";
    clear_counts();
    valid_in_reset = 0;
    first_capture = capture_time;
    while (capture_time == first_capture) @(posedge proc_clk);
    repeat (5) @(posedge proc_clk);
    for (int i = 0; i < LINKS; i++) writes_before[i] = slot_writes[i];
    rst_proc <= 1'b1;
    repeat (6) @(posedge proc_clk);
    while (proc_cycle % 12 != (keep_beat ? 0 : 6)) @(posedge proc_clk);
    rst_proc <= 1'b0;

    // first cycle after the reset
    @(posedge proc_clk);
    captured_all = reader.read[0].capture && reader.read[1].capture && reader.read[2].capture &&
                   reader.read[3].capture;
    @(posedge proc_clk);
    first_read = xing_valid && xing_m == 24'((PERIOD - READ_OFFSET) % PERIOD) && xing_link_up == '0 &&
                 xing_bad == '1;
    check({name, ": no read delivered in it"}, valid_in_reset == 0);
    check({name, ": every link's slot is read in the first cycle after it"}, captured_all);
    check({name, ": that read is board crossing 0, m = -D mod PPS_PERIOD, bad as its UP copies restart at 0"},
          first_read);
    check($sformatf("%s: its crossings start %0d cycles after the old beat", name, (capture_cycle - 1) % 12),
          (((capture_cycle - 1) % 12) == 0) == keep_beat);
    repeat (12) @(posedge proc_clk);
    check({name, ": the next read sees every link UP"}, xing_valid && xing_link_up == '1);

    // realigned at the first PPS
    reached = 1'b0;
    for (int c = 0; c < 24 * PERIOD && !reached; c++) begin
      @(posedge proc_clk);
      reached = board_synced;
    end
    check({name, ": crossings aligned again at the first PPS after it"}, reached);
    while (!xing_valid) @(posedge proc_clk);
    check($sformatf("%s: the read at that PPS is m = -D mod PPS_PERIOD (%0d), good for every link (bad %b)", name,
                    xing_m, xing_bad), xing_m == 24'((PERIOD - READ_OFFSET) % PERIOD) && xing_bad == '0);
    streaming = 1'b1;
    for (int i = 0; i < LINKS; i++) if (slot_writes[i] - writes_before[i] < 10 || down_events[i] != 0) streaming = 1'b0;
    check({name, ": every link kept writing its slots and stayed UP"}, streaming && link_up == '1);
    clear_counts();
    #(SECOND_PS);
    all_good = 1'b1;
    for (int i = 0; i < LINKS; i++)
      if (reads_bad[i] != 0 || payload_errors[i] != 0 || up_off_sync[i] != 0 || reads_good[i] < PERIOD - 2)
        all_good = 1'b0;
    check({name, ": a second of aligned reads afterwards, all good with their crossings"},
          all_good && sequence_errors == 0 && aligned_reads > 0);
  endtask

  function automatic logic window_ok();
    for (int i = 0; i < LINKS; i++) begin
      int p;
      int a;
      p = int'(link_phase[7*i +: 7]);
      a = 12 * READ_OFFSET - p;
      if (a < 6 || a > 38 || link_phase_flag[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  logic reached;
  logic all_good;

  // The script is an always process that ends in $finish. Verilator makes a
  // non-blocking assignment in an initial process blocking, and the DUT would
  // then take the stimulus at the clock edge it follows.
  always begin
    $timeformat(-9, 1, " ns", 12);

    repeat (4) @(posedge ctrl_clk);
    rst_ctrl = 1'b0;
    left_request = 1'b0;
    right_request = 1'b0;
    repeat (4) @(posedge proc_clk);
    rst_proc = 1'b0;

    wait_up(4'b1111, 400_000_000, reached);
    check("both sides scanned and UP", reached);
    check_scans("start, left", 0);
    check_scans("start, right", 1);
    #(SECOND_PS);
    all_good = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      if (up_off_sync[i] != 0 || reads_bad[i] != 0 || payload_errors[i] != 0) all_good = 1'b0;
      $display("  link %0d from the start: %0d good reads, %0d bad, %0d seen UP first away from its sync crossing",
               number_of(i), reads_good[i], reads_bad[i], up_off_sync[i]);
    end
    check("every link seen UP first at its sync crossing, and every read that saw it UP good", all_good);
    clear_counts();
    #(SECOND_PS);
    all_good = 1'b1;
    for (int i = 0; i < LINKS; i++) begin
      if (reads_bad[i] != 0 || payload_errors[i] != 0 || reads_good[i] < PERIOD - 2) all_good = 1'b0;
      $display("  link %0d: tap %0d, %0d good reads, %0d bad, %0d payload errors, phase %0d margin %0d",
               number_of(i), tap_of(i), reads_good[i], reads_bad[i], payload_errors[i],
               link_phase[7*i +: 7], 12 * READ_OFFSET - int'(link_phase[7*i +: 7]));
    end
    check("every link read cleanly before the resets", all_good && sequence_errors == 0 && aligned_reads > 0);
    check("every link inside the read window (6 <= 12 D - p <= 38) and no phase flag", window_ok());

    reset_side(0);
    reset_side(1);
    reset_processing(1'b1);
    reset_processing(1'b0);
    check($sformatf("xing_load equal to xing_valid for every link in all %0d processing cycles (%0d differ)",
                    load_cycles, load_mismatches), load_mismatches == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1_500_000_000);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
