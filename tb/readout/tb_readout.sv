// Unit testbench of the readout block
`timescale 1ps / 1ps

module tb_readout;

  localparam int EVENT_WORDS = 298;
  localparam int FRAME_BYTES = 8 + 14 + 20 + 8 + 1192 + 4;
  localparam int MAX_EVENTS = 256;

  // clocks
  logic proc_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic eth_clk90 = 1'b0;
  logic ctrl_clk = 1'b0;

  bit proc_clock_on = 1'b1;

  always begin
    #4167;
    if (proc_clock_on) proc_clk = ~proc_clk;
  end
  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin
    #1000;
    forever #4000 eth_clk = ~eth_clk;
  end
  initial begin
    #3000;
    forever #4000 eth_clk90 = ~eth_clk90;
  end

  // resets, built as the shell top builds them
  logic ctrl_reset_request = 1'b1;
  logic proc_reset_request = 1'b1;
  logic eth_reset_request = 1'b1;
  logic rst_ctrl, rst_proc;

  l1t_reset_sync reset_ctrl (.clk(ctrl_clk), .reset_request(ctrl_reset_request), .rst(rst_ctrl));
  l1t_reset_sync reset_proc (.clk(proc_clk), .reset_request(ctrl_reset_request || proc_reset_request),
                             .rst(rst_proc));

  // stimulus
  logic          xing_valid = 1'b0;
  logic [47:0]   xing_seq = '0;
  logic [1631:0] xing_payload = '0;
  logic          accept = 1'b0;
  logic [47:0]   accept_seq = '0;
  logic [1343:0] accept_header = '0;
  logic          spy_valid = 1'b0;
  logic [23:0]   spy_m = '0;
  logic [11:0]   spy_decision = '0;
  logic [1:0]    spy_electron_count = '0;
  logic [1023:0] spy_candidates = '0;
  logic [47:0]   src_mac = 48'h02_00_5E_10_00_01;
  logic [47:0]   dst_mac = 48'h02_00_5E_10_00_FE;
  logic [31:0]   src_ip = 32'hC0A8_0A11;
  logic [31:0]   dst_ip = 32'hC0A8_0A01;
  logic [31:0]   udp_ports = 32'hC350_C351;
  logic          eth_enable = 1'b0;
  logic [4:0]    derand_busy_events = 5'd20;
  logic          reset_run = 1'b0;
  logic [8:0]    spy_control = '0;
  logic          spy_start = 1'b0;
  logic          spy_read = 1'b0;
  logic [11:0]   spy_address = '0;

  logic          derand_busy, builder_busy, event_written;
  logic [31:0]   datagram_count;
  logic [31:0]   spy_read_data, spy_status;
  logic [15:0]   lost_events;
  logic          rgmii_txc, rgmii_tx_ctl;
  logic [3:0]    rgmii_txd;

  l1t_readout dut (
    .proc_clk           (proc_clk),
    .rst_proc           (rst_proc),
    .eth_clk            (eth_clk),
    .eth_clk90          (eth_clk90),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .eth_reset_request  (eth_reset_request || ctrl_reset_request),
    .proc_reset_request (proc_reset_request || ctrl_reset_request),
    .xing_valid         (xing_valid),
    .xing_seq           (xing_seq),
    .xing_payload       (xing_payload),
    .accept             (accept),
    .accept_seq         (accept_seq),
    .accept_header      (accept_header),
    .spy_valid          (spy_valid),
    .spy_m              (spy_m),
    .spy_decision       (spy_decision),
    .spy_electron_count (spy_electron_count),
    .spy_candidates     (spy_candidates),
    .derand_busy        (derand_busy),
    .builder_busy       (builder_busy),
    .event_written      (event_written),
    .datagram_count     (datagram_count),
    .src_mac            (src_mac),
    .dst_mac            (dst_mac),
    .src_ip             (src_ip),
    .dst_ip             (dst_ip),
    .udp_ports          (udp_ports),
    .eth_enable         (eth_enable),
    .derand_busy_events (derand_busy_events),
    .reset_run          (reset_run),
    .spy_control        (spy_control),
    .spy_start          (spy_start),
    .spy_read           (spy_read),
    .spy_address        (spy_address),
    .spy_read_data      (spy_read_data),
    .spy_status         (spy_status),
    .spy_finished       (),
    .lost_events        (lost_events),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // stimulus patterns
  function automatic logic [7:0] payload_byte(input logic [47:0] seq, input int link, input int index);
    logic [31:0] x;
    x = seq[31:0] * 32'd2654435761 + link * 32'd40503 + index * 32'd977;
    return x[23:16] ^ x[7:0];
  endfunction

  function automatic logic [1631:0] crossing_payload(input logic [47:0] seq);
    logic [1631:0] payload;
    for (int link = 0; link < 34; link++) begin
      for (int index = 0; index < 6; index++) begin
        payload[48*link + 8*index +: 8] = payload_byte(seq, link, index);
      end
    end
    return payload;
  endfunction

  function automatic logic [31:0] header_word(input int event_index, input int word);
    logic [31:0] x;
    if (word == 1) return 32'h0001_0000 + event_index + 1;
    x = event_index * 32'h9E37_79B1 ^ word * 32'h85EB_CA6B;
    return x ^ (x >> 13);
  endfunction

  // Expected tower and tile words follow the link mapping of the crossing,
  // written out per channel rather than per word.
  function automatic logic [31:0] crossing_word(input logic [47:0] seq, input int word);
    logic [31:0] value;
    int channel, row, column, tile;
    logic [7:0] data;
    value = '0;
    if (word < 36) begin
      for (int j = 0; j < 4; j++) begin
        channel = 4 * word + j;
        row = channel / 12;
        column = channel % 12;
        data = payload_byte(seq, 2 * row + (column >= 6 ? 1 : 0), column % 6);
        value = value | (32'(data) << (24 - 8 * j));
      end
    end else begin
      for (int j = 0; j < 8; j++) begin
        tile = 8 * (word - 36) + j;
        row = tile / 12;
        column = tile % 12;
        data = payload_byte(seq, 24 + row, column / 2);
        value = value | (32'((column % 2) ? data[7:4] : data[3:0]) << (28 - 4 * j));
      end
    end
    return value;
  endfunction

  // expected events
  logic [47:0] event_seq [MAX_EVENTS];
  int          event_lost [MAX_EVENTS];
  int          accepted = 0;
  int          next_expected = 0;
  int          received = 0;
  int          lost_model = 0;

  function automatic logic [31:0] event_word(input int event_index, input int word);
    int crossing;
    logic [31:0] value;
    if (word == 0) return 32'h4C31_022B;
    if (word < 43) begin
      value = header_word(event_index, word);
      if (word == 5) value[31:16] = 16'(event_lost[event_index]);
      return value;
    end
    crossing = (word - 43) / 51;
    return crossing_word(event_seq[event_index] - 2 + crossing, (word - 43) % 51);
  endfunction

  // crossing and spy streams
  int  proc_cycle = 0;
  bit  crossings_on = 1'b1;
  logic [23:0] spy_log_decision [65536];
  logic [47:0] next_seq = 48'd0;

  function automatic logic [31:0] candidate_word(input logic [23:0] m, input int word);
    logic [31:0] x;
    x = m * 32'h2545_F491 + word * 32'h9E37_79B9;
    return x ^ (x >> 11);
  endfunction

  always @(posedge proc_clk) begin
    xing_valid <= 1'b0;
    spy_valid  <= 1'b0;
    if (rst_proc) begin
      proc_cycle <= 0;
      next_seq   <= '0;
    end else begin
      proc_cycle <= (proc_cycle == 11) ? 0 : proc_cycle + 1;
      if (proc_cycle == 1 && crossings_on) begin
        xing_valid   <= 1'b1;
        xing_seq     <= next_seq;
        xing_payload <= crossing_payload(next_seq);
        next_seq     <= next_seq + 48'd1;
      end
      if (proc_cycle == 7 && next_seq >= 8) begin
        spy_valid          <= 1'b1;
        spy_m              <= 24'(next_seq - 8);
        spy_decision       <= 12'(candidate_word(24'(next_seq - 8), 99)) & ~12'h020
                              | (((next_seq - 8) % 5 == 3) ? 12'h020 : 12'h000);
        spy_electron_count <= 2'(next_seq);
        for (int k = 0; k < 32; k++) spy_candidates[32*k +: 32] <= candidate_word(24'(next_seq - 8), k);
      end
    end
  end

  // accept of the crossing read eight crossings ago, as the trigger would
  task automatic send_accept();
    @(posedge proc_clk);
    while (!(proc_cycle == 4 && next_seq >= 12)) @(posedge proc_clk);
    event_seq[accepted]  = next_seq - 9;
    event_lost[accepted] = lost_model;
    accept        <= 1'b1;
    accept_seq    <= next_seq - 9;
    for (int w = 1; w <= 42; w++) accept_header[32*(w-1) +: 32] <= header_word(accepted, w);
    accepted++;
    @(posedge proc_clk);
    accept        <= 1'b0;
    accept_header <= '0;
  endtask

  task automatic wait_crossings(input int count);
    repeat (12 * count) @(posedge proc_clk);
  endtask

  // RGMII receiver
  logic [7:0] frame [2048];
  int         frame_length = 0;
  int         gap_bytes = 100;
  bit         in_frame = 1'b0;
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic [31:0] crc_table [256];
  int         bad_frames = 0;

  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    enable_rise <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (enable_rise !== rgmii_tx_ctl && !rst_ctrl) begin
      check(1'b0, "TX_CTL differs between the edges of one byte");
    end
    if (enable_rise === 1'b1) begin
      if (!in_frame) begin
        if (received > 0) check(gap_bytes >= 12, $sformatf("gap of %0d bytes before a frame", gap_bytes));
        frame_length = 0;
        in_frame = 1'b1;
      end
      if (frame_length < 2048) frame[frame_length] = {rgmii_txd, low_nibble};
      frame_length++;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        gap_bytes = 0;
        check_frame();
      end
      gap_bytes++;
    end
  end

  function automatic logic [31:0] crc_of_frame(input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) crc = crc_table[(crc ^ frame[i]) & 32'hFF] ^ (crc >> 8);
    return ~crc;
  endfunction

  function automatic logic [15:0] field(input int offset);
    return {frame[offset], frame[offset + 1]};
  endfunction

  task automatic check_frame();
    int errors;
    logic [31:0] sum, fcs, word, expected;
    int event_index;
    errors = 0;
    event_index = next_expected;

    if (frame_length != FRAME_BYTES) begin
      check(1'b0, $sformatf("frame of %0d bytes", frame_length));
      bad_frames++;
      return;
    end

    // preamble and Ethernet header
    for (int i = 0; i < 7; i++) if (frame[i] != 8'h55) errors++;
    if (frame[7] != 8'hD5) errors++;
    for (int i = 0; i < 6; i++) begin
      if (frame[8 + i] != dst_mac[47 - 8*i -: 8]) errors++;
      if (frame[14 + i] != src_mac[47 - 8*i -: 8]) errors++;
    end
    if (field(20) != 16'h0800) errors++;
    check(errors == 0, "preamble, MAC addresses and ethertype");

    // IPv4 header
    errors = 0;
    if (frame[22] != 8'h45 || frame[23] != 8'h00) errors++;
    if (field(24) != 16'd1220) errors++;
    if (field(26) != 16'(header_word(event_index, 1))) errors++;
    if (field(28) != 16'h4000) errors++;
    if (frame[30] != 8'd64 || frame[31] != 8'd17) errors++;
    if ({field(34), field(36)} != src_ip || {field(38), field(40)} != dst_ip) errors++;
    sum = 0;
    for (int i = 0; i < 10; i++) sum += field(22 + 2*i);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    check(errors == 0, "IPv4 header fields");
    check(sum == 32'hFFFF, $sformatf("IPv4 header checksum, sum %h", sum));

    // UDP header
    check({field(42), field(44)} == udp_ports && field(46) == 16'd1200 && field(48) == 16'h0000,
          "UDP header");

    // payload
    errors = 0;
    for (int w = 0; w < EVENT_WORDS; w++) begin
      word = {frame[50 + 4*w], frame[51 + 4*w], frame[52 + 4*w], frame[53 + 4*w]};
      expected = event_word(event_index, w);
      if (word !== expected) begin
        if (errors < 4) $display("  event %0d word %0d: %h, expected %h", event_index, w, word, expected);
        errors++;
      end
    end
    check(event_index < accepted && errors == 0, $sformatf("payload of event %0d", event_index));

    // frame check sequence
    fcs = {frame[FRAME_BYTES-1], frame[FRAME_BYTES-2], frame[FRAME_BYTES-3], frame[FRAME_BYTES-4]};
    check(fcs == crc_of_frame(8, FRAME_BYTES - 5), "FCS");

    next_expected++;
    received++;
  endtask

  // host access to the spy
  task automatic read_spy(input int address, output logic [31:0] data);
    @(posedge ctrl_clk);
    spy_read    <= 1'b1;
    spy_address <= 12'(address);
    @(posedge ctrl_clk);
    spy_read    <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    data = spy_read_data;
  endtask

  task automatic ctrl_pulse_spy_start();
    @(posedge ctrl_clk);
    spy_start <= 1'b1;
    @(posedge ctrl_clk);
    spy_start <= 1'b0;
  endtask

  // waits
  task automatic wait_received(input int count, input int timeout_us);
    int waited;
    waited = 0;
    while (received < count && waited < timeout_us * 1000) begin
      #1000;
      waited++;
    end
    check(received == count, $sformatf("%0d datagrams received, expected %0d", received, count));
  endtask

  task automatic wait_busy_low(input int timeout_us);
    int waited;
    waited = 0;
    while (derand_busy !== 1'b0 && waited < timeout_us * 1000) begin
      @(posedge proc_clk);
      waited += 8;
    end
    check(derand_busy === 1'b0, "derand_busy drops after the reset");
  endtask

  // count of event_written pulses
  int written_pulses = 0;
  bit builder_busy_seen = 1'b0;

  always @(posedge proc_clk) begin
    if (event_written) written_pulses++;
    if (builder_busy) builder_busy_seen = 1'b1;
  end

  // spy records and the cycle of each state change
  // A record moves the spy state two cycles after the edge that brings
  // spy_valid, and a start or reset moves it at any time.
  int          spy_records = 0;
  int          proc_edges = 0;
  int          valid_edge = -100;
  logic [31:0] spy_state_seen;
  bit          rst_proc_seen = 1'b1;
  int          spy_timing_checks = 0;
  int          spy_timing_errors = 0;

  always @(posedge proc_clk) begin
    proc_edges++;
    if (dut.spy.record_late === 1'b1) spy_records++;
    if (spy_valid === 1'b1) valid_edge = proc_edges;
    if (!rst_proc_seen && !rst_proc && dut.spy.status !== spy_state_seen &&
        (dut.spy.status[0] === 1'b0 || dut.spy.status[31:8] !== spy_state_seen[31:8])) begin
      spy_timing_checks++;
      if (proc_edges - valid_edge != 2) begin
        spy_timing_errors++;
        $display("spy state %h to %h %0d edges after spy_valid", spy_state_seen, dut.spy.status,
                 proc_edges - valid_edge);
      end
    end
    spy_state_seen = dut.spy.status;
    rst_proc_seen  = rst_proc;
  end

  task automatic wait_spy_state(input logic [1:0] state, input int timeout_us);
    for (int i = 0; i < timeout_us * 120 && dut.spy.status[1:0] !== state; i++) @(posedge proc_clk);
    check(dut.spy.status[1:0] === state, $sformatf("spy state %b within %0d us", state, timeout_us));
  endtask

  // a run of the spy from SPY_START, counted in records
  task automatic spy_run(input logic [8:0] control, input int expected);
    spy_control = control;
    #1_000_000;
    spy_records = 0;
    ctrl_pulse_spy_start();
    wait_spy_state(2'b01, 1);
    wait_spy_state(2'b10, expected / 10 + 3);
    wait_crossings(3);
    check(spy_records == expected, $sformatf("SPY_CONTROL %h: %0d crossings recorded, expected %0d",
                                             control, spy_records, expected));
  endtask

  // Ports behind a domain in reset take nothing. The derandomizer takes the
  // processing reset through registered copies, so from the second edge that
  // sees it there is no RAM write, no commit and no event written. From the
  // first edge that sees the Ethernet reset, the MAC is idle, releases no
  // event and drives no frame.
  int proc_port_violations = 0;
  int eth_port_violations = 0;

  always @(posedge proc_clk) begin : proc_port_watch
    logic rst_before, rst_earlier;
    if (rst_earlier && rst_before &&
        (dut.derandomizer.ram_write_enable || dut.derandomizer.commit_late || event_written))
      proc_port_violations++;
    rst_earlier = rst_before;
    rst_before  = rst_proc;
  end

  always @(posedge eth_clk) begin : eth_port_watch
    logic rst_before;
    if (rst_before && (dut.mac_tx.state != 0 || dut.mac_tx.read_release || dut.mac_tx.enable_2))
      eth_port_violations++;
    rst_before = dut.rst_eth;
  end

  // First cycle after each reset of the processing or Ethernet domain: the
  // derandomizer is still in its joint reset, so it shows busy to the trigger
  // and holds the MAC, which must stay idle.
  int first_cycle_checks = 0;
  int first_cycle_errors = 0;

  always @(negedge rst_proc) if (rst_ctrl === 1'b0) begin
    @(posedge proc_clk);
    first_cycle_checks++;
    if (derand_busy !== 1'b1 || dut.derandomizer.write_hold !== 1'b1) begin
      first_cycle_errors++;
      $display("  %0t ns: derand_busy %b write_hold %b in the first cycle after a processing reset", $time / 1000,
               derand_busy, dut.derandomizer.write_hold);
    end
  end

  always @(negedge dut.rst_eth) if (rst_ctrl === 1'b0) begin
    @(posedge eth_clk);
    first_cycle_checks++;
    if (dut.derandomizer.read_hold !== 1'b1 || dut.derandomizer.event_ready !== 1'b0 || dut.mac_tx.state != 0) begin
      first_cycle_errors++;
      $display("  %0t ns: read_hold %b event_ready %b in the first cycle after an Ethernet reset", $time / 1000,
               dut.derandomizer.read_hold, dut.derandomizer.event_ready);
    end
  end

  // accepts offered while the processing domain is in reset and in the
  // first cycle after it, none of which may be written or counted
  bit accept_in_reset = 1'b0;
  bit accept_first = 1'b0;
  bit probe_driving = 1'b0;
  int refused_offers = 0;

  always @(posedge proc_clk) begin
    if (probe_driving) begin
      accept        <= 1'b0;
      probe_driving = 1'b0;
    end
    if (accept_in_reset && rst_proc && reset_proc.stages != 2'b10) begin
      accept        <= 1'b1;
      accept_seq    <= next_seq;
      probe_driving = 1'b1;
      refused_offers++;
    end else if (accept_first && reset_proc.stages == 2'b10) begin
      accept        <= 1'b1;
      accept_seq    <= next_seq;
      accept_first  = 1'b0;
      probe_driving = 1'b1;
      refused_offers++;
    end
  end

  // One domain reset while a datagram is on the wire. Three events are
  // stored, the first is sent whole and the other two are lost.
  typedef enum int {
    ETHERNET,
    PROCESSING,
    PROCESSING_STOPPED,
    BOTH
  } reset_kind_t;

  task automatic reset_in_datagram(input reset_kind_t kind);
    int before_sent, before_written, lost_now;
    eth_enable = 1'b0;
    repeat (3) begin
      send_accept();
      wait_crossings(14);
    end
    before_sent = received;
    eth_enable = 1'b1;
    @(posedge rgmii_tx_ctl);
    repeat (400) @(posedge eth_clk);

    @(posedge ctrl_clk);
    before_written = written_pulses;
    proc_port_violations = 0;
    eth_port_violations = 0;
    refused_offers = 0;
    if (kind != ETHERNET)   proc_reset_request <= 1'b1;
    if (kind != PROCESSING && kind != PROCESSING_STOPPED) eth_reset_request <= 1'b1;
    #2_000_000;
    check(derand_busy === 1'b1, "derand_busy high during the reset");
    accept_in_reset = kind == PROCESSING || kind == BOTH;

    // the reference and with it the processing clock go away for 15 us
    if (kind == PROCESSING_STOPPED) begin
      proc_clock_on = 1'b0;
      #15_000_000;
      proc_clock_on = 1'b1;
    end
    #20_000_000;
    accept_in_reset = 1'b0;
    accept_first = kind == PROCESSING || kind == BOTH;
    // The requests are control-domain registers, so they change between
    // control clock edges here, which keeps the simulators from racing.
    @(negedge ctrl_clk);
    proc_reset_request <= 1'b0;
    eth_reset_request  <= 1'b0;

    // The host moves the MAC and IP addresses in the first control cycle
    // after an Ethernet reset, and the next datagram must carry them.
    if (kind == ETHERNET) begin
      @(negedge dut.rst_eth);
      @(posedge ctrl_clk);
      src_mac   <= src_mac ^ 48'h0000_0000_0101;
      dst_mac   <= dst_mac ^ 48'h0000_0000_0202;
      src_ip    <= src_ip ^ 32'h0000_0003;
      dst_ip    <= dst_ip ^ 32'h0000_0004;
      udp_ports <= udp_ports ^ 32'h0005_0006;
    end

    // the datagram on the wire has ended long before the release
    check(received == before_sent + 1, $sformatf("%s reset: %0d datagrams sent during it, expected 1",
          kind.name(), received - before_sent));
    lost_now = accepted - next_expected;
    lost_model += lost_now;
    next_expected = accepted;

    // Accepts offered in a processing reset and in the first cycle after it
    // are refused: nothing written, nothing sent and nothing counted as lost.
    // After an Ethernet reset the processing domain runs on, so an accept is
    // offered in the first cycle that derand_busy is low.
    if (kind == ETHERNET) accept_at_busy_release();
    else                  wait_busy_low(100);
    #1_000_000;
    check(lost_events == 16'(lost_model), $sformatf("lost_events %0d, expected %0d", lost_events, lost_model));
    check(bad_frames == 0, "no partial frame");
    wait_crossings(20);
    if (kind == PROCESSING || kind == BOTH)
      check(refused_offers > 2 && !accept_first && written_pulses == before_written,
            $sformatf("%s reset: %0d accepts offered in it and in the first cycle after it, %0d events written",
                      kind.name(), refused_offers, written_pulses - before_written));
    check(proc_port_violations == 0 && eth_port_violations == 0,
          $sformatf("%s reset: the ports behind it took nothing (%0d processing, %0d Ethernet)", kind.name(),
                    proc_port_violations, eth_port_violations));
  endtask

  // One domain reset while the builder writes an event into the derandomizer.
  // A build is 149 entries, written from about 25 cycles after the accept, so
  // the reset is timed on the builder's own write offset. The event is lost
  // and counted, nothing of it is sent, and the next event is whole.
  task automatic reset_in_build(input reset_kind_t kind);
    int before_sent, before_written, offset_at_reset;
    check(next_expected == accepted, $sformatf("%s reset in a build: earlier events all sent", kind.name()));
    before_sent = received;
    send_accept();
    before_written = written_pulses;
    @(posedge proc_clk);
    while (!(dut.event_builder.write_enable === 1'b1 && dut.event_builder.write_offset == 8'd70))
      @(posedge proc_clk);

    @(posedge ctrl_clk);
    offset_at_reset = dut.event_builder.write_offset;
    check(dut.event_builder.write_enable === 1'b1 && offset_at_reset > 70 && offset_at_reset < 90,
          $sformatf("%s reset lands at entry %0d of a build", kind.name(), offset_at_reset));
    proc_port_violations = 0;
    eth_port_violations = 0;
    if (kind == PROCESSING) proc_reset_request <= 1'b1;
    else                    eth_reset_request  <= 1'b1;
    #2_000_000;
    @(negedge ctrl_clk);
    proc_reset_request <= 1'b0;
    eth_reset_request  <= 1'b0;
    lost_model += accepted - next_expected;
    next_expected = accepted;

    wait_busy_low(100);
    wait_crossings(60);
    check(written_pulses == before_written,
          $sformatf("%s reset in a build: %0d events written, expected none", kind.name(),
                    written_pulses - before_written));
    check(received == before_sent,
          $sformatf("%s reset in a build: %0d datagrams sent, expected none", kind.name(),
                    received - before_sent));
    check(lost_events == 16'(lost_model),
          $sformatf("%s reset in a build: lost_events %0d, expected %0d", kind.name(), lost_events,
                    lost_model));

    // the next event carries the count and is checked word by word
    send_accept();
    wait_received(before_sent + 1, 100);
    wait_crossings(60);
    check(received == before_sent + 1 && written_pulses == before_written + 1,
          $sformatf("%s reset in a build: one event after it, %0d written and %0d sent", kind.name(),
                    written_pulses - before_written, received - before_sent));
    check(bad_frames == 0, "no partial frame");
    check(proc_port_violations == 0 && eth_port_violations == 0,
          $sformatf("%s reset in a build: the ports behind it took nothing (%0d processing, %0d Ethernet)",
                    kind.name(), proc_port_violations, eth_port_violations));
  endtask

  // accept offered in the first cycle that derand_busy is low
  task automatic accept_at_busy_release();
    while (derand_busy !== 1'b0) @(posedge proc_clk);
    event_seq[accepted]  = next_seq - 9;
    event_lost[accepted] = lost_model;
    accept        <= 1'b1;
    accept_seq    <= next_seq - 9;
    for (int w = 1; w <= 42; w++) accept_header[32*(w-1) +: 32] <= header_word(accepted, w);
    accepted++;
    @(posedge proc_clk);
    accept <= 1'b0;
  endtask

  // main sequence
  logic [31:0] data;
  int          first_m;

  initial begin
    for (int i = 0; i < 256; i++) begin
      crc_table[i] = i;
      for (int b = 0; b < 8; b++) crc_table[i] = crc_table[i][0] ? (crc_table[i] >> 1) ^ 32'hEDB8_8320 : crc_table[i] >> 1;
    end
    for (int i = 0; i < 9; i++) frame[8 + i] = 8'h31 + i;
    check(crc_of_frame(8, 16) == 32'hCBF4_3926, "testbench CRC-32 of 123456789");

    #200_000;
    ctrl_reset_request = 1'b0;
    #100_000;
    proc_reset_request = 1'b0;
    eth_reset_request  = 1'b0;
    wait_busy_low(50);
    check(^{derand_busy, builder_busy, event_written, datagram_count, spy_status, lost_events,
            rgmii_txc, rgmii_tx_ctl, rgmii_txd} !== 1'bx, "no unknown output after reset");
    eth_enable = 1'b1;
    wait_crossings(20);

    // single accepts, then two at the minimum dead time
    for (int i = 0; i < 3; i++) begin
      send_accept();
      wait_crossings(20);
    end
    check(!builder_busy_seen, "builder_busy stays low for spaced accepts");
    send_accept();
    wait_crossings(5);
    send_accept();
    wait_received(5, 200);
    check(builder_busy_seen, "builder_busy high while a second accept waits");
    check(written_pulses == 5, $sformatf("%0d event_written pulses, expected 5", written_pulses));
    #2_000_000;
    check(datagram_count == 32'd5, $sformatf("datagram_count %0d, expected 5", datagram_count));

    // fill to the busy threshold with the MAC stopped
    eth_enable = 1'b0;
    derand_busy_events = 5'd4;
    #1_000_000;
    for (int i = 0; i < 4; i++) begin
      check(derand_busy === 1'b0, $sformatf("derand_busy low with %0d events stored", i));
      send_accept();
      wait_crossings(14);
    end
    check(derand_busy === 1'b1, "derand_busy high with 4 events stored at a threshold of 4");
    derand_busy_events = 5'd24;
    #1_000_000;
    for (int i = 4; i < 24; i++) begin
      check(derand_busy === 1'b0, $sformatf("derand_busy low with %0d events stored", i));
      send_accept();
      wait_crossings(14);
    end
    check(derand_busy === 1'b1, "derand_busy high with 24 events stored");
    check(received == 5, "nothing sent while eth_enable is low");
    eth_enable = 1'b1;
    wait_received(29, 600);
    #1_000_000;
    check(derand_busy === 1'b0, "derand_busy low after the derandomizer drains");
    derand_busy_events = 5'd20;

    // a reset of each domain alone in mid-datagram, then both
    reset_in_datagram(PROCESSING);
    wait_crossings(40);
    accept_at_busy_release();
    wait_received(received + 1, 100);

    reset_in_datagram(ETHERNET);
    wait_received(received + 1, 100);
    send_accept();
    wait_received(received + 1, 100);

    reset_in_datagram(PROCESSING_STOPPED);
    wait_crossings(40);
    send_accept();
    wait_received(received + 1, 100);

    reset_in_datagram(BOTH);
    wait_crossings(40);
    send_accept();
    wait_received(received + 1, 100);

    // a reset of each domain while an event is being built
    reset_in_build(PROCESSING);
    reset_in_build(ETHERNET);

    // RESET_RUN clears the lost-event count
    @(posedge ctrl_clk);
    reset_run <= 1'b1;
    @(posedge ctrl_clk);
    reset_run <= 1'b0;
    lost_model = 0;
    #1_000_000;
    check(lost_events == 16'd0, "lost_events cleared by reset_run");
    send_accept();
    wait_received(received + 1, 100);

    // spy started by the host, four crossings
    spy_control = 9'd4;
    #1_000_000;
    ctrl_pulse_spy_start();
    #3_000_000;
    check(spy_status[1:0] == 2'b10, $sformatf("spy done after 4 crossings, status %h", spy_status));
    first_m = spy_status[31:8];
    for (int i = 0; i < 4; i++) begin
      read_spy(64*i, data);
      check(data[31:12] == 20'(first_m + i), $sformatf("spy entry %0d crossing %h", i, data[31:12]));
      for (int w = 2; w < 34; w++) begin
        read_spy(64*i + w, data);
        check(data == candidate_word(24'(first_m + i), w - 2 + (w % 2 == 0 ? 1 : -1)),
              $sformatf("spy entry %0d word %0d", i, w));
      end
      for (int w = 34; w < 64; w += 29) begin
        read_spy(64*i + w, data);
        check(data == 32'd0, $sformatf("spy entry %0d unused word %0d reads 0", i, w));
      end
    end

    // spy started by the next accepted crossing
    spy_control = 9'h102;
    #3_000_000;
    check(spy_status[1:0] == 2'b10, $sformatf("spy done after an accept, status %h", spy_status));
    first_m = spy_status[31:8];
    check(first_m % 5 == 3, "spy starts at an accepted crossing");
    read_spy(64 + 0, data);
    check(data[31:12] == 20'(first_m + 1), "spy records consecutive crossings");

    // crossing counts at the ends of the range
    spy_run(9'd1, 1);
    spy_run(9'd64, 64);
    spy_run(9'd0, 64);
    spy_run(9'd65, 64);
    spy_run(9'd255, 64);
    spy_run(9'd2, 2);

    // SPY_START while the spy records starts again from entry 0
    spy_control = 9'd10;
    #1_000_000;
    spy_records = 0;
    ctrl_pulse_spy_start();
    wait_spy_state(2'b01, 1);
    while (spy_records < 3) @(posedge proc_clk);
    ctrl_pulse_spy_start();
    wait_spy_state(2'b10, 4);
    wait_crossings(3);
    check(spy_records == 13,
          $sformatf("%0d crossings recorded around a second start, expected 13", spy_records));
    #1_000_000;
    first_m = spy_status[31:8];
    read_spy(0, data);
    check(data[31:12] == 20'(first_m), "spy entry 0 holds the first crossing after the second start");
    read_spy(64 * 9, data);
    check(data[31:12] == 20'(first_m + 9), "spy entry 9 holds the tenth crossing after the second start");

    // bit 8 and a count of one in the same write
    spy_control = 9'd3;
    #1_000_000;
    spy_records = 0;
    spy_control = 9'h101;
    wait_spy_state(2'b01, 1);
    wait_spy_state(2'b10, 3);
    wait_crossings(3);
    #1_000_000;
    check(spy_records == 1,
          $sformatf("%0d crossings recorded from the next accept, expected 1", spy_records));
    check(spy_status[31:8] % 5 == 3, "single spy record at an accepted crossing");

    // a processing reset clears the spy
    @(posedge ctrl_clk);
    proc_reset_request <= 1'b1;
    #2_000_000;
    @(posedge ctrl_clk);
    proc_reset_request <= 1'b0;
    #3_000_000;
    check(spy_status == 32'd0, $sformatf("spy status %h after a processing reset", spy_status));

    check(spy_timing_checks >= 10 && spy_timing_errors == 0,
          $sformatf("spy state two cycles after spy_valid, %0d of %0d changes late or early",
                    spy_timing_errors, spy_timing_checks));
    check(bad_frames == 0, "no bad frames");
    check(first_cycle_checks >= 9 && first_cycle_errors == 0,
          $sformatf("derandomizer busy and holding the MAC in the first cycle after %0d resets, %0d not",
                    first_cycle_checks, first_cycle_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
