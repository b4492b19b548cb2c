// Decision word format and timing, dead time, FORCE and the event header
`timescale 1ns / 1ps

module tb_decision;

  localparam int READ_OFFSET_D = 5;
  localparam int PERIOD        = 1000;
  localparam int LATENCY       = 96;

  logic proc_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_proc = 1'b1;
  logic rst_ctrl = 1'b1;
  logic pps_in = 1'b0;
  logic decision_out;

  logic               crossing_start;
  logic [23:0]        board_crossing;
  logic [47:0]        crossing_seq;
  logic [2:0]         slot_read_offset;
  logic [23:0]        slot_pps_period;
  logic               xing_valid = 1'b0;
  logic [23:0]        xing_m = '0;
  logic [47:0]        xing_seq = '0;
  logic [34*48-1:0]   xing_payload = '0;
  logic [33:0]        xing_bad = '0;
  logic               xing_sync = 1'b0;
  logic [8:0]         xing_veto = '0;
  logic [33:0]        bad_next;

  logic               core_in_start;
  logic [1151:0]      core_in_towers;
  logic [479:0]       core_in_tiles;
  logic [12:0]        core_cluster_threshold;
  logic [12:0]        core_electron_threshold;
  logic [9:0]         core_hit_threshold;
  logic [5:0]         core_ring_count_threshold;
  logic [5:0]         core_ring_block_threshold;
  logic               core_out_start;
  logic [15:0]        core_out_valid = '0;
  logic [15:0]        core_out_electron = '0;
  logic [111:0]       core_out_window = '0;
  logic [207:0]       core_out_energy = '0;
  logic [1:0]         core_out_electron_count = '0;

  logic               accept;
  logic [47:0]        accept_seq;
  logic [42*32-1:0]   accept_header;
  logic               spy_valid;
  logic [23:0]        spy_m;
  logic [11:0]        spy_decision;
  logic [1:0]         spy_electron_count;
  logic [16*64-1:0]   spy_candidates;

  logic [3:0]  trigger_enable = 4'b0001;
  logic [15:0] dead_time = 16'd5;
  logic        run_running = 1'b0;
  logic        run_counting = 1'b0;
  logic        load_toggle = 1'b0;
  logic [1:0]  load_kind = 2'd0;
  logic [15:0] load_pps = 16'd0;
  logic [31:0] load_events = 32'd0;
  logic [15:0] random_divider = 16'd1;
  logic [15:0] cluster_prescale = 16'd1;
  // Each seed makes the first step match RANDOM_MATCH (0x064), so the first
  // random fire marks where the sequence starts.
  logic [31:0] random_seed = 32'h8000_0032;
  logic        force_trigger = 1'b0;
  logic        reset_run = 1'b0;
  logic        scaler_request_toggle = 1'b0;
  logic [5:0]  scaler_index = '0;
  logic        proc_in_reset = 1'b0;
  logic        scaler_response_toggle;
  logic [31:0] scaler_response_data;
  logic        proc_reset_seen;
  logic        accept_seen;
  logic        reset_run_seen;
  logic        scaler_response_refused;
  logic [4:0]  processing_busy_status;
  logic [34*7-1:0] link_phase_seen;
  logic [33:0] link_phase_flag_seen;
  logic [31:0] core_config_seen;

  int passed = 0;
  int failed = 0;

  l1t_processing dut (
    .proc_clk, .rst_proc, .ctrl_clk, .rst_ctrl, .pps_in, .decision_out,
    .crossing_start, .board_crossing, .crossing_seq, .slot_read_offset, .slot_pps_period,
    .xing_valid, .xing_load ({34{xing_valid}}), .xing_m, .xing_seq, .xing_payload, .xing_bad, .xing_zero (xing_sync), .xing_veto,
    .xing_link_up ('1), .link_phase ('0), .link_phase_flag ('0),
    .core_in_start, .core_in_towers, .core_in_tiles, .core_cluster_threshold,
    .core_electron_threshold, .core_hit_threshold, .core_ring_count_threshold,
    .core_ring_block_threshold, .core_out_start, .core_out_valid, .core_out_electron,
    .core_out_window, .core_out_energy, .core_out_hit ('0), .core_out_ring ('0),
    .core_out_electron_count, .core_config (32'h4C01_2008),
    .accept, .accept_seq, .accept_header, .spy_valid, .spy_m, .spy_decision,
    .spy_electron_count, .spy_candidates,
    .derand_busy (1'b0), .builder_busy (1'b0), .event_written (1'b0), .datagram_count ('0),
    .trigger_enable, .cluster_prescale, .random_divider, .random_seed,
    .random_match (9'h064), .dead_time, .rate_cap_n (6'd30), .rate_cap_w (24'd10),
    .pps_period (24'(PERIOD)), .read_offset (3'(READ_OFFSET_D)), .link_enable ('1),
    .cluster_threshold (13'd64), .electron_threshold (13'd128), .hit_threshold (10'd8),
    .ring_count_threshold (6'd2), .ring_block_threshold (6'd6),
    .run_running, .run_counting, .load_toggle, .load_kind, .load_pps,
    .load_events, .pps_uncertain (1'b0), .force_trigger, .rate_cap_clear (1'b0),
    .reset_run, .proc_in_reset, .scaler_request_toggle, .scaler_index,
    .scaler_response_toggle, .scaler_response_data, .scaler_response_refused, .proc_reset_seen,
    .accept_seen, .reset_run_seen,
    .processing_busy_status, .link_phase_seen, .link_phase_flag_seen,
    .core_config_seen
  );

  always #4.1667 proc_clk = ~proc_clk;
  always #10 ctrl_clk = ~ctrl_clk;

  // slot reader stand-in: crossing m = n - D, read at cycle 0, captured at cycle 1
  // Every crossing carries one electron except m mod 50 = 7, which has a bad
  // read, of left link 2 or, when m mod 100 = 57, of right link 30.
  always @(posedge proc_clk) begin
    xing_valid <= 1'b0;
    if (!rst_proc && crossing_start) begin
      xing_valid   <= 1'b1;
      xing_m       <= 24'((int'(board_crossing) - READ_OFFSET_D + PERIOD) % PERIOD);
      xing_seq     <= crossing_seq;
      xing_sync    <= (int'(board_crossing) - READ_OFFSET_D + PERIOD) % PERIOD == 0;
      bad_next      = (int'(board_crossing) - READ_OFFSET_D + PERIOD) % 100 == 7  ? 34'h4 :
                      (int'(board_crossing) - READ_OFFSET_D + PERIOD) % 100 == 57 ? 34'h1 << 30 : 34'h0;
      xing_bad     <= bad_next;
      // group flags of four links, every link enabled
      for (int g = 0; g < 9; g++) xing_veto[g] <= |((bad_next >> (4*g)) & 34'hF);
      xing_payload <= '0;
      xing_payload[7:0] <= 8'h05;
    end
  end

  // core stand-in, 76 cycles from in_start to out_start
  logic [75:0] start_delay = '0;
  logic [7:0]  stored [8];
  int          store_index = 0;
  int          load_index = 0;

  always @(posedge proc_clk) begin
    start_delay <= {start_delay[74:0], core_in_start};
    if (core_in_start) begin
      stored[store_index % 8] <= core_in_towers[7:0];
      store_index <= store_index + 1;
    end
    if (start_delay[74]) begin
      core_out_electron_count <= stored[load_index % 8][1:0];
      core_out_valid          <= {15'd0, stored[load_index % 8][2]};
      core_out_electron       <= {15'd0, stored[load_index % 8][0]};
      core_out_window         <= {105'd0, 7'd40};
      core_out_energy         <= {195'd0, 13'd300};
      load_index <= load_index + 1;
    end
  end

  assign core_out_start = start_delay[75];

  // reference model of the output: a word starts LATENCY cycles after each read
  int   cycle = 0;
  int   read_cycle [$];
  int   read_m [$];
  int   words = 0;
  int   word_errors = 0;
  int   timing_errors = 0;
  int   accepted_m [$];
  int   early_high = 0;
  int   first_word_cycle = -1;
  int   first_read_cycle = -1;
  int   veto_errors = 0;
  int   vetoed_words = 0;
  int   vetoed_right_words = 0;
  int   cut_words = 0;
  int   cut_read_cycle = -1;
  int   previous_read_cycle = -1;
  int   short_read_cycle = -2;
  int   bit_index;
  logic [11:0] word;

  always @(negedge proc_clk) begin
    if (rst_proc) begin
      cycle <= 0;
      if (decision_out !== 1'b0) early_high++;
    end else begin
      cycle <= cycle + 1;
      if (crossing_start) begin
        if (first_read_cycle < 0) first_read_cycle = cycle;
        if (board_crossing == 0 && previous_read_cycle >= 0 && cycle - previous_read_cycle < 12)
          short_read_cycle = previous_read_cycle;
        previous_read_cycle = cycle;
        read_cycle.push_back(cycle);
        read_m.push_back((int'(board_crossing) - READ_OFFSET_D + PERIOD) % PERIOD);
      end
      if (first_word_cycle < 0 && decision_out !== 1'b0) first_word_cycle = cycle;
      if (first_word_cycle < 0 && read_cycle.size() > 0 && cycle > read_cycle[0] + LATENCY) begin
        timing_errors++;
        first_word_cycle = cycle;
      end
    end
  end

  // collect the 12 bits starting at read cycle + LATENCY and check them
  // A word whose successor is read less than 12 cycles later is cut short when
  // the next word starts, and only its start bit is checked.
  always @(negedge proc_clk) begin
    if (!rst_proc && read_cycle.size() > 0 && cycle >= read_cycle[0] + LATENCY) begin
      bit_index       = cycle - read_cycle[0] - LATENCY;
      word[bit_index] = decision_out;
      if (bit_index == 11) begin
        words++;
        if (word[0] !== 1'b1) timing_errors++;
        if (word[10:8] !== 3'(read_m[0] % 8) || word[11] !== ^word[10:1]) word_errors++;
        if (word[5]) accepted_m.push_back(read_m[0]);
        if (read_m[0] % 50 == 7) begin
          vetoed_words++;
          if (read_m[0] % 100 == 57) vetoed_right_words++;
          if (word[5] !== 1'b0 || word[7:6] !== 2'd0) veto_errors++;
        end
        void'(read_cycle.pop_front());
        void'(read_m.pop_front());
      end else if (read_cycle.size() > 1 && cycle == read_cycle[1] + LATENCY - 1) begin
        cut_words++;
        cut_read_cycle = read_cycle[0];
        if (word[0] !== 1'b1) timing_errors++;
        void'(read_cycle.pop_front());
        void'(read_m.pop_front());
      end
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // accepts and header words
  int pps_seq_offset = 0;
  int accepts_seen = 0;

  always @(posedge ctrl_clk) if (accept_seen) accepts_seen++;

  int          accepts = 0;
  int          header_errors = 0;
  logic [31:0] last_event = 0;
  int          busy_flags = 0;
  int          rejoin_flags = 0;
  int          electron_accepts = 0;
  int          cluster_accepts = 0;
  int          pps_field_errors = 0;
  int          pps_boundary = 0;
  logic [15:0] pps_old = 16'd0;
  logic [15:0] pps_new = 16'd0;
  int          old_second_accepts = 0;
  int          last_m = 0;

  always @(posedge proc_clk) begin
    if (accept) begin
      accepts++;
      if (accept_header[31:0] !== last_event + 1) header_errors++;
      last_event = accept_header[31:0];
      if (accept_header[32*2 + 8 +: 24] !== spy_m || accept_header[32*3 +: 12] !== spy_decision ||
          accept_header[32*3 + 12 +: 4] !== 4'(READ_OFFSET_D) ||
          accept_header[32*3 + 16 +: 5] !== 5'd8 || accept_header[32*3 + 24 +: 6] !== 6'd32 ||
          accept_header[32*9 +: 32] !== {1'b1, 1'b1, 7'd0, 7'd40, 3'd0, 13'd300} ||
          accept_seq !== 48'(int'(spy_m)) + 48'(READ_OFFSET_D) + 48'(pps_seq_offset))
        header_errors++;
      if (accept_header[32 +: 1]) busy_flags++;
      if (accept_header[33]) rejoin_flags++;
      if (accept_header[64]) electron_accepts++;
      if (accept_header[65]) cluster_accepts++;
      if (accept_header[32 + 16 +: 16] !==
          (accept_seq >= 48'(pps_boundary) ? pps_new : pps_old))
        pps_field_errors++;
      if (accept_seq < 48'(pps_boundary)) old_second_accepts++;
      last_m = int'(spy_m);
    end
  end


  function automatic int spacing_errors(input int step, input int from_m, input int to_m);
    int previous;
    int errors;
    previous = -1;
    errors   = 0;
    foreach (accepted_m[i]) begin
      if (accepted_m[i] >= from_m && accepted_m[i] <= to_m) begin
        if (previous >= 0 && accepted_m[i] - previous != step) errors++;
        previous = accepted_m[i];
      end
    end
    return errors;
  endfunction

  int force_before;

  // cluster prescale: a firing every CLUSTER_PRESCALE countable crossings
  logic watch_prescale = 1'b0;
  int   countable_since = -1;
  int   prescale_fires = 0;
  int   prescale_errors = 0;

  always @(posedge proc_clk) begin
    if (spy_valid && watch_prescale && spy_m % 50 != 7 && spy_m != 0) begin
      if (spy_decision[2]) begin
        if (countable_since >= 0 && countable_since + 1 != int'(cluster_prescale))
          prescale_errors++;
        countable_since = 0;
        prescale_fires++;
      end else if (countable_since >= 0) begin
        countable_since++;
      end
    end
  end

  // random generator reference, per decided crossing: seeded at crossing 0 of
  // the second that starts or rejoins the run (read sequence random_zero_seq),
  // x becomes (x << 1) | (x[31] ^ x[21] ^ x[1] ^ x[0]) on crossings
  // RANDOM_DIVIDER - 1, 2 RANDOM_DIVIDER - 1 and so on from there
  logic [31:0] lfsr_model = 32'd1;
  longint      random_zero_seq = -1;
  longint      random_count;
  logic        random_expected;
  int          random_fires = 0;
  int          random_errors = 0;
  int          random_compared = 0;
  int          random_fired_m [$];

  always @(posedge proc_clk) begin
    if (spy_valid && random_zero_seq >= 0 && longint'(accept_seq) >= random_zero_seq) begin
      random_count = longint'(accept_seq) - random_zero_seq;
      if (random_count == 0) lfsr_model = random_seed == 0 ? 32'd1 : random_seed;
      random_expected = 1'b0;
      if ((random_count + 1) % (random_divider == 0 ? 1 : longint'(random_divider)) == 0) begin
        lfsr_model      = {lfsr_model[30:0],
                           lfsr_model[31] ^ lfsr_model[21] ^ lfsr_model[1] ^ lfsr_model[0]};
        random_expected = lfsr_model[8:0] == 9'h064;
      end
      if (random_expected) random_fires++;
      if (dut.trigger.fired[2] !== random_expected) random_errors++;
      if (dut.trigger.fired[2] === 1'b1) random_fired_m.push_back(int'(spy_m));
      random_compared++;
    end
  end

  // reference PPS
  // The reference launches every PPS on a rising proc_clk edge, a whole number
  // of PPS periods after the first one.
  int   tick = 0;
  int   pps_grid_tick = -1;
  int   pps_rise_tick = -1;
  logic pps_last = 1'b0;

  always @(posedge proc_clk) begin
    tick     <= tick + 1;
    pps_last <= pps_in;
    if (pps_in && !pps_last) begin
      pps_rise_tick <= tick;
      if (pps_grid_tick < 0) pps_grid_tick <= tick;
    end
    if (pps_in && pps_last && tick >= pps_rise_tick + 100) pps_in <= 1'b0;
  end

  task automatic pps_next;
    int target;
    target = pps_grid_tick;
    while (target < tick + 2) target += 12 * PERIOD;
    do @(posedge proc_clk); while (tick != target - 1);
    pps_in <= 1'b1;
  endtask

  // crossing spacing after the first PPS
  int last_start_tick = -1;
  int short_crossings = 0;
  int short_after_pps = 0;

  always @(posedge proc_clk) begin
    if (!rst_proc && crossing_start) begin
      if (last_start_tick >= 0 && tick - last_start_tick != 12) begin
        short_crossings++;
        if (pps_grid_tick >= 0 && tick > pps_grid_tick + 3) short_after_pps++;
      end
      last_start_tick = tick;
    end
  end

  // scaler reads through the control-domain handshake
  int crossings_seen = 0;
  int vetoes_seen = 0;
  int bad_link2_seen = 0;
  int read_latency = 0;

  always @(posedge proc_clk) begin
    if (!rst_proc && crossing_start) crossings_seen++;
    if (xing_valid && (xing_sync || xing_bad != 0)) vetoes_seen++;
    if (xing_valid && xing_bad[2]) bad_link2_seen++;
  end

  task automatic scaler_read(input logic [5:0] number, output logic [31:0] value);
    int cycles;
    @(posedge ctrl_clk);
    scaler_index          <= number;
    scaler_request_toggle <= ~scaler_request_toggle;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (scaler_response_toggle != scaler_request_toggle && cycles < 200);
    value = scaler_response_data;
    if (cycles > read_latency) read_latency = cycles;
  endtask

  logic [31:0] scaler_value;
  int          crossings_at_copy;

  // The script is an always process that ends in $finish. Verilator makes a
  // non-blocking assignment in an initial process blocking, and the DUT would
  // then take the stimulus at the clock edge it follows.
  always begin
    repeat (5) @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    repeat (5) @(posedge proc_clk);
    rst_proc <= 1'b0;

    repeat (3) @(posedge proc_clk);
    check("no unknown control output after reset",
          !$isunknown({decision_out, accept, spy_valid, core_in_start, crossing_start,
                       board_crossing, crossing_seq, slot_read_offset, slot_pps_period,
                       processing_busy_status, proc_reset_seen, accept_seen,
                       scaler_response_toggle}));

    // first second: not yet Running
    repeat (60 * 12) @(posedge proc_clk);
    check("decision pin low during reset", early_high == 0);

    // first PPS after reset, in the middle of a crossing, with the start load
    // close behind
    wait (dut.timing.cycle == 4'd2);
    pps_in <= 1'b1;
    wait (board_crossing == 0 && crossing_start);
    pps_seq_offset  = int'(crossing_seq);
    random_zero_seq = longint'(pps_seq_offset + READ_OFFSET_D);
    repeat (2) @(posedge ctrl_clk);
    run_counting <= 1'b1;
    run_running  <= 1'b1;
    load_kind    <= 2'd1;
    load_toggle  <= ~load_toggle;

    wait (board_crossing == 150);
    check("first start bit at R + 96 of the first crossing after reset",
          first_word_cycle == first_read_cycle + LATENCY && timing_errors == 0);
    check("decision words with start, m mod 8 and parity", words > 100 && word_errors == 0);
    check("one word cut short, the crossing before the realigning PPS",
          cut_words == 1 && cut_read_cycle == short_read_cycle && short_crossings == 1 &&
          short_after_pps == 0);
    check("random fires first on crossing 0 of the second that starts Counting (divider 1)",
          random_fired_m.size() > 0 && random_fired_m[0] == 0 && random_errors == 0 &&
          random_compared > 100);
    check("first accepted crossing is m = 1", accepted_m.size() > 0 && accepted_m[0] == 1);
    check("dead time 5: one accept every 6 crossings", spacing_errors(6, 8, 48) == 0 &&
          accepted_m.size() > 5);
    check("crossings with a bad read of either side are vetoed and zeroed", vetoed_words >= 2 &&
          vetoed_right_words >= 1 && veto_errors == 0);
    check("event header counts from 1 and carries the crossing", header_errors == 0 &&
          accepts > 5 && last_event == 32'(accepts));
    check("busy flag set after crossings lost to dead time", busy_flags > 0);

    // dead time below 5 acts as 5, above 5 as given
    dead_time <= 16'd2;
    wait (board_crossing == 250);
    check("dead time 2 acts as 5", spacing_errors(6, 170, 240) == 0);
    dead_time <= 16'd9;
    wait (board_crossing == 350);
    check("dead time 9: one accept every 10 crossings", spacing_errors(10, 270, 340) == 0);

    // host-forced request waits for an accept
    trigger_enable <= 4'b1000;
    dead_time      <= 16'd5;
    wait (board_crossing == 380);
    force_before = accepts;
    @(posedge ctrl_clk) force_trigger <= 1'b1;
    @(posedge ctrl_clk) force_trigger <= 1'b0;
    repeat (40 * 12) @(posedge proc_clk);
    check("FORCE gives exactly one accept", accepts - force_before == 1);
    check("all words on time after 400 crossings", timing_errors == 0 && word_errors == 0);
    check("PPS count 0 in the first second", pps_field_errors == 0);

    // cluster prescaled type alone, prescale 3
    trigger_enable   <= 4'b0010;
    cluster_prescale <= 16'd3;
    wait (board_crossing == 450);
    watch_prescale = 1'b1;
    wait (board_crossing == 520);
    watch_prescale = 1'b0;
    check("cluster prescale 3 fires on every third countable crossing",
          prescale_errors == 0 && prescale_fires >= 20);

    // next PPS, PPS_PERIOD crossings after the first, with a plain load
    trigger_enable <= 4'b0001;
    pps_next();
    load_pps    <= 16'd1;
    load_kind   <= 2'd0;
    load_toggle <= ~load_toggle;
    wait (board_crossing == 0 && crossing_start);
    pps_seq_offset = int'(crossing_seq);
    old_second_accepts = 0;
    pps_old      = 16'd0;
    pps_new      = 16'd1;
    pps_boundary = pps_seq_offset + READ_OFFSET_D;
    wait (board_crossing == 40);
    check("PPS count 1 in the second second", pps_field_errors == 0 && last_m < 40 &&
          last_m > 10);
    check("crossing sent before a plain PPS is accepted with the old count",
          old_second_accepts > 0);

    // rejoin at the next PPS, with a new seed and divider
    // The divider changes in mid-sequence here, so the LFSR model is off until
    // the rejoin seeds it again.
    random_zero_seq = -1;
    random_fired_m.delete();
    random_seed    <= 32'h0BA0_0032;
    random_divider <= 16'd3;
    wait (board_crossing == 90);
    run_running <= 1'b0;
    pps_next();
    run_running <= 1'b1;
    load_pps    <= 16'd2;
    load_events <= 32'(accepts);
    load_kind   <= 2'd2;
    load_toggle <= ~load_toggle;
    wait (board_crossing == 0 && crossing_start);
    pps_seq_offset = int'(crossing_seq);
    random_zero_seq = longint'(pps_seq_offset + READ_OFFSET_D);
    old_second_accepts = 0;
    pps_old      = 16'd1;
    pps_new      = 16'd2;
    pps_boundary = pps_seq_offset + READ_OFFSET_D;
    wait (board_crossing == 150);
    check("random fires first on crossing RANDOM_DIVIDER - 1 after the rejoin (divider 3)",
          random_fired_m.size() > 0 && random_fired_m[0] == 2);
    check("PPS count 2 after the rejoin", pps_field_errors == 0 && last_m > 100);
    check("crossings sent before the rejoin PPS stay outside the run", old_second_accepts == 0);
    check("first event after the rejoin carries the rejoin flag", rejoin_flags == 1);
    check("every accept reaches the control domain", accepts_seen == accepts);

    $display("  random type fired %0d times", random_fires);
    check("random generator matches the LFSR reference, divider 1 and 3",
          random_errors == 0 && random_fires >= 2 && random_compared > 1000);
    check("crossings stay 12 cycles apart after the first PPS", short_after_pps == 0 &&
          short_crossings == 1 && cut_words == 1);

    // scalers, with the triggers off so the counts stand still
    trigger_enable <= 4'b0000;
    repeat (20 * 12) @(posedge proc_clk);
    crossings_at_copy = crossings_seen;
    scaler_read(6'd0, scaler_value);
    check("scaler 0 counts board crossings", int'(scaler_value) >= crossings_at_copy &&
          int'(scaler_value) <= crossings_at_copy + 3);
    scaler_read(6'd10, scaler_value);
    check("scaler 10 counts accepts", int'(scaler_value) == accepts);
    scaler_read(6'd6, scaler_value);
    check("scaler 6 counts electron accepts", int'(scaler_value) == electron_accepts &&
          electron_accepts > 10);
    scaler_read(6'd7, scaler_value);
    check("scaler 7 counts cluster accepts", int'(scaler_value) == cluster_accepts &&
          cluster_accepts > 3);
    scaler_read(6'd9, scaler_value);
    check("scaler 9 counts the forced accept", scaler_value == 32'd1);
    scaler_read(6'd1, scaler_value);
    check("scaler 1 counts vetoed crossings", int'(scaler_value) == vetoes_seen);
    scaler_read(6'd16, scaler_value);
    check("scaler 16 counts bad reads of link 2", int'(scaler_value) == bad_link2_seen &&
          bad_link2_seen > 5);
    scaler_read(6'd11, scaler_value);
    check("scaler 11 counts crossings lost to busy", scaler_value > 32'd100);
    scaler_read(6'd50, scaler_value);
    check("scaler 50 reads 0", scaler_value == 32'd0);
    scaler_read(6'd0, scaler_value);
    scaler_read(6'd0, scaler_value);
    check("snapshots follow the crossings", int'(scaler_value) > crossings_at_copy);
    $display("  scaler read answered within %0d ctrl cycles", read_latency);
    check("scaler read answered within 40 ctrl cycles", read_latency <= 40);
    @(posedge ctrl_clk) reset_run <= 1'b1;
    @(posedge ctrl_clk) reset_run <= 1'b0;
    repeat (10) @(posedge ctrl_clk);
    scaler_read(6'd0, scaler_value);
    scaler_read(6'd10, scaler_value);
    check("RESET_RUN clears the scalers", scaler_value == 32'd0);

    $display("  %0d words, %0d accepts, first word at cycle %0d", words, accepts,
             first_word_cycle);
    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
