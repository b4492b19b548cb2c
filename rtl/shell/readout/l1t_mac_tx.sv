// Sends every stored event as one UDP datagram in an Ethernet II frame, one
// byte per eth_clk cycle, and drives the RGMII transmit pins through ODDRX1F.
// The first FIFO entry is read before the preamble so that the IPv4
// identification and header checksum are ready when the header goes out. The
// FCS is inserted one stage later, where the CRC of the last byte is complete.
module l1t_mac_tx (
  input  logic        clk,
  input  logic        clk90,
  input  logic        rst,

  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [31:0] dst_ip,
  input  logic [31:0] udp_ports,
  input  logic        eth_enable,

  input  logic        hold,
  input  logic        event_ready,
  output logic [7:0]  read_offset,
  input  logic [63:0] read_data,
  output logic        read_release,
  output logic        sending,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  localparam int HEADER_BYTES = 42;
  localparam int PAYLOAD_BYTES = 1192;
  localparam int GAP_BYTES = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  // header checksum, computed ahead from stable fields
  logic [15:0] identification;
  logic [18:0] address_sum, header_sum;
  logic [16:0] folded;
  logic [15:0] checksum;

  always_ff @(posedge clk) begin
    address_sum <= 19'h0_C9D5 + 19'(src_ip[31:16]) + 19'(src_ip[15:0])
                 + 19'(dst_ip[31:16]) + 19'(dst_ip[15:0]);
    header_sum  <= address_sum + 19'(identification);
    folded      <= 17'(header_sum[15:0]) + 17'(header_sum[18:16]);
    checksum    <= ~(folded[15:0] + 16'(folded[16]));
  end

  logic [8*HEADER_BYTES-1:0] header_bytes;

  assign header_bytes = {
    dst_mac, src_mac, 16'h0800,
    8'h45, 8'h00, 16'd1220, identification, 16'h4000, 8'd64, 8'd17, checksum,
    src_ip, dst_ip,
    udp_ports, 16'd1200, 16'h0000
  };

  // The header goes out from 64-bit words, each loaded in the last cycle of
  // the word before it, so count selects a byte of one word and never one of
  // the 42 header bytes.
  localparam int HEADER_WORDS = (HEADER_BYTES + 7) / 8;

  logic [64*HEADER_WORDS-1:0] header_padded;
  logic [63:0] header_word;

  assign header_padded = {header_bytes, {(64*HEADER_WORDS - 8*HEADER_BYTES){1'b0}}};

  // frame sequencer
  typedef enum logic [2:0] {
    IDLE,
    PREP,
    PREAMBLE,
    HEADER,
    PAYLOAD,
    FCS
  } mac_state_t;

  mac_state_t  state;
  logic [10:0] count;
  logic [3:0]  gap;
  logic [63:0] entry, next_entry;
  logic [7:0]  byte_1;
  logic        enable_1, crc_enable_1, fcs_1, crc_clear_1;
  logic [1:0]  fcs_index_1;

  assign sending = state != IDLE;

  // Loads of the header word, the FIFO entries and the identification are
  // decoded from state and count a cycle ahead, so that their registers take
  // a registered strobe and not the count compares.
  logic [HEADER_WORDS-1:0] header_pick;
  logic header_load;
  logic prep_load;
  logic entry_load;
  logic next_load;
  logic header_next;

  assign header_next = (state == PREAMBLE && count == 11'd7)
                    || (state == HEADER && count != 11'(HEADER_BYTES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pick <= HEADER_WORDS'(1);
      header_load <= 1'b1;
      prep_load   <= 1'b0;
      entry_load  <= 1'b0;
      next_load   <= 1'b0;
    end else begin
      header_pick[0] <= !header_next;
      for (int word = 1; word < HEADER_WORDS; word++)
        header_pick[word] <= state == HEADER && count == 11'(8*word - 2);
      header_load <= !header_next || (state == HEADER && count[2:0] == 3'd6);
      prep_load   <= state == PREP && count == 11'd3;
      entry_load  <= state == PAYLOAD && count[2:0] == 3'd6;
      next_load   <= state == PAYLOAD && count[2:0] == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      count        <= '0;
      gap          <= '0;
      read_offset  <= '0;
      read_release <= 1'b0;
    end else begin
      read_release <= 1'b0;
      count        <= count + 11'd1;

      case (state)
        IDLE: begin
          count <= '0;
          if (gap != 4'(GAP_BYTES)) gap <= gap + 4'd1;
          if (gap == 4'(GAP_BYTES) && event_ready && eth_enable && !hold) begin
            state       <= PREP;
            read_offset <= '0;
          end
        end

        // entry 0 arrives four cycles after its offset
        PREP: begin
          if (prep_load) read_offset <= 8'd1;
          if (count == 11'd5) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          if (count == 11'd7) begin
            state <= HEADER;
            count <= '0;
          end
        end

        HEADER: begin
          if (count == 11'(HEADER_BYTES - 1)) begin
            state <= PAYLOAD;
            count <= '0;
          end
        end

        PAYLOAD: begin
          if (entry_load) read_offset <= read_offset + 8'd1;
          if (count == 11'(PAYLOAD_BYTES - 1)) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          if (count == 11'd3) begin
            state        <= IDLE;
            gap          <= '0;
            read_release <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // FIFO entries
  always_ff @(posedge clk) begin
    if (prep_load) begin
      entry          <= read_data;
      identification <= read_data[15:0];
    end else if (entry_load) begin
      entry <= next_entry;
    end
    if (next_load) next_entry <= read_data;
  end

  // byte stage
  // The six words are picked in pairs on kept nets and the pairs ORed at the
  // register, which holds the pick to two LUT levels. Without the kept nets
  // synthesis built three.
  (* keep *) logic [63:0] header_pair [HEADER_WORDS/2];

  for (genvar pair = 0; pair < HEADER_WORDS/2; pair++) begin : header_pairs
    assign header_pair[pair] =
        ({64{header_pick[2*pair]}}     & header_padded[64*(HEADER_WORDS - 2*pair) - 1 -: 64])
      | ({64{header_pick[2*pair + 1]}} & header_padded[64*(HEADER_WORDS - 2*pair - 1) - 1 -: 64]);
  end

  always_ff @(posedge clk) begin
    if (header_load) header_word <= header_pair[0] | header_pair[1] | header_pair[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_1     <= 1'b0;
      crc_enable_1 <= 1'b0;
      crc_clear_1  <= 1'b0;
      fcs_1        <= 1'b0;
    end else begin
      enable_1     <= state == PREAMBLE || state == HEADER || state == PAYLOAD || state == FCS;
      crc_enable_1 <= state == HEADER || state == PAYLOAD;
      crc_clear_1  <= state == PREAMBLE;
      fcs_1        <= state == FCS;
    end
  end

  always_ff @(posedge clk) begin
    fcs_index_1 <= count[1:0];
    case (state)
      PREAMBLE: byte_1 <= (count == 11'd7) ? 8'hD5 : 8'h55;
      HEADER:   byte_1 <= header_word[63 - 8*count[2:0] -: 8];
      PAYLOAD:  byte_1 <= entry[63 - 8*count[2:0] -: 8];
      default:  byte_1 <= 8'h00;
    endcase
  end

  // CRC and output stage
  logic [31:0] crc;
  logic [7:0]  byte_2;
  logic        enable_2;

  always_ff @(posedge clk) begin
    if (crc_clear_1)       crc <= 32'hFFFF_FFFF;
    else if (crc_enable_1) crc <= crc_byte(crc, byte_1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_2   <= 8'h00;
      enable_2 <= 1'b0;
    end else begin
      byte_2   <= fcs_1 ? ~crc[8*fcs_index_1 +: 8] : byte_1;
      enable_2 <= enable_1;
    end
  end

  // RGMII pins
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F oddr_txd (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (byte_2[i]),
      .D1   (byte_2[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F oddr_tx_ctl (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (enable_2),
    .D1   (enable_2),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F oddr_txc (
    .SCLK (clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
