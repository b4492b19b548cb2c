// Top-level testbench for long runs at a set accept rate

`timescale 1ps / 1ps

module l1t_tb_rates #(
  parameter int K            = 8,
  parameter int S            = 32,
  parameter int TWO_ELECTRON = 0
);

  import l1t_tb_pkg::*;

  localparam longint CROSSING_PS   = 100000;
  localparam longint EPOCH_PS      = 2050000;
  localparam longint US            = 1000000;
  localparam int     LINKS         = 34;
  localparam int     RING          = 256;
  localparam int     PAYLOAD_RING  = 4096;
  localparam longint AHEAD         = 1024;
  localparam int     MAX_FRAMES    = 8192;
  localparam int     MAX_CROSSINGS = 1 << 21;
  localparam int     MAX_STEPS     = 16;
  localparam int     CORE_LATENCY  = 76;
  localparam int     EVENT_WORDS   = 298;

  // Preamble, frame and the shortest inter-frame gap
  localparam int     WIRE_BYTES    = 1258;

  // Background towers stay below 16, so no window of background alone
  // reaches this threshold, while one injected tower of 241 or more does.
  localparam int     CLUSTER_LEVEL = 241;

  // Register map
  localparam logic [15:0] ID                 = 16'h0000;
  localparam logic [15:0] RUN_COMMAND        = 16'h0002;
  localparam logic [15:0] RUN_STATUS         = 16'h0003;
  localparam logic [15:0] BUSY_STATUS        = 16'h0004;
  localparam logic [15:0] DOMAIN_RESET       = 16'h0005;
  localparam logic [15:0] EVENT_COUNTER      = 16'h0009;
  localparam logic [15:0] LOST_EVENTS        = 16'h000B;
  localparam logic [15:0] TRIGGER_ENABLE     = 16'h0010;
  localparam logic [15:0] CLUSTER_PRESCALE   = 16'h0011;
  localparam logic [15:0] DEAD_TIME          = 16'h0015;
  localparam logic [15:0] RATE_CAP_N         = 16'h0016;
  localparam logic [15:0] RATE_CAP_W         = 16'h0017;
  localparam logic [15:0] DERAND_BUSY_EVENTS = 16'h0018;
  localparam logic [15:0] PPS_PERIOD         = 16'h0019;
  localparam logic [15:0] READ_OFFSET        = 16'h001B;
  localparam logic [15:0] SCAN_CONTROL       = 16'h001F;
  localparam logic [15:0] CLUSTER_THRESHOLD  = 16'h0020;
  localparam logic [15:0] SRC_MAC_HIGH       = 16'h0030;
  localparam logic [15:0] ETH_ENABLE         = 16'h0037;
  localparam logic [15:0] PHY_CONTROL        = 16'h0038;
  localparam logic [15:0] LINK_STATUS        = 16'h0080;
  localparam logic [15:0] SCALER             = 16'h0100;

  localparam int RESET_RUN = 0;
  localparam int ARM       = 1;
  localparam int ENABLE    = 2;

  localparam int COUNTING  = 3;
  localparam int RUNNING   = 4;

  // Check kinds
  localparam int C_SETUP     = 0;
  localparam int C_FRAME     = 1;
  localparam int C_TRIGGER   = 2;
  localparam int C_SEQUENCE  = 3;
  localparam int C_HEADER    = 4;
  localparam int C_CANDIDATE = 5;
  localparam int C_RAW       = 6;
  localparam int C_COUNTERS  = 7;
  localparam int C_TARGET    = 8;
  localparam int KINDS       = 9;

  function automatic string kind_name(input int kind);
    case (kind)
      C_SETUP:     return "bring-up and run start";
      C_FRAME:     return "decision start, m mod 8, parity";
      C_TRIGGER:   return "decision mask and accept";
      C_SEQUENCE:  return "datagram per accept, in order";
      C_HEADER:    return "event header";
      C_CANDIDATE: return "event candidates";
      C_RAW:       return "event raw crossings";
      C_COUNTERS:  return "counters and scalers";
      default:     return "run targets";
    endcase
  endfunction

  // Board pins
  wire         left_link_clk;
  wire  [23:0] left_link;
  wire         right_link_clk;
  wire  [9:0]  right_link;
  wire         decision_out;
  wire         busy_out;
  logic        ref_10mhz = 1'b0;
  logic        pps_in = 1'b0;
  logic        osc_25mhz = 1'b0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         host_irq;

  pullup (phy_mdio);

  l1t_top #(
    .K(K),
    .S(S),
    .TWO_ELECTRON(TWO_ELECTRON)
  ) dut (
    .left_link_clk(left_link_clk),
    .left_link(left_link),
    .right_link_clk(right_link_clk),
    .right_link(right_link),
    .decision_out(decision_out),
    .busy_out(busy_out),
    .ref_10mhz(ref_10mhz),
    .pps_in(pps_in),
    .osc_25mhz(osc_25mhz),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .host_irq(host_irq)
  );

  // Observed inside the design, read only
  wire         proc_clk       = dut.u_shell.proc_clk;
  wire         ctrl_clk       = dut.u_shell.ctrl_clk;
  wire         rst_proc       = dut.u_shell.rst_proc;
  wire         crossing_start = dut.u_shell.crossing_start;
  wire  [23:0] board_crossing = dut.u_shell.board_crossing;
  wire         decision_stage = dut.u_shell.processing.trigger.stage[5];
  wire  [4:0]  busy_causes    = {dut.u_shell.processing.trigger.builder_busy,
                                 dut.u_shell.processing.trigger.derand_busy,
                                 dut.u_shell.processing.trigger.rate_busy,
                                 dut.u_shell.processing.trigger.dead,
                                 dut.u_shell.processing.trigger.busy};
  wire  [5:0]  occupancy      = dut.u_shell.readout.derandomizer.in_flight;

  l1t_tb_link_side #(
    .FIRST_LINK(0),
    .LINKS(24),
    .MAX_CROSSINGS(PAYLOAD_RING),
    .EPOCH_PS(EPOCH_PS)
  ) left_side (
    .clock(left_link_clk),
    .data(left_link)
  );

  l1t_tb_link_side #(
    .FIRST_LINK(24),
    .LINKS(10),
    .MAX_CROSSINGS(PAYLOAD_RING),
    .EPOCH_PS(EPOCH_PS)
  ) right_side (
    .clock(right_link_clk),
    .data(right_link)
  );

  l1t_tb_spi_master spi (
    .ctrl_clk(ctrl_clk),
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  logic [47:0] source_mac      = 48'h02_4C_31_54_00_01;
  logic [47:0] destination_mac = 48'h02_4C_31_54_00_FE;
  logic [31:0] source_ip       = 32'hC0A8_0A02;
  logic [31:0] destination_ip  = 32'hC0A8_0A01;
  logic [31:0] udp_ports       = 32'hC351_C352;

  l1t_tb_rgmii_rx #(
    .MAX_FRAMES(MAX_FRAMES)
  ) rgmii (
    .txc(rgmii_txc),
    .tx_ctl(rgmii_tx_ctl),
    .txd(rgmii_txd),
    .source_mac(source_mac),
    .destination_mac(destination_mac),
    .source_ip(source_ip),
    .destination_ip(destination_ip),
    .udp_ports(udp_ports),
    .plant_fcs(1'b0)
  );

  // Options
  string       run_name = "sustained";
  string       steps_text = "50000:400000";
  string       plant = "";
  longint      pps_period = 10000;
  int          gap_min = 6;
  int          min_events = 2000;
  int          budget_mbps = 0;
  int          rate_cap_w = 0;
  int          timeout_us = 60000;
  longint      seed = 1;

  // Checks
  int          passed [KINDS];
  int          failed [KINDS];
  bit          planted = 1'b0;

  task automatic check(input int kind, input bit ok, input string message);
    if (ok) passed[kind]++;
    else begin
      failed[kind]++;
      if (failed[kind] <= 10) $display("FAIL %0t ns %s: %s", $time / 1000, kind_name(kind), message);
    end
  endtask

  function automatic bit plant_now(input string name);
    if (plant == name && !planted) begin
      planted = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint modulo(input longint value, input longint divisor);
    return value - floor_div(value, divisor) * divisor;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks, reference and PPS

  initial begin
    forever begin
      #20000;
      osc_25mhz = ~osc_25mhz;
    end
  end

  initial begin
    forever begin
      #50000;
      ref_10mhz = ~ref_10mhz;
    end
  end

  longint pps_index = -1;

  initial begin
    longint t;
    for (longint k = 0; ; k++) begin
      t = EPOCH_PS + k * pps_period * CROSSING_PS + 5000;
      #(t - $time);
      pps_index = k;
      pps_in = 1'b1;
      #(US);
      pps_in = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Link payload

  // Every crossing's payload is a hash of its number, so the checks can
  // rebuild any crossing without keeping a copy.
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  bit injected [0:MAX_CROSSINGS-1];

  function automatic bit is_injected(input longint a);
    if (a < 0 || a >= longint'(MAX_CROSSINGS)) return 1'b0;
    return injected[int'(a)];
  endfunction

  // Hot tower of an injected crossing, rows and columns 2 to 9
  function automatic logic [15:0] hot_tower(input longint a);
    logic [63:0] h;
    int          row;
    int          column;
    int          value;
    h = mix(64'(a) ^ 64'h5A5A_0000_0000_0000 ^ 64'(seed));
    row = 2 + int'(h[2:0]);
    column = 2 + int'(h[5:3]);
    value = CLUSTER_LEVEL + int'(h[15:8]) % (256 - CLUSTER_LEVEL);
    return {8'(12 * row + column), 8'(value)};
  endfunction

  function automatic logic [47:0] link_payload(input longint a, input int link);
    logic [63:0] h;
    logic [47:0] value;
    logic [15:0] hot;
    int          channel;
    h = mix({24'(a), 8'(link), 32'(seed)});
    if (link >= 24) return h[47:0];
    for (int i = 0; i < 6; i++) value[8*i +: 8] = {4'h0, h[4*i +: 4]};
    if (is_injected(a)) begin
      hot = hot_tower(a);
      channel = int'(hot[15:8]);
      if (channel / 6 == link) value[8*(channel % 6) +: 8] = hot[7:0];
    end
    return value;
  endfunction

  function automatic logic [1631:0] crossing_bits(input longint a);
    logic [1631:0] bits;
    for (int l = 0; l < LINKS; l++) bits[48*l +: 48] = link_payload(a, l);
    return bits;
  endfunction

  // ---------------------------------------------------------------------
  // Trigger schedule

  int          step_count = 0;
  longint      step_rate [MAX_STEPS];
  longint      step_length [MAX_STEPS];
  longint      step_first [MAX_STEPS + 1];

  bit          window_open = 1'b0;
  longint      window_start = 0;
  longint      window_end = 0;
  longint      next_trigger = 0;
  longint      written = -1;
  longint      offered [MAX_STEPS];
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic real uniform();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return real'((random_state * 64'h2545_F491_4F6C_DD1D) >> 11) / 9007199254740992.0;
  endfunction

  function automatic int step_of(input longint a);
    for (int i = 0; i < step_count; i++)
      if (a >= step_first[i] && a < step_first[i + 1]) return i;
    return -1;
  endfunction

  // Spacing of at least gap_min crossings plus a geometric part, so the mean
  // spacing is 10 MHz over the step's rate.
  function automatic longint next_gap(input int step);
    real mean_extra;
    real p;
    real u;
    mean_extra = 1.0e7 / real'(step_rate[step]) - real'(gap_min);
    if (mean_extra <= 0.0) return longint'(gap_min);
    p = 1.0 / (mean_extra + 1.0);
    u = uniform();
    return longint'(gap_min) + longint'($floor($ln(1.0 - u) / $ln(1.0 - p)));
  endfunction

  task automatic write_crossing(input longint a);
    int index;
    int step;
    if (window_open && a >= next_trigger && a < window_end) begin
      // The sync crossing is vetoed, so the trigger moves to the next one
      if (modulo(a, pps_period) == 0) next_trigger = a + 1;
      else begin
        step = step_of(a);
        injected[int'(a)] = 1'b1;
        offered[step]++;
        next_trigger = a + next_gap(step);
      end
    end
    index = int'(modulo(a, PAYLOAD_RING));
    for (int l = 0; l < 24; l++) left_side.payload[index][l] = link_payload(a, l);
    for (int l = 0; l < 10; l++) right_side.payload[index][l] = link_payload(a, 24 + l);
    written = a;
  endtask

  // The senders read the ring AHEAD crossings behind the writer
  initial begin
    left_side.vector_base = 0;
    right_side.vector_base = 0;
    left_side.vector_count = PAYLOAD_RING;
    right_side.vector_count = PAYLOAD_RING;
    for (longint a = 0; ; a++) begin
      longint t;
      t = EPOCH_PS + (a - AHEAD) * CROSSING_PS;
      if (t > longint'($time)) #(t - longint'($time));
      write_crossing(a);
    end
  end

  // ---------------------------------------------------------------------
  // Decision words

  int          read_offset = 1;
  longint      cycle = 0;
  bit          read_valid [0:RING-1];
  longint      read_abs [0:RING-1];
  logic        decision_bits [0:RING-1];

  // Accepts in order, waiting for their datagrams
  longint      accept_abs [$];
  logic [11:0] accept_word [$];
  bit          accept_busy_flag [$];
  int          accept_offset [$];

  longint      accepted [MAX_STEPS];
  longint      refused [MAX_STEPS];
  longint      accepts_total = 0;
  longint      refused_total = 0;
  longint      accepts_outside = 0;
  longint      words_checked = 0;
  bit          refused_since_accept = 1'b0;
  bit          judging = 1'b0;

  function automatic longint crossing_for_read(input logic [23:0] n, input int d, input longint t);
    longint m;
    longint guess;
    longint a;
    m = modulo(longint'(n) - longint'(d), pps_period);
    guess = floor_div(t - EPOCH_PS, CROSSING_PS) - longint'(d) - 1;
    a = guess - modulo(guess - m, pps_period);
    if (guess - a > pps_period / 2) a = a + pps_period;
    return a;
  endfunction

  task automatic observe_word(input longint c);
    int          r;
    logic [11:0] word;
    longint      a;
    bit          fired;
    int          step;

    r = int'((c - 107) % RING);
    for (int i = 0; i < 12; i++) word[i] = decision_bits[int'((c - 11 + longint'(i)) % RING)];
    a = read_abs[r];
    check(C_FRAME, word[0] && word[11] == ^word[10:1] &&
                   word[10:8] == 3'(modulo(a, pps_period) + (plant_now("frame") ? 1 : 0)),
          $sformatf("word %03h for crossing %0d", word, a));
    words_checked++;

    fired = is_injected(a);
    if (plant == "trigger" && a > window_start + 1000 && !fired) fired = plant_now("trigger");
    check(C_TRIGGER, word[4:1] == (fired ? 4'h2 : 4'h0) && word[7:6] == 2'd0,
          $sformatf("crossing %0d: mask %h, electron count %0d, injected %0d", a, word[4:1], word[7:6], fired));

    if (word[5]) begin
      check(C_TRIGGER, fired, $sformatf("accept of crossing %0d, which holds no cluster", a));
      step = step_of(a);
      if (step < 0) accepts_outside++;
      else accepted[step]++;
      accepts_total++;
      accept_abs.push_back(a);
      accept_word.push_back(word);
      accept_busy_flag.push_back(refused_since_accept);
      accept_offset.push_back(read_offset);
      refused_since_accept = 1'b0;
    end else if (word[4:1] != 0) begin
      step = step_of(a);
      if (step >= 0) refused[step]++;
      refused_total++;
      refused_since_accept = 1'b1;
    end
  endtask

  always @(posedge proc_clk) cycle = cycle + 1;

  initial begin
    for (int i = 0; i < RING; i++) begin
      read_valid[i] = 1'b0;
      decision_bits[i] = 1'b0;
    end
    for (int k = 0; k < KINDS; k++) begin
      passed[k] = 0;
      failed[k] = 0;
    end
    for (int i = 0; i < MAX_STEPS; i++) begin
      offered[i] = 0;
      accepted[i] = 0;
      refused[i] = 0;
    end
  end

  always @(negedge proc_clk) begin
    longint c;
    int     index;
    c = cycle;
    index = int'(c % RING);
    if (rst_proc !== 1'b0) begin
      if (judging) check(C_SETUP, 1'b0, "processing reset during the run");
      for (int i = 0; i < RING; i++) read_valid[i] = 1'b0;
    end else begin
      read_valid[index] = (crossing_start === 1'b1) && judging;
      if (crossing_start === 1'b1) read_abs[index] = crossing_for_read(board_crossing, read_offset, $time);
      decision_bits[index] = decision_out;
      if (read_valid[int'((c - 107) % RING)]) observe_word(c);
    end
  end

  // ---------------------------------------------------------------------
  // Busy and occupancy per step

  longint busy_samples [MAX_STEPS];
  longint busy_high [MAX_STEPS];
  longint cause_samples [MAX_STEPS];
  longint cause_high [MAX_STEPS][5];
  int     occupancy_max [MAX_STEPS];
  longint derand_first_time = -1;
  int     derand_first_step = -1;
  int     derand_first_occupancy = 0;

  function automatic int step_at(input longint t);
    return step_of(floor_div(t - EPOCH_PS, CROSSING_PS));
  endfunction

  initial begin
    for (int i = 0; i < MAX_STEPS; i++) begin
      busy_samples[i] = 0;
      busy_high[i] = 0;
      cause_samples[i] = 0;
      occupancy_max[i] = 0;
      for (int b = 0; b < 5; b++) cause_high[i][b] = 0;
    end
  end

  always @(posedge ctrl_clk) begin
    int step;
    if (window_open) begin
      step = step_at($time);
      if (step >= 0) begin
        busy_samples[step]++;
        if (busy_out === 1'b1) busy_high[step]++;
      end
    end
  end

  // Busy of each crossing as its decision sees it, then the causes: dead
  // time, rate cap, derandomizer, builder
  always @(posedge proc_clk) begin
    int step;
    if (window_open && decision_stage === 1'b1) begin
      step = step_at($time);
      if (step >= 0) begin
        cause_samples[step]++;
        for (int b = 0; b < 5; b++) if (busy_causes[b] === 1'b1) cause_high[step][b]++;
        if (int'(occupancy) > occupancy_max[step]) occupancy_max[step] = int'(occupancy);
        if (busy_causes[3] === 1'b1 && derand_first_time < 0) begin
          derand_first_time = $time;
          derand_first_step = step;
          derand_first_occupancy = int'(occupancy);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Datagrams

  int     frames_checked = 0;
  int     frames_dropped = 0;
  longint first_counter = -1;
  longint frames_in_step [MAX_STEPS];
  longint sending_in_step [MAX_STEPS];
  longint count_base = 0;

  // Candidates of a crossing as the specification's cluster finder and sort
  // give them, with the map empty, so hit and ring are 0.
  task automatic expected_candidates(input longint a, output int count, output int window [16],
                                     output int energy [16]);
    logic [1631:0] bits;
    int  tower [12][12];
    int  e [81];
    int  centre [81];
    bit  maximum [81];
    bit  slot_valid [25];
    int  slot_window [25];
    int  rank;
    int  w;
    int  v;

    bits = crossing_bits(a);
    for (int r = 0; r < 12; r++)
      for (int c = 0; c < 12; c++) tower[r][c] = int'(bits[8*(12*r + c) +: 8]);
    for (int i = 0; i < 9; i++)
      for (int j = 0; j < 9; j++) begin
        w = 9 * i + j;
        e[w] = 0;
        centre[w] = 0;
        for (int u = 0; u < 4; u++)
          for (int x = 0; x < 4; x++) e[w] += tower[i + u][j + x];
        for (int u = 1; u < 3; u++)
          for (int x = 1; x < 3; x++) centre[w] += tower[i + u][j + x];
      end
    for (int i = 0; i < 9; i++)
      for (int j = 0; j < 9; j++) begin
        w = 9 * i + j;
        maximum[w] = e[w] >= CLUSTER_LEVEL && centre[w] > 0;
        for (int di = -1; di <= 1; di++)
          for (int dj = -1; dj <= 1; dj++)
            if ((di != 0 || dj != 0) && i + di >= 0 && i + di < 9 && j + dj >= 0 && j + dj < 9) begin
              v = 9 * (i + di) + (j + dj);
              if (!(centre[w] > centre[v] || (centre[w] == centre[v] && w < v))) maximum[w] = 1'b0;
            end
      end
    for (int q = 0; q < 25; q++) begin
      slot_valid[q] = 1'b0;
      slot_window[q] = 0;
      for (int u = 0; u < 2; u++)
        for (int x = 0; x < 2; x++)
          if (2 * (q / 5) + u < 9 && 2 * (q % 5) + x < 9) begin
            w = 9 * (2 * (q / 5) + u) + 2 * (q % 5) + x;
            if (maximum[w]) begin
              slot_valid[q] = 1'b1;
              slot_window[q] = w;
            end
          end
    end
    count = 0;
    for (int k = 0; k < 16; k++) begin
      window[k] = 0;
      energy[k] = 0;
    end
    for (int q = 0; q < 25; q++) begin
      if (!slot_valid[q]) continue;
      rank = 0;
      for (int t = 0; t < 25; t++)
        if (slot_valid[t] && (e[slot_window[t]] > e[slot_window[q]] ||
                              (e[slot_window[t]] == e[slot_window[q]] && t < q))) rank++;
      if (rank < K) begin
        window[rank] = slot_window[q];
        energy[rank] = e[slot_window[q]];
        count++;
      end
    end
  endtask

  task automatic check_datagram(input int f);
    logic [31:0]   w [EVENT_WORDS];
    longint        a;
    logic [11:0]   word;
    bit            busy_flag;
    int            d;
    logic [31:0]   expected;
    logic [1631:0] raw;
    int            first_bad;
    int            count;
    int            window [16];
    int            energy [16];
    int            step;

    for (int i = 0; i < EVENT_WORDS; i++) w[i] = rgmii.words[f][i];
    check(C_SEQUENCE, rgmii.frame_good[f], $sformatf("datagram %0d failed its framing checks", f));
    check(C_SEQUENCE, accept_abs.size() > 0, $sformatf("datagram %0d (crossing %0d) before its accept", f, w[3][31:8]));
    if (accept_abs.size() == 0) return;
    a = accept_abs.pop_front();
    word = accept_word.pop_front();
    busy_flag = accept_busy_flag.pop_front();
    d = accept_offset.pop_front();
    check(C_SEQUENCE, w[3][31:8] == 24'(modulo(a, pps_period)) && w[4][11:0] == word,
          $sformatf("datagram %0d holds crossing %0d and word %03h, the next accept is crossing %0d (m %0d) word %03h",
                    f, w[3][31:8], w[4][11:0], a, modulo(a, pps_period), word));

    // Throughput goes by the time the frame left, not by its crossing
    step = step_at(rgmii.start_time[f]);
    if (step >= 0) begin
      frames_in_step[step]++;
      sending_in_step[step] += rgmii.end_time[f] - rgmii.start_time[f];
    end

    if (first_counter < 0) begin
      first_counter = longint'(w[1]);
      check(C_SEQUENCE, first_counter == 1, $sformatf("first event counter %0d", w[1]));
    end
    check(C_SEQUENCE, longint'(w[1]) == first_counter + longint'(f),
          $sformatf("datagram %0d event counter %0d, expected %0d", f, w[1], first_counter + longint'(f)));
    check(C_SEQUENCE, rgmii.identification[f] == w[1][15:0], $sformatf("datagram %0d IPv4 identification", f));

    expected = 32'h4C31_022B;
    if (plant_now("header")) expected = expected ^ 32'h1;
    check(C_HEADER, w[0] == expected, $sformatf("datagram %0d word 0 %08h", f, w[0]));
    check(C_HEADER, w[2] == {16'(floor_div(a - count_base, pps_period)), 12'd0, 1'(TWO_ELECTRON), 2'b00, busy_flag},
          $sformatf("datagram %0d word 2 %08h, expected PPS %0d, busy flag %0d", f, w[2],
                    floor_div(a - count_base, pps_period), busy_flag));
    check(C_HEADER, w[3] == {24'(modulo(a, pps_period)), 2'b00, word[7:6], word[4:1]},
          $sformatf("datagram %0d word 3 %08h", f, w[3]));
    check(C_HEADER, w[4] == {2'b00, 6'(S), 3'b000, 5'(K), 1'b0, 3'(d), word},
          $sformatf("datagram %0d word 4 %08h", f, w[4]));
    check(C_HEADER, w[5] == 32'h0 && w[6] == 32'hFFFF_FFFF && w[7] == 32'h3 && w[8] == 0 && w[9] == 0 && w[42] == 0,
          $sformatf("datagram %0d words 5 to 9 and 42: %08h %08h %08h %08h %08h %08h", f, w[5], w[6], w[7], w[8],
                    w[9], w[42]));

    expected_candidates(a, count, window, energy);
    if (plant_now("candidate")) energy[0] = energy[0] + 1;
    check(C_CANDIDATE, count >= 1, $sformatf("crossing %0d: the injected tower makes no candidate", a));
    for (int k = 0; k < 16; k++) begin
      if (k < count)
        check(C_CANDIDATE, w[10 + 2*k] == {2'b10, 7'd0, 7'(window[k]), 3'b000, 13'(energy[k])} && w[11 + 2*k] == 32'h0,
              $sformatf("datagram %0d candidate %0d: %08h %08h, expected window %0d E %0d", f, k, w[10 + 2*k],
                        w[11 + 2*k], window[k], energy[k]));
      else
        check(C_CANDIDATE, w[10 + 2*k][31:30] == 2'b00,
              $sformatf("datagram %0d candidate %0d valid, expected invalid", f, k));
    end

    for (int i = 0; i < 5; i++) begin
      longint crossing;
      crossing = a - 2 + longint'(i);
      if (modulo(crossing, pps_period) == 0) continue;
      raw = crossing_bits(crossing);
      if (plant_now("raw")) raw[1000] = ~raw[1000];
      first_bad = -1;
      for (int j = 0; j < 36; j++) begin
        expected = {raw[8*(4*j) +: 8], raw[8*(4*j + 1) +: 8], raw[8*(4*j + 2) +: 8], raw[8*(4*j + 3) +: 8]};
        if (w[43 + 51*i + j] != expected && first_bad < 0) first_bad = j;
      end
      for (int j = 0; j < 15; j++) begin
        for (int n = 0; n < 8; n++) expected[31 - 4*n -: 4] = raw[1152 + 4*(8*j + n) +: 4];
        if (w[43 + 51*i + 36 + j] != expected && first_bad < 0) first_bad = 36 + j;
      end
      check(C_RAW, first_bad < 0, $sformatf("datagram %0d, crossing %0d of the five, word %0d: %08h", f, i,
                                            first_bad, first_bad < 0 ? 32'h0 : w[43 + 51*i + first_bad]));
    end
  endtask

  initial begin
    for (int i = 0; i < MAX_STEPS; i++) begin
      frames_in_step[i] = 0;
      sending_in_step[i] = 0;
    end
    forever begin
      wait (rgmii.frames > frames_checked);
      if (frames_checked < MAX_FRAMES) begin
        // A planted drop makes one datagram vanish before it is checked
        if (frames_checked == 100 && plant_now("lost")) frames_dropped++;
        else check_datagram(frames_checked);
      end else check(C_SEQUENCE, 1'b0, $sformatf("datagram %0d beyond the receiver's store", frames_checked));
      frames_checked++;
    end
  end

  // ---------------------------------------------------------------------
  // Host access

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    spi.write(address, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi.read(address, value);
  endtask

  task automatic command(input int bit_number);
    spi.write(RUN_COMMAND, 32'(1) << bit_number);
  endtask

  task automatic expect_state(input int state, input string label);
    logic [31:0] status;
    reg_read(RUN_STATUS, status);
    check(C_SETUP, status[2:0] == 3'(state), $sformatf("%s: RUN_STATUS %08h, expected state %0d", label, status, state));
  endtask

  task automatic wait_until(input longint t);
    if ($time < t) #(t - $time);
  endtask

  // Read offset with every link inside the read window
  task automatic choose_offset();
    logic [31:0] status;
    int          phase [LINKS];
    int          best;
    int          best_margin;
    int          margin;
    int          a;
    for (int l = 0; l < LINKS; l++) begin
      reg_read(LINK_STATUS + 16'(l), status);
      phase[l] = int'(status[10:4]);
      check(C_SETUP, status[2:0] == 3'd3, $sformatf("link %0d state %0d after bring-up", l, status[2:0]));
      a = (12 * read_offset - phase[l] + 96) % 96;
      check(C_SETUP, int'(status[17:11]) == a,
            $sformatf("link %0d margin %0d, expected (12 D - p) mod 96 = %0d", l, status[17:11], a));
    end
    best = 0;
    best_margin = -100;
    for (int d = 0; d < 8; d++) begin
      margin = 100;
      for (int l = 0; l < LINKS; l++) begin
        a = 12 * d - phase[l];
        if (a - 6 < margin) margin = a - 6;
        if (38 - a < margin) margin = 38 - a;
      end
      if (margin > best_margin) begin
        best_margin = margin;
        best = d;
      end
    end
    check(C_SETUP, best_margin >= 0, "no READ_OFFSET keeps every link inside the window");
    $display("setup: link 0 phase %0d, link 24 phase %0d, READ_OFFSET %0d, margin %0d", phase[0], phase[24],
             best, best_margin);
    if (best != read_offset) reg_write(READ_OFFSET, 32'(best));
    read_offset = best;
  endtask

  task automatic bring_up();
    logic [31:0] value;
    longint      deadline;

    wait_until(3 * US);
    reg_read(ID, value);
    check(C_SETUP, value == (plant_now("setup") ? 32'h4C31_5400 : 32'h4C31_5402), $sformatf("ID reads %08h", value));

    reg_write(DOMAIN_RESET, 32'h3);
    left_side.pps_period = pps_period;
    right_side.pps_period = pps_period;
    reg_write(PPS_PERIOD, 32'(pps_period));
    reg_write(SCAN_CONTROL, 32'h0010_0020);
    reg_write(SRC_MAC_HIGH, {16'h0, source_mac[47:32]});
    reg_write(SRC_MAC_HIGH + 16'd1, source_mac[31:0]);
    reg_write(SRC_MAC_HIGH + 16'd2, {16'h0, destination_mac[47:32]});
    reg_write(SRC_MAC_HIGH + 16'd3, destination_mac[31:0]);
    reg_write(SRC_MAC_HIGH + 16'd4, source_ip);
    reg_write(SRC_MAC_HIGH + 16'd5, destination_ip);
    reg_write(SRC_MAC_HIGH + 16'd6, udp_ports);
    reg_write(PHY_CONTROL, 32'h0);
    reg_write(ETH_ENABLE, 32'h1);
    reg_write(CLUSTER_THRESHOLD, 32'(CLUSTER_LEVEL));
    reg_write(CLUSTER_PRESCALE, 32'd1);
    reg_write(TRIGGER_ENABLE, 32'h2);
    if (rate_cap_w > 0) reg_write(RATE_CAP_W, 32'(rate_cap_w));

    reg_read(DEAD_TIME, value);
    $display("rates register DEAD_TIME %0d", value);
    reg_read(RATE_CAP_N, value);
    $display("rates register RATE_CAP_N %0d", value);
    reg_read(RATE_CAP_W, value);
    $display("rates register RATE_CAP_W %0d", value);
    reg_read(DERAND_BUSY_EVENTS, value);
    $display("rates register DERAND_BUSY_EVENTS %0d", value);

    left_side.idle = 1'b0;
    right_side.idle = 1'b0;
    wait (rst_proc === 1'b0);
    reg_write(DOMAIN_RESET, 32'h0);

    deadline = $time + 3 * pps_period * CROSSING_PS + 500 * US;
    value = '0;
    while ($time < deadline && !value[11]) reg_read(RUN_STATUS, value);
    check(C_SETUP, value[11], $sformatf("RUN_STATUS %08h, not all healthy", value));
    choose_offset();
    $display("setup: links up at %0d us", $time / US);
  endtask

  task automatic start_run();
    wait (pps_in === 1'b1);
    #(2 * US);
    command(RESET_RUN);
    command(ARM);
    wait (pps_in === 1'b1);
    count_base = pps_index * pps_period;
    #(3 * US);
    expect_state(COUNTING, "after ARM and the PPS");
    command(ENABLE);
    expect_state(RUNNING, "after ENABLE");
  endtask

  // ---------------------------------------------------------------------
  // Results

  task automatic parse_steps();
    int     position;
    int     field;
    longint number;
    longint values [2];
    byte    character;
    step_count = 0;
    field = 0;
    number = 0;
    for (position = 0; position <= steps_text.len(); position++) begin
      character = (position < steps_text.len()) ? steps_text[position] : 8'h2C;
      if (character >= 8'h30 && character <= 8'h39) number = 10 * number + longint'(character - 8'h30);
      else if (character == 8'h3A && field == 0) begin
        values[0] = number;
        number = 0;
        field = 1;
      end else if (character == 8'h2C && field == 1 && step_count < MAX_STEPS) begin
        step_rate[step_count] = values[0];
        step_length[step_count] = number;
        step_count++;
        number = 0;
        field = 0;
      end else begin
        $display("FAIL steps option \"%s\" unreadable at character %0d", steps_text, position);
        step_count = 0;
        return;
      end
    end
  endtask

  function automatic real fraction(input longint high, input longint total);
    return total > 0 ? real'(high) / real'(total) : 0.0;
  endfunction

  task automatic report();
    logic [31:0] value;
    logic [31:0] scaler [14];
    longint      offered_total;
    longint      frames_total;
    longint      busy_total;
    longint      samples_total;
    longint      causes_total [5];
    longint      cause_samples_total;
    longint      sending_total;
    int          occupancy_peak;
    real         seconds;
    real         step_seconds;
    int          total_passed;
    int          total_failed;

    reg_read(EVENT_COUNTER, value);
    if (plant_now("counters")) value = value + 1;
    check(C_COUNTERS, longint'(value) == accepts_total,
          $sformatf("EVENT_COUNTER %0d, %0d accepts on the decision pin", value, accepts_total));
    reg_read(LOST_EVENTS, value);
    check(C_COUNTERS, value == 0, $sformatf("LOST_EVENTS %0d", value));
    $display("rates lost_events_register %0d", value[15:0]);
    reg_read(SCALER, scaler[0]);
    for (int i = 1; i < 14; i++) reg_read(SCALER + 16'(i), scaler[i]);
    offered_total = 0;
    for (int i = 0; i < step_count; i++) offered_total += offered[i];
    check(C_COUNTERS, longint'(scaler[3]) == offered_total,
          $sformatf("SCALER[3] cluster fired %0d, %0d injected", scaler[3], offered_total));
    check(C_COUNTERS, longint'(scaler[10]) == accepts_total && longint'(scaler[7]) == accepts_total,
          $sformatf("SCALER[10] %0d and SCALER[7] %0d, %0d accepts", scaler[10], scaler[7], accepts_total));
    check(C_COUNTERS, longint'(scaler[11]) == refused_total,
          $sformatf("SCALER[11] lost to busy %0d, %0d refused on the decision pin", scaler[11], refused_total));
    check(C_COUNTERS, longint'(scaler[12]) == accepts_total && longint'(scaler[13]) == longint'(rgmii.frames),
          $sformatf("SCALER[12] %0d and SCALER[13] %0d, %0d accepts and %0d datagrams", scaler[12], scaler[13],
                    accepts_total, rgmii.frames));
    reg_read(BUSY_STATUS, value);
    $display("info: BUSY_STATUS %08h at the end", value);

    frames_total = 0;
    busy_total = 0;
    samples_total = 0;
    cause_samples_total = 0;
    sending_total = 0;
    occupancy_peak = 0;
    for (int b = 0; b < 5; b++) causes_total[b] = 0;
    for (int i = 0; i < step_count; i++) begin
      step_seconds = real'(step_length[i]) * 1.0e-7;
      $display("rates step %0d offered_rate %0d offered %0d accepted %0d refused %0d datagrams %0d offered_hz %.0f accepted_hz %.0f busy_pin %.5f busy %.5f dead %.5f cap %.5f derand %.5f builder %.5f occupancy_max %0d mbps %.1f tx_duty %.4f",
               i, step_rate[i], offered[i], accepted[i], refused[i], frames_in_step[i],
               real'(offered[i]) / step_seconds, real'(accepted[i]) / step_seconds,
               fraction(busy_high[i], busy_samples[i]), fraction(cause_high[i][0], cause_samples[i]),
               fraction(cause_high[i][1], cause_samples[i]), fraction(cause_high[i][2], cause_samples[i]),
               fraction(cause_high[i][3], cause_samples[i]), fraction(cause_high[i][4], cause_samples[i]),
               occupancy_max[i],
               real'(frames_in_step[i]) * real'(WIRE_BYTES) * 8.0 / step_seconds * 1.0e-6,
               real'(sending_in_step[i]) * 1.0e-12 / step_seconds);
      frames_total += frames_in_step[i];
      busy_total += busy_high[i];
      samples_total += busy_samples[i];
      cause_samples_total += cause_samples[i];
      sending_total += sending_in_step[i];
      for (int b = 0; b < 5; b++) causes_total[b] += cause_high[i][b];
      if (occupancy_max[i] > occupancy_peak) occupancy_peak = occupancy_max[i];
    end

    seconds = real'(window_end - window_start) * 1.0e-7;
    $display("rates run %s variant K=%0d S=%0d TWO_ELECTRON=%0d seed %0d PPS period %0d", run_name, K, S,
             TWO_ELECTRON, seed, pps_period);
    $display("rates window_crossings %0d", window_end - window_start);
    $display("rates window_us %.1f", seconds * 1.0e6);
    $display("rates offered %0d", offered_total);
    $display("rates accepted %0d", accepts_total);
    $display("rates refused %0d", refused_total);
    $display("rates datagrams %0d", rgmii.frames);
    $display("rates missing %0d", accepts_total - longint'(frames_checked - frames_dropped));
    check(C_SEQUENCE, accepts_total == longint'(frames_checked - frames_dropped),
          $sformatf("%0d accepts, %0d datagrams", accepts_total, frames_checked - frames_dropped));
    $display("rates offered_hz %.1f", real'(offered_total) / seconds);
    $display("rates accepted_hz %.1f", real'(accepts_total) / seconds);
    $display("rates busy_pin %.5f", fraction(busy_total, samples_total));
    $display("rates busy_crossings %.5f", fraction(causes_total[0], cause_samples_total));
    $display("rates busy_dead %.5f", fraction(causes_total[1], cause_samples_total));
    $display("rates busy_cap %.5f", fraction(causes_total[2], cause_samples_total));
    $display("rates busy_derand %.5f", fraction(causes_total[3], cause_samples_total));
    $display("rates busy_builder %.5f", fraction(causes_total[4], cause_samples_total));
    $display("rates occupancy_max %0d", occupancy_peak);
    $display("rates mbps %.1f", real'(frames_total) * real'(WIRE_BYTES) * 8.0 / seconds * 1.0e-6);
    $display("rates tx_duty %.4f", real'(sending_total) * 1.0e-12 / seconds);
    if (derand_first_time >= 0)
      $display("rates derand_busy_first_us %.1f step %0d occupancy %0d",
               real'(derand_first_time - (EPOCH_PS + window_start * CROSSING_PS)) * 1.0e-6, derand_first_step,
               derand_first_occupancy);
    else $display("rates derand_busy_first_us none");
    $display("rates words_checked %0d", words_checked);

    check(C_TARGET, accepts_outside == 0, $sformatf("%0d accepts outside the run window", accepts_outside));
    check(C_TARGET, accepts_total >= longint'(min_events),
          $sformatf("%0d accepted events, at least %0d needed", accepts_total, min_events));
    if (budget_mbps > 0)
      check(C_TARGET, real'(frames_total) * real'(WIRE_BYTES) * 8.0 / seconds * 1.0e-6 <= real'(budget_mbps),
            $sformatf("%.1f Mb/s on the RGMII pins, budget %0d Mb/s",
                      real'(frames_total) * real'(WIRE_BYTES) * 8.0 / seconds * 1.0e-6, budget_mbps));

    total_passed = rgmii.passed + spi.passed;
    total_failed = rgmii.failed + spi.failed;
    $display("check %-34s passed %0d, failed %0d", "SPI frame", spi.passed, spi.failed);
    $display("check %-34s passed %0d, failed %0d", "datagram framing and FCS", rgmii.passed, rgmii.failed);
    for (int k = 0; k < KINDS; k++) begin
      $display("check %-34s passed %0d, failed %0d", kind_name(k), passed[k], failed[k]);
      total_passed += passed[k];
      total_failed += failed[k];
    end
    if (plant != "" && !planted) begin
      $display("FAIL planted error %s was never reached", plant);
      total_failed++;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    longint total;
    longint deadline;
    longint progress;

    if ($value$plusargs("run=%s", run_name)) ;
    if ($value$plusargs("steps=%s", steps_text)) ;
    if ($value$plusargs("plant=%s", plant)) ;
    if ($value$plusargs("pps_period=%d", pps_period)) ;
    if ($value$plusargs("gap_min=%d", gap_min)) ;
    if ($value$plusargs("min_events=%d", min_events)) ;
    if ($value$plusargs("budget_mbps=%d", budget_mbps)) ;
    if ($value$plusargs("rate_cap_w=%d", rate_cap_w)) ;
    if ($value$plusargs("timeout_us=%d", timeout_us)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    random_state = mix(64'(seed));
    parse_steps();
    if (step_count == 0) begin
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("rates plan %s: %0d steps, gap at least %0d crossings, seed %0d", run_name, step_count, gap_min, seed);

    bring_up();
    start_run();

    // The window opens past the crossings already handed to the senders
    judging = 1'b1;
    window_start = written + 16;
    total = 0;
    for (int i = 0; i < step_count; i++) begin
      step_first[i] = window_start + total;
      total += step_length[i];
    end
    step_first[step_count] = window_start + total;
    window_end = window_start + total;
    check(C_SETUP, window_end < longint'(MAX_CROSSINGS) - AHEAD,
          $sformatf("run window ends at crossing %0d, beyond the schedule store", window_end));
    next_trigger = window_start;
    window_open = 1'b1;
    $display("rates window from crossing %0d to %0d, %0d us to %0d us", window_start, window_end,
             (EPOCH_PS + window_start * CROSSING_PS) / US, (EPOCH_PS + window_end * CROSSING_PS) / US);

    progress = 0;
    while ($time < EPOCH_PS + window_end * CROSSING_PS) begin
      #(1000 * US);
      progress++;
      $display("at %0d us: %0d accepts, %0d datagrams", $time / US, accepts_total, rgmii.frames);
      $fflush();
    end

    // Drain the derandomizer, then stop judging before the counters are read
    #(20 * US);
    deadline = $time + 2000 * US;
    while ($time < deadline && longint'(frames_checked - frames_dropped) < accepts_total) #(10 * US);
    #(50 * US);
    window_open = 1'b0;
    report();
    $finish;
  end

  initial begin
    if ($value$plusargs("timeout_us=%d", timeout_us)) ;
    #(longint'(timeout_us) * US);
    $display("FAIL time-out after %0d us", timeout_us);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
