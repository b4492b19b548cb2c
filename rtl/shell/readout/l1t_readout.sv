// Readout of accepted crossings: latency buffer, event builder, derandomizer,
// UDP transmitter and spy buffer. Raw crossings go into the latency buffer on
// every xing_valid, and each accept record becomes one 298-word event in the
// derandomizer, which the MAC sends as one datagram. Resets of the processing
// and Ethernet domains go through the derandomizer's joint reset.
module l1t_readout (
  input  logic          proc_clk,
  input  logic          rst_proc,
  input  logic          eth_clk,
  input  logic          eth_clk90,
  input  logic          ctrl_clk,
  input  logic          rst_ctrl,
  input  logic          eth_reset_request,
  input  logic          proc_reset_request,

  // raw crossings
  input  logic          xing_valid,
  input  logic [47:0]   xing_seq,
  input  logic [1631:0] xing_payload,

  // accept record
  input  logic          accept,
  input  logic [47:0]   accept_seq,
  input  logic [1343:0] accept_header,

  // spy stream
  input  logic          spy_valid,
  input  logic [23:0]   spy_m,
  input  logic [11:0]   spy_decision,
  input  logic [1:0]    spy_electron_count,
  input  logic [1023:0] spy_candidates,

  // processing status
  output logic          derand_busy,
  output logic          builder_busy,
  output logic          event_written,
  output logic [31:0]   datagram_count,

  // control registers
  input  logic [47:0]   src_mac,
  input  logic [47:0]   dst_mac,
  input  logic [31:0]   src_ip,
  input  logic [31:0]   dst_ip,
  input  logic [31:0]   udp_ports,
  input  logic          eth_enable,
  input  logic [4:0]    derand_busy_events,
  input  logic          reset_run,
  input  logic [8:0]    spy_control,
  input  logic          spy_start,
  input  logic          spy_read,
  input  logic [11:0]   spy_address,
  output logic [31:0]   spy_read_data,
  output logic [31:0]   spy_status,
  output logic          spy_finished,
  output logic [15:0]   lost_events,

  // RGMII transmit
  output logic          rgmii_txc,
  output logic          rgmii_tx_ctl,
  output logic [3:0]    rgmii_txd
);

  logic rst_eth;

  // latency buffer
  logic        written_valid;
  logic [47:0] written_seq;
  logic [4:0]  ring_slot_a, ring_slot_b;
  logic [3:0]  ring_row_a, ring_row_b;
  logic [2:0]  ring_lane_a, ring_lane_b;
  logic [31:0] ring_data_a, ring_data_b;

  l1t_latency_buffer latency_buffer (
    .clk           (proc_clk),
    .rst           (rst_proc),
    .xing_valid    (xing_valid),
    .xing_seq      (xing_seq),
    .xing_payload  (xing_payload),
    .written_valid (written_valid),
    .written_seq   (written_seq),
    .read_slot_a   (ring_slot_a),
    .read_row_a    (ring_row_a),
    .read_lane_a   (ring_lane_a),
    .read_slot_b   (ring_slot_b),
    .read_row_b    (ring_row_b),
    .read_lane_b   (ring_lane_b),
    .read_data_a   (ring_data_a),
    .read_data_b   (ring_data_b)
  );

  // event builder
  // The lost-event count keeps its value through a processing reset, so the
  // first event after that reset already carries the events it lost.
  logic [15:0] lost_events_proc;
  logic        ctrl_reset_proc;

  l1t_reset_sync reset_ctrl_proc (
    .clk (proc_clk), .reset_request (rst_ctrl), .rst (ctrl_reset_proc)
  );

  logic        write_hold, slot_free;
  logic        write_enable, write_commit;
  logic [7:0]  write_offset;
  logic [63:0] write_data;

  l1t_bus_sync #(.WIDTH(16)) sync_lost_events (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data (lost_events),
    .dest_clk    (proc_clk),
    .dest_rst    (ctrl_reset_proc),
    .dest_data   (lost_events_proc)
  );

  l1t_event_builder event_builder (
    .clk           (proc_clk),
    .rst           (rst_proc),
    .accept        (accept),
    .accept_seq    (accept_seq),
    .accept_header (accept_header),
    .lost_events   (lost_events_proc),
    .written_valid (written_valid),
    .written_seq   (written_seq),
    .read_slot_a   (ring_slot_a),
    .read_row_a    (ring_row_a),
    .read_lane_a   (ring_lane_a),
    .read_slot_b   (ring_slot_b),
    .read_row_b    (ring_row_b),
    .read_lane_b   (ring_lane_b),
    .read_data_a   (ring_data_a),
    .read_data_b   (ring_data_b),
    .write_hold    (write_hold),
    .slot_free     (slot_free),
    .write_enable  (write_enable),
    .write_offset  (write_offset),
    .write_data    (write_data),
    .write_commit  (write_commit),
    .builder_busy  (builder_busy),
    .event_written (event_written)
  );

  // derandomizer and joint reset
  logic        event_ready, read_hold, read_release, mac_sending;
  logic [7:0]  read_offset;
  logic [63:0] read_data;

  l1t_derandomizer derandomizer (
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .proc_reset_request (proc_reset_request),
    .eth_reset_request  (eth_reset_request),
    .reset_run          (reset_run),
    .derand_busy_events (derand_busy_events),
    .lost_events        (lost_events),
    .proc_clk           (proc_clk),
    .rst_proc           (rst_proc),
    .accept             (accept),
    .write_enable       (write_enable),
    .write_offset       (write_offset),
    .write_data         (write_data),
    .write_commit       (write_commit),
    .slot_free          (slot_free),
    .write_hold         (write_hold),
    .derand_busy        (derand_busy),
    .eth_clk            (eth_clk),
    .rst_eth            (rst_eth),
    .event_ready        (event_ready),
    .read_hold          (read_hold),
    .read_offset        (read_offset),
    .read_data          (read_data),
    .read_release       (read_release),
    .mac_sending        (mac_sending)
  );

  // MAC configuration
  localparam logic [191:0] ADDRESS_RESET = {48'hFFFF_FFFF_FFFF, 48'd0, 32'd0, 32'd0, 32'hC350_C350};

  logic [47:0] dst_mac_eth, src_mac_eth;
  logic [31:0] src_ip_eth, dst_ip_eth, udp_ports_eth;
  logic        eth_enable_eth;

  l1t_bus_sync #(.WIDTH(192), .RESET_VALUE(ADDRESS_RESET)) sync_addresses (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data ({dst_mac, src_mac, src_ip, dst_ip, udp_ports}),
    .dest_clk    (eth_clk),
    .dest_rst    (rst_eth),
    .dest_data   ({dst_mac_eth, src_mac_eth, src_ip_eth, dst_ip_eth, udp_ports_eth})
  );

  l1t_sync sync_eth_enable (
    .clk (eth_clk), .rst (rst_eth), .d (eth_enable), .q (eth_enable_eth)
  );

  l1t_mac_tx mac_tx (
    .clk          (eth_clk),
    .clk90        (eth_clk90),
    .rst          (rst_eth),
    .dst_mac      (dst_mac_eth),
    .src_mac      (src_mac_eth),
    .src_ip       (src_ip_eth),
    .dst_ip       (dst_ip_eth),
    .udp_ports    (udp_ports_eth),
    .eth_enable   (eth_enable_eth),
    .hold         (read_hold),
    .event_ready  (event_ready),
    .read_offset  (read_offset),
    .read_data    (read_data),
    .read_release (read_release),
    .sending      (mac_sending),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // datagram count
  logic [31:0] datagrams_sent;

  always_ff @(posedge eth_clk) begin
    if (rst_eth)           datagrams_sent <= '0;
    else if (read_release) datagrams_sent <= datagrams_sent + 32'd1;
  end

  l1t_bus_sync #(.WIDTH(32)) sync_datagram_count (
    .source_clk  (eth_clk),
    .source_rst  (rst_eth),
    .source_data (datagrams_sent),
    .dest_clk    (proc_clk),
    .dest_rst    (rst_proc),
    .dest_data   (datagram_count)
  );

  // spy start
  // The start toggle and SPY_CONTROL are synchronized without the processing
  // reset, so a processing reset alone never turns an old toggle or a set
  // bit 8 into a new start.
  logic       start_toggle, start_toggle_proc, start_toggle_seen;
  logic       spy_start_proc;
  logic [31:0] spy_status_proc;
  logic        spy_done_previous;

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl)       start_toggle <= 1'b0;
    else if (spy_start) start_toggle <= ~start_toggle;
  end

  l1t_sync sync_spy_start (
    .clk (proc_clk), .rst (1'b0), .d (start_toggle), .q (start_toggle_proc)
  );

  always_ff @(posedge proc_clk) start_toggle_seen <= start_toggle_proc;

  assign spy_start_proc = (start_toggle_proc ^ start_toggle_seen) && !rst_proc;

  // SPY_CONTROL decode
  // The crossing count is decoded on the control clock and crosses in the
  // same word as bit 8, so the spy's stop test is a compare of registers and
  // every field changes in the same processing cycle as the raw word would.
  typedef struct packed {
    logic       accept_start;
    logic       stop_first;
    logic [7:0] stop_after;
  } spy_decode_t;

  function automatic spy_decode_t decode_spy_control(input logic [8:0] control);
    logic [7:0] last_index;
    spy_decode_t decoded;
    // 0 and values above 64 record the whole buffer
    last_index = (control[7:0] == 8'd0 || control[7:0] > 8'd64) ? 8'd63 : control[7:0] - 8'd1;
    decoded.accept_start = control[8];
    decoded.stop_first   = last_index == 8'd0;
    decoded.stop_after   = last_index - 8'd1;
    return decoded;
  endfunction

  localparam spy_decode_t SPY_DECODE_RESET = decode_spy_control(9'd0);

  spy_decode_t spy_decode_ctrl, spy_decode_proc;

  assign spy_decode_ctrl = decode_spy_control(spy_control);

  l1t_bus_sync #(.WIDTH($bits(spy_decode_t)), .RESET_VALUE(SPY_DECODE_RESET)) sync_spy_control (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data (spy_decode_ctrl),
    .dest_clk    (proc_clk),
    .dest_rst    (ctrl_reset_proc),
    .dest_data   (spy_decode_proc)
  );

  l1t_spy spy (
    .clk                (proc_clk),
    .rst                (rst_proc),
    .spy_valid          (spy_valid),
    .spy_m              (spy_m),
    .spy_decision       (spy_decision),
    .spy_electron_count (spy_electron_count),
    .spy_candidates     (spy_candidates),
    .accept_start       (spy_decode_proc.accept_start),
    .stop_first         (spy_decode_proc.stop_first),
    .stop_after         (spy_decode_proc.stop_after),
    .start              (spy_start_proc),
    .status             (spy_status_proc),
    .host_clk           (ctrl_clk),
    .host_read          (spy_read),
    .host_address       (spy_address),
    .host_read_data     (spy_read_data)
  );

  // Each finished recording crosses as a pulse of its own. The status word
  // below is sampled once per handshake round and can miss a short drop of
  // done between two recordings.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) spy_done_previous <= 1'b0;
    else          spy_done_previous <= spy_status_proc[1];
  end

  l1t_pulse_sync sync_spy_finished (
    .source_clk   (proc_clk),
    .source_hold  (1'b0),
    .source_pulse (spy_status_proc[1] && !spy_done_previous),
    .dest_clk     (ctrl_clk),
    .dest_rst     (rst_ctrl),
    .dest_pulse   (spy_finished)
  );

  l1t_bus_sync #(.WIDTH(32)) sync_spy_status (
    .source_clk  (proc_clk),
    .source_rst  (rst_proc),
    .source_data (spy_status_proc),
    .dest_clk    (ctrl_clk),
    .dest_rst    (rst_ctrl),
    .dest_data   (spy_status)
  );

endmodule
