// l1t_control and l1t_processing joined as in the shell, run from the SPI port
`timescale 1ns / 1ps

module tb_control_processing;

  localparam realtime SCLK_HALF = 62.5;
  localparam int      PERIOD    = 2000;
  localparam int      D         = 7;

  logic ctrl_clk = 1'b0;
  logic proc_clk = 1'b0;
  logic rst_ctrl = 1'b1;
  logic rst_proc;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_enable;
  logic pps_in = 1'b0;
  logic pps_sampled;
  logic ref_10mhz = 1'b0;
  logic clock_alive = 1'b0;
  logic [33:0] receivers_up = '0;
  logic decision_out;
  logic busy_out;
  logic host_irq;

  // control-domain wires between the two blocks, named as the ports
  logic [15:0] scan_dwell;
  logic [6:0]  scan_step;
  logic [4:0]  error_limit;
  logic [23:0] pps_period;
  logic        left_reset_request, right_reset_request, proc_reset_request, eth_reset_request;
  logic        left_clock_stopped, right_clock_stopped;
  logic [3:0]  trigger_enable;
  logic [15:0] cluster_prescale, random_divider, dead_time;
  logic [31:0] random_seed;
  logic [8:0]  random_match;
  logic [5:0]  rate_cap_n;
  logic [23:0] rate_cap_w;
  logic [2:0]  read_offset;
  logic [33:0] link_enable;
  logic [12:0] cluster_threshold, electron_threshold;
  logic [9:0]  hit_threshold;
  logic [5:0]  ring_count_threshold, ring_block_threshold;
  logic        run_running, run_counting, load_toggle, pps_uncertain;
  logic [1:0]  load_kind;
  logic [15:0] load_pps;
  logic [31:0] load_events;
  logic        force_trigger, rate_cap_clear, reset_run, proc_in_reset;
  logic        scaler_request_toggle, scaler_response_toggle;
  logic [5:0]  scaler_index;
  logic [31:0] scaler_response_data;
  logic        proc_reset_seen, accept_seen, reset_run_seen, scaler_response_refused;
  logic [4:0]  processing_busy_status;
  logic [34*7-1:0] link_phase_seen;
  logic [33:0] link_phase_flag_seen;
  logic [31:0] core_config_seen;

  // processing-domain wires
  logic               crossing_start;
  logic [23:0]        board_crossing;
  logic [47:0]        crossing_seq;
  logic [2:0]         slot_read_offset;
  logic [23:0]        slot_pps_period;
  logic               xing_valid = 1'b0;
  logic [23:0]        xing_m = '0;
  logic [47:0]        xing_seq = '0;
  logic [34*48-1:0]   xing_payload = '0;
  logic               xing_sync = 1'b0;
  logic               core_in_start;
  logic [1151:0]      core_in_towers;
  logic [479:0]       core_in_tiles;
  logic               core_out_start;
  logic [1:0]         core_out_electron_count = '0;
  logic [15:0]        core_out_valid = '0;
  logic               accept;
  logic [47:0]        accept_seq;
  logic [42*32-1:0]   accept_header;

  int passed = 0;
  int failed = 0;

  // proc_hold keeps the processing domain in reset after DOMAIN_RESET is
  // cleared, so that its release can be timed against an access
  logic proc_hold = 1'b0;

  l1t_reset_sync proc_reset (
    .clk           (proc_clk),
    .reset_request (proc_reset_request | proc_hold),
    .rst           (rst_proc)
  );

  l1t_control #(.REFERENCE_HOLD_CYCLES(256)) control (
    .ctrl_clk, .rst_ctrl, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable,
    .host_irq, .phy_mdc (), .phy_mdio_out (), .phy_mdio_enable (), .phy_mdio_in (1'b1),
    .phy_reset_n (), .busy_out, .pps_in (pps_sampled), .ref_10mhz, .proc_pll_locked (1'b1),
    .left_reset_request, .right_reset_request, .proc_reset_request, .eth_reset_request,
    .scan_dwell, .scan_step, .error_limit, .pps_period, .left_clock_stopped,
    .right_clock_stopped, .left_clock_alive (clock_alive), .right_clock_alive (clock_alive),
    .left_link_state ('0), .left_link_tap ('0), .left_link_offset ('0), .right_link_state ('0),
    .right_link_tap ('0), .right_link_offset ('0), .link_up (receivers_up),
    .trigger_enable, .cluster_prescale, .random_divider, .random_seed, .random_match,
    .dead_time, .rate_cap_n, .rate_cap_w, .read_offset, .link_enable, .cluster_threshold,
    .electron_threshold, .hit_threshold, .ring_count_threshold, .ring_block_threshold,
    .run_running, .run_counting, .load_toggle, .load_kind, .load_pps, .load_events,
    .pps_uncertain, .force_trigger, .rate_cap_clear, .scaler_request_toggle, .scaler_index,
    .scaler_response_toggle, .scaler_response_data, .scaler_response_refused, .proc_in_reset,
    .proc_reset_seen, .accept_seen, .reset_run_seen, .processing_busy_status, .link_phase_seen, .link_phase_flag_seen, .core_config_seen,
    .host_lin_write (), .host_map_write (), .host_read (), .host_read_map (), .host_address (),
    .host_write_data (), .host_read_data ('0), .src_mac (), .dst_mac (), .src_ip (), .dst_ip (),
    .udp_ports (), .eth_enable (), .derand_busy_events (), .reset_run, .spy_control (),
    .spy_start (), .spy_read (), .spy_address (), .spy_read_data ('0), .spy_status ('0), .spy_finished (1'b0),
    .lost_events ('0)
  );

  l1t_processing processing (
    .proc_clk, .rst_proc, .ctrl_clk, .rst_ctrl, .pps_in, .decision_out, .pps_sampled,
    .crossing_start, .crossing_next (), .second_next (), .board_crossing, .crossing_seq, .slot_read_offset, .slot_pps_period,
    .xing_valid, .xing_load ({34{xing_valid}}), .xing_m, .xing_seq, .xing_payload, .xing_bad ('0), .xing_zero (xing_sync), .xing_veto ('0),
    .xing_link_up ('1), .link_phase ({34{7'd65}}),
    .link_phase_flag ('0),
    .core_in_start, .core_in_towers, .core_in_tiles, .core_cluster_threshold (),
    .core_electron_threshold (), .core_hit_threshold (), .core_ring_count_threshold (),
    .core_ring_block_threshold (), .core_out_start, .core_out_valid, .core_out_electron ('0),
    .core_out_window ('0), .core_out_energy ('0), .core_out_hit ('0), .core_out_ring ('0),
    .core_out_electron_count, .core_config (32'h4C01_2008),
    .accept, .accept_seq, .accept_header, .spy_valid (), .spy_m (), .spy_decision (),
    .spy_electron_count (), .spy_candidates (),
    .derand_busy (1'b0), .builder_busy (1'b0), .event_written (1'b0), .datagram_count ('0),
    .trigger_enable, .cluster_prescale, .random_divider, .random_seed, .random_match,
    .dead_time, .rate_cap_n, .rate_cap_w, .pps_period, .read_offset, .link_enable,
    .cluster_threshold, .electron_threshold, .hit_threshold, .ring_count_threshold,
    .ring_block_threshold, .run_running, .run_counting, .load_toggle, .load_kind, .load_pps,
    .load_events, .pps_uncertain, .force_trigger, .rate_cap_clear, .reset_run, .proc_in_reset,
    .scaler_request_toggle, .scaler_index, .scaler_response_toggle, .scaler_response_data,
    .scaler_response_refused, .proc_reset_seen, .accept_seen, .reset_run_seen, .processing_busy_status, .link_phase_seen, .link_phase_flag_seen,
    .core_config_seen
  );

  always #10 ctrl_clk = ~ctrl_clk;
  always #4.1667 proc_clk = ~proc_clk;
  always #53.3 clock_alive = ~clock_alive;

  // receivers come UP once both link clocks have been seen
  always @(posedge ctrl_clk)
    if (!rst_ctrl && !left_clock_stopped && !right_clock_stopped) receivers_up <= '1;

  // reference
  // proc_clk is locked to the reference, so the 10 MHz clock and the PPS are
  // made on its rising edges, every PPS a whole number of PPS periods after
  // the first one.
  int   tick = 0;
  int   pps_grid_tick = -1;
  int   pps_rise_tick = -1;
  logic pps_last = 1'b0;

  always @(posedge proc_clk) begin
    tick     <= tick + 1;
    pps_last <= pps_in;
    if (pps_in && !pps_last) pps_rise_tick <= tick;
    if (tick % 12 == 0) ref_10mhz <= 1'b1;
    if (tick % 12 == 6) ref_10mhz <= 1'b0;
  end

  // crossing 0 after each PPS
  logic zero_pending = 1'b0;
  int   zero_tick = -1;
  int   short_crossings = 0;
  int   last_start_tick = -1;

  always @(posedge proc_clk) begin
    if (pps_in && !pps_last) zero_pending <= 1'b1;
    if (rst_proc) begin
      last_start_tick <= -1;
    end else if (crossing_start) begin
      last_start_tick <= tick;
      if (last_start_tick >= 0 && tick - last_start_tick != 12) short_crossings++;
      if (board_crossing == 0 && zero_pending) begin
        zero_tick    <= tick;
        zero_pending <= 1'b0;
      end
    end
  end

  // Slot reader and core stand-ins, one electron in every crossing. The core has two
  // route stages on each side of its 72-cycle pipeline and takes the reset through one,
  // so an out_start can still leave in the first four cycles of a processing reset.
  logic [75:0] start_delay = '0;
  logic [2:0]  result_delay [76];
  logic        core_reset = 1'b1;

  // Crossing port probes: a read offered while the domain is in reset, and
  // one in the first cycle after it, in place of the stand-in's own first read.
  bit probe_in_reset = 1'b0;
  bit probe_first = 1'b0;
  bit skip_first_read = 1'b0;

  always @(posedge proc_clk) begin
    xing_valid <= 1'b0;
    if (!rst_proc && crossing_start) begin
      if (skip_first_read) begin
        skip_first_read = 1'b0;
      end else begin
        xing_valid <= 1'b1;
        xing_m     <= 24'((int'(board_crossing) - D + PERIOD) % PERIOD);
        xing_seq   <= crossing_seq;
        xing_sync  <= (int'(board_crossing) - D + PERIOD) % PERIOD == 0;
        xing_payload[7:0] <= 8'h05;
      end
    end
    if (probe_in_reset && rst_proc && proc_reset.stages != 2'b10) begin
      xing_valid        <= 1'b1;
      xing_payload[7:0] <= 8'h0A;
    end
    // the synchronizer is at 2'b10 on the edge that releases the reset
    if (probe_first && proc_reset.stages == 2'b10) begin
      probe_first       = 1'b0;
      skip_first_read   = 1'b1;
      xing_valid        <= 1'b1;
      xing_sync         <= 1'b0;
      xing_payload[7:0] <= 8'h06;
    end
    core_reset         <= rst_proc;
    start_delay[1:0]   <= {start_delay[0], core_in_start};
    start_delay[73:2]  <= core_reset ? '0 : start_delay[72:1];
    start_delay[75:74] <= start_delay[74:73];
    result_delay[0]    <= core_in_towers[2:0];
    for (int i = 1; i < 76; i++) result_delay[i] <= result_delay[i-1];
    if (start_delay[74]) begin
      core_out_electron_count <= result_delay[74][1:0];
      core_out_valid          <= {15'd0, result_delay[74][2]};
    end
  end

  assign core_out_start = start_delay[75];

  // accepts and their event numbers
  int          accepts = 0;
  logic [31:0] last_event = '0;
  int          event_gaps = 0;
  int          rejoin_flags = 0;

  // The busy pin must drop for a while before every accept, dead time or not.
  int busy_low_run = 0;
  int longest_low_run = 0;
  int accepts_busy_high = 0;
  int accepts_in_control = 0;

  always @(posedge ctrl_clk) begin
    busy_low_run = busy_out ? 0 : busy_low_run + 1;
    if (busy_low_run > longest_low_run) longest_low_run = busy_low_run;
    if (accept_seen) begin
      accepts_in_control++;
      if (longest_low_run < 3) accepts_busy_high++;
      longest_low_run = 0;
      busy_low_run    = 0;
    end
  end

  int header_offset_errors = 0;

  always @(posedge proc_clk) begin
    if (accept) begin
      accepts++;
      if (accept_header[32*3 + 12 +: 3] != 3'(D) || accept_header[32*3 + 15]) header_offset_errors++;
      if (accept_header[31:0] != last_event + 1) event_gaps++;
      last_event = accept_header[31:0];
      if (accept_header[33]) rejoin_flags++;
    end
  end

  // SPI master
  task automatic spi_bits(input int count, input logic [63:0] data_out,
                          output logic [63:0] data_in);
    data_in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = data_out[i];
      #(SCLK_HALF);
      spi_sclk   = 1'b1;
      data_in[i] = spi_miso_enable === 1'b1 ? spi_miso : 1'bx;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] unused_in;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    spi_bits(56, {8'd0, 8'h01, address, data}, unused_in);
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250.0);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits_in;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    spi_bits(32, {32'd0, 8'h02, address, 8'h00}, bits_in);
    spi_bits(32, 64'd0, bits_in);
    data = bits_in[31:0];
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250.0);
  endtask

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic pps;
    int target;
    if (pps_grid_tick < 0) begin
      target = (tick / 12 + 2) * 12;
    end else begin
      target = pps_grid_tick;
      while (target < tick + 2) target += 12 * PERIOD;
    end
    do @(posedge proc_clk); while (tick != target - 1);
    pps_in <= 1'b1;
    if (pps_grid_tick < 0) pps_grid_tick = target;
    repeat (120) @(posedge proc_clk);
    pps_in <= 1'b0;
  endtask

  // Nothing leaves the processing domain while it is in reset: from the first
  // edge that sees the reset, no accept, no core input, no crossing taken
  // into the decision ring and the decision pin low. The control domain
  // counts no accept while it sees the domain in reset.
  int quiet_violations = 0;
  int accepts_seen_in_reset = 0;

  always @(posedge proc_clk) begin : quiet_watch
    logic rst_before;
    if (rst_before && (accept || core_in_start || core_in_towers != '0 || decision_out ||
                       processing.trigger.write_pointer != '0))
      quiet_violations++;
    rst_before = rst_proc;
  end

  always @(posedge ctrl_clk) if (proc_in_reset && accept_seen) accepts_seen_in_reset++;

  // Control-cycle position of the last host strobe against proc_in_reset:
  // the values sampled with it, one cycle before and one cycle after.
  logic [2:0] strobe_reset = '0;
  logic       strobe_pending = 1'b0;
  logic       reset_before = 1'b0;

  always @(posedge ctrl_clk) begin
    if (strobe_pending) begin
      strobe_reset[0] = proc_in_reset;
      strobe_pending  = 1'b0;
    end
    if (control.write_strobe || control.read_strobe) begin
      strobe_reset[2:1] = {reset_before, proc_in_reset};
      strobe_pending    = 1'b1;
    end
    reset_before = proc_in_reset;
  end

  // SPI frame whose strobe bit is clocked so that the strobe is sampled in the
  // last control cycle of a processing reset (last = 1) or in the first one
  // after it. The processing reset is released by proc_hold so that
  // proc_in_reset, two processing and two control cycles later, falls on the
  // right control edge.
  task automatic spi_bits_timed(input int count, input logic [63:0] data_out, input int strobe_bit,
                                input bit last, output logic [63:0] data_in);
    realtime edge_time;
    data_in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = data_out[i];
      #(SCLK_HALF);
      if (count - 1 - i == strobe_bit) begin
        @(posedge ctrl_clk);
        edge_time = $realtime;
        #(1.0);
        fork
          begin
            do @(posedge proc_clk); while ($realtime + 2 * 8.3334 <= edge_time + (last ? 40.0 : 20.0));
            #(1.0);
            proc_hold = 1'b0;
          end
        join_none
      end
      spi_sclk   = 1'b1;
      data_in[i] = spi_miso_enable === 1'b1 ? spi_miso : 1'bx;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  typedef enum int {
    PROBE_FORCE,
    PROBE_SCALER
  } probe_t;

  // One processing reset alone in mid-run with one timed host access
  task automatic reset_with_access(input probe_t probe, input bit last);
    logic [63:0] bits_in;
    logic [31:0] data;
    logic [31:0] status;
    string       where;
    string       outcome;
    bit          timed;

    if (last) where = "in the last control cycle of a processing reset";
    else      where = "in the first control cycle after a processing reset";
    quiet_violations = 0;
    accepts_seen_in_reset = 0;
    spi_write(16'h0005, 32'h4);
    #(1000.0);
    proc_hold = 1'b1;
    spi_write(16'h0005, 32'h0);
    spi_write(16'h0006, 32'hF);
    #(1000.0);
    check("processing domain held in reset for the probe", rst_proc && proc_in_reset);

    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    if (probe == PROBE_FORCE) begin
      spi_bits_timed(56, {8'd0, 8'h01, 16'h0002, 32'h20}, 55, last, bits_in);
    end else begin
      spi_bits_timed(32, {32'd0, 8'h02, 16'h0100, 8'h00}, 23, last, bits_in);
      spi_bits(32, 64'd0, bits_in);
      data = bits_in[31:0];
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250.0);

    timed = last ? strobe_reset == 3'b110 : strobe_reset == 3'b100;
    check($sformatf("%s strobe sampled %s", probe.name(), where), timed);
    spi_read(16'h0006, status);
    #(2000.0);
    if (probe == PROBE_FORCE) begin
      if (last) outcome = "refused, REFUSED set";
      else      outcome = "taken, REFUSED clear";
      check($sformatf("FORCE %s %s", where, outcome),
            status[0] == last && processing.trigger.force_pending == !last);
    end else begin
      if (last) outcome = "refused with 0, REFUSED set";
      else      outcome = "answered by the processing domain";
      check($sformatf("SCALER[0] read %s %s (0x%08h)", where, outcome, data),
            last ? status[0] && data == 32'd0 : !status[0] && data >= 32'd1 && data <= 32'd4);
    end
    check($sformatf("nothing left the processing domain in the reset of the %s probe", probe.name()),
          quiet_violations == 0 && accepts_seen_in_reset == 0);
  endtask

  // Crossing port of the processing block: reads offered in a reset, up to
  // its last cycle, are dropped, and one offered in the first cycle after a
  // reset goes to the core two cycles later as any other.
  bit probe_payload_seen = 1'b0;

  always @(posedge proc_clk) if (core_in_towers[7:0] == 8'h0A) probe_payload_seen = 1'b1;

  task automatic crossing_port_probe();
    int   ring_before;
    logic taken;
    quiet_violations = 0;
    probe_payload_seen = 1'b0;
    @(posedge proc_clk);
    proc_hold = 1'b1;
    repeat (4) @(posedge proc_clk);
    probe_in_reset = 1'b1;
    repeat (8) @(posedge proc_clk);
    proc_hold = 1'b0;
    @(negedge rst_proc);
    probe_in_reset = 1'b0;
    repeat (20) @(posedge proc_clk);
    check("crossings offered to the processing block in reset are dropped",
          quiet_violations == 0 && !probe_payload_seen);

    @(posedge proc_clk);
    proc_hold = 1'b1;
    repeat (8) @(posedge proc_clk);
    probe_first = 1'b1;
    proc_hold = 1'b0;
    @(negedge rst_proc);
    @(posedge proc_clk);
    @(posedge proc_clk);
    ring_before = int'(processing.trigger.write_pointer);
    @(posedge proc_clk);
    taken = core_in_start && core_in_towers[7:0] == 8'h06 && ring_before == 1;
    check("a crossing offered in the first cycle after a processing reset reaches the core two cycles later",
          taken);
  endtask

  logic [31:0] value;
  logic [31:0] events_before;
  int          accepts_before;
  int          first_zero_tick;

  // The script is an always process that ends in $finish. Verilator makes a
  // non-blocking assignment in an initial process blocking, and the DUT would
  // then take the stimulus at the clock edge it follows.
  always begin
    repeat (10) @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    wait (rst_proc == 1'b0);
    @(negedge proc_clk);
    check("processing-side configuration right after reset equals the register reset values",
          {processing.proc_trigger_enable, processing.proc_cluster_prescale,
           processing.proc_random_divider, processing.proc_random_seed,
           processing.proc_random_match, processing.proc_dead_time, processing.proc_rate_cap_n,
           processing.proc_rate_cap_w, slot_pps_period, slot_read_offset,
           processing.proc_link_enable, processing.proc_cluster_threshold,
           processing.proc_electron_threshold, processing.proc_hit_threshold,
           processing.proc_ring_count_threshold, processing.proc_ring_block_threshold} ===
          {trigger_enable, cluster_prescale, random_divider, random_seed, random_match, dead_time,
           rate_cap_n, rate_cap_w, pps_period, read_offset, link_enable, cluster_threshold,
           electron_threshold, hit_threshold, ring_count_threshold, ring_block_threshold} &&
          cluster_prescale == 16'd1000 && random_match == 9'd1 && rate_cap_n == 6'd32 &&
          rate_cap_w == 24'd4000);
    repeat (20) @(posedge ctrl_clk);

    // configuration over SPI
    spi_write(16'h0019, 32'(PERIOD));
    spi_write(16'h001B, 32'(D));
    spi_write(16'h0015, 32'd9);
    spi_write(16'h0010, 32'h1);
    spi_read(16'h0003, value);
    check("healthy and Idle after reset", value == 32'h0000_0800);
    spi_read(16'h001B, value);
    check("READ_OFFSET reads back D", value == 32'(D));
    check("D reaches the slot reader", slot_read_offset == 3'(D));

    // run start at a PPS, then enable
    spi_write(16'h0002, 32'h3);
    pps();
    first_zero_tick = zero_tick;
    check("first PPS starts crossing 0 three cycles after the PPS edge",
          zero_tick == pps_rise_tick + 3);
    #(5000.0);
    spi_read(16'h0003, value);
    check("Counting after the PPS", value[2:0] == 3'd3);
    check("no accept in Counting", accepts == 0);
    spi_write(16'h0002, 32'h4);
    #(20000.0);
    check("accepts in Running, numbered from 1 without gaps",
          accepts > 10 && event_gaps == 0);
    check("busy pin drops before every accept in Running", accepts_busy_high == 0 &&
          accepts_in_control > 10);
    spi_read(16'h0009, value);
    check("EVENT_COUNTER follows the accepts within one SPI read", int'(value) >= accepts - 8 &&
          int'(value) <= accepts && value > 0);

    // scalers over SPI after the triggers are disabled
    spi_write(16'h0010, 32'h0);
    #(3000.0);
    spi_read(16'h0100, value);
    spi_read(16'h010A, value);
    check("SCALER[10] equals the accepts", int'(value) == accepts);
    spi_read(16'h0009, value);
    check("EVENT_COUNTER equals the accepts", int'(value) == accepts);
    spi_read(16'h0001, value);
    check("CORE_CONFIG from the processing domain", value == 32'h4C01_2008);
    spi_read(16'h0080, value);
    check("arrival phase and margin in LINK_STATUS", value[17:4] == {7'd19, 7'd65} && value[31:18] == '0 &&
          value[3:0] == 4'd0);
    check("accept headers carry D in word 4", header_offset_errors == 0);
    spi_write(16'h0010, 32'h1);

    // processing reset in mid-run, rejoin at a later PPS
    events_before = last_event;
    spi_write(16'h0005, 32'h4);
    #(2000.0);
    accepts_before = accepts;
    check("processing reset raises busy", busy_out == 1'b1);
    check("decision pin low in processing reset", decision_out == 1'b0);
    spi_read(16'h0003, value);
    check("processing reset gives Holding from Running", value[2:0] == 3'd5 && value[6:4] == 3'd4
          && value[7] && value[10]);
    spi_write(16'h0002, 32'h20);
    spi_read(16'h0006, value);
    check("FORCE refused while the processing domain is in reset", value[0] == 1'b1);
    spi_write(16'h0006, 32'hF);
    spi_write(16'h0005, 32'h0);
    #(8000.0);
    check("no accept between the reset and the rejoin PPS", accepts == accepts_before);
    short_crossings = 0;
    pps();
    check("rejoin PPS realigns crossings to the phase they had before the processing reset",
          zero_tick == pps_rise_tick + 3 && (zero_tick - first_zero_tick) % 12 == 0 &&
          zero_tick > first_zero_tick);
    #(20000.0);
    spi_read(16'h0003, value);
    check("rejoined to Running at the PPS", value[2:0] == 3'd4);
    check("crossings 12 cycles apart after the rejoin PPS", short_crossings <= 1);
    check("event numbers continue after the processing reset",
          event_gaps == 0 && accepts > accepts_before && last_event == 32'(accepts));
    check("first event after the rejoin flagged", rejoin_flags == 1);
    spi_read(16'h000A, value);
    check("PPS counter 1 after the second PPS", value == 32'd1);

    // processing resets alone with accesses on either side of their end
    spi_read(16'h0100, value);
    reset_with_access(PROBE_FORCE, 1'b1);
    reset_with_access(PROBE_FORCE, 1'b0);
    reset_with_access(PROBE_SCALER, 1'b1);
    reset_with_access(PROBE_SCALER, 1'b0);
    reset_with_access(PROBE_SCALER, 1'b0);
    crossing_port_probe();

    $display("  %0d accepts, last event %0d", accepts, last_event);
    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL: time limit");
    $display("DONE %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
