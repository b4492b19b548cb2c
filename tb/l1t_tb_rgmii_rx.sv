// RGMII transmit receiver with Ethernet, IPv4 and UDP checks

`timescale 1ps / 1ps

module l1t_tb_rgmii_rx #(
  parameter int MAX_FRAMES = 256
) (
  input logic        txc,
  input logic        tx_ctl,
  input logic [3:0]  txd,
  input logic [47:0] source_mac,
  input logic [47:0] destination_mac,
  input logic [31:0] source_ip,
  input logic [31:0] destination_ip,
  input logic [31:0] udp_ports,
  input logic        plant_fcs
);

  import l1t_tb_pkg::*;

  localparam int EVENT_WORDS  = 298;
  localparam int FRAME_BYTES  = 8 + 14 + 20 + 8 + 4 * EVENT_WORDS + 4;
  localparam int BUFFER_BYTES = 4096;

  logic [7:0]  frame [0:BUFFER_BYTES-1];
  int          length = 0;
  bit          in_frame = 1'b0;
  int          idle_bytes = 1000;
  logic [3:0]  low_nibble;
  logic        enable_rise;

  int          frames = 0;
  int          passed = 0;
  int          failed = 0;
  logic [31:0] words [0:MAX_FRAMES-1][0:EVENT_WORDS-1];
  logic [15:0] identification [0:MAX_FRAMES-1];
  longint      start_time [0:MAX_FRAMES-1];
  longint      end_time [0:MAX_FRAMES-1];
  bit          frame_good [0:MAX_FRAMES-1];
  longint      frame_start_time = 0;

  task automatic report(input bit ok, input string message);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL datagram %0d: %s", frames, message);
    end
  endtask

  function automatic logic [15:0] field16(input int offset);
    return {frame[offset], frame[offset + 1]};
  endfunction

  function automatic logic [31:0] field32(input int offset);
    return {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
  endfunction

  function automatic logic [47:0] field48(input int offset);
    return {field16(offset), field32(offset + 2)};
  endfunction

  task automatic finish_frame();
    logic [31:0] crc;
    logic [31:0] sum;
    logic [31:0] received_fcs;
    bit          good;
    int          fails_before;
    int          ip;
    int          udp;
    int          body;

    fails_before = failed;
    report(length == FRAME_BYTES, $sformatf("frame of %0d bytes, expected %0d", length, FRAME_BYTES));
    if (length >= 64) begin
      good = 1'b1;
      for (int i = 0; i < 7; i++) good &= (frame[i] == 8'h55);
      report(good && frame[7] == 8'hD5, "preamble or SFD wrong");

      report(field48(8) == destination_mac, $sformatf("destination MAC %012h", field48(8)));
      report(field48(14) == source_mac, $sformatf("source MAC %012h", field48(14)));
      report(field16(20) == 16'h0800, $sformatf("ethertype %04h", field16(20)));

      ip = 22;
      report(frame[ip] == 8'h45 && frame[ip + 1] == 8'h00, "IPv4 version, header length or TOS");
      report(field16(ip + 2) == 16'd1220, $sformatf("IPv4 total length %0d", field16(ip + 2)));
      report(field16(ip + 6) == 16'h4000, $sformatf("IPv4 flags and offset %04h", field16(ip + 6)));
      report(frame[ip + 8] == 8'd64 && frame[ip + 9] == 8'd17, "IPv4 TTL or protocol");
      report(field32(ip + 12) == source_ip && field32(ip + 16) == destination_ip, "IPv4 addresses");
      sum = 0;
      for (int i = 0; i < 10; i++) sum += 32'(field16(ip + 2 * i));
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      report(sum[15:0] == 16'hFFFF, $sformatf("IPv4 header checksum %04h", field16(ip + 10)));

      udp = ip + 20;
      report(field32(udp) == udp_ports, $sformatf("UDP ports %08h", field32(udp)));
      report(field16(udp + 4) == 16'd1200, $sformatf("UDP length %0d", field16(udp + 4)));
      report(field16(udp + 6) == 16'h0000, "UDP checksum not 0");

      crc = 32'hFFFFFFFF;
      for (int i = 8; i < length - 4; i++) crc = crc32_byte(crc, frame[i]);
      crc = ~crc;
      if (plant_fcs) crc = crc ^ 32'h1;
      received_fcs = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
      report(crc == received_fcs, $sformatf("FCS %08h, computed %08h", received_fcs, crc));

      if (frames < MAX_FRAMES) begin
        body = udp + 8;
        for (int w = 0; w < EVENT_WORDS; w++)
          words[frames][w] = (body + 4 * w + 3 < length) ? field32(body + 4 * w) : 32'hDEADDEAD;
        identification[frames] = field16(ip + 4);
        start_time[frames] = frame_start_time;
        end_time[frames] = $time;
        frame_good[frames] = (failed == fails_before);
      end
    end
    frames++;
  endtask

  always @(posedge txc) begin
    low_nibble <= txd;
    enable_rise <= tx_ctl;
  end

  // Data and control change on eth_clk, a quarter period away from these edges
  always @(negedge txc) begin
    if (enable_rise !== tx_ctl) report(1'b0, "TX_CTL differs between the edges of one byte");
    if (enable_rise === 1'b1) begin
      if (!in_frame) begin
        report(idle_bytes >= 12, $sformatf("inter-frame gap of %0d bytes", idle_bytes));
        in_frame = 1'b1;
        length = 0;
        frame_start_time = $time;
      end
      if (length < BUFFER_BYTES) frame[length] = {txd, low_nibble};
      length++;
      idle_bytes = 0;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        finish_frame();
      end
      idle_bytes++;
    end
  end

endmodule
