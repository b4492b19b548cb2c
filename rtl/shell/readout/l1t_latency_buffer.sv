// Ring of the last 32 raw crossings in six block-RAM lanes of 32-bit words.
// Each captured crossing is reordered into the 51 event words (36 of towers,
// 15 of tiles) and written as nine rows of six words, word i in lane i mod 6
// and row i div 6, ring slot xing_seq mod 32. Two read ports fetch any two
// words in different lanes, which holds for consecutive event words, also
// across crossings.
module l1t_latency_buffer (
  input  logic          clk,
  input  logic          rst,

  input  logic          xing_valid,
  input  logic [47:0]   xing_seq,
  input  logic [1631:0] xing_payload,

  // a cycle ahead of the last row write
  output logic          written_valid,
  output logic [47:0]   written_seq,

  // two words per cycle, data five cycles after the request
  input  logic [4:0]    read_slot_a,
  input  logic [3:0]    read_row_a,
  input  logic [2:0]    read_lane_a,
  input  logic [4:0]    read_slot_b,
  input  logic [3:0]    read_row_b,
  input  logic [2:0]    read_lane_b,
  output logic [31:0]   read_data_a,
  output logic [31:0]   read_data_b
);

  localparam int LANES = 6;
  localparam int ROWS = 9;
  localparam int WORDS = 51;

  // crossing words in event order
  logic [31:0] words [WORDS];

  for (genvar i = 0; i < 36; i++) begin : g_tower_word
    for (genvar j = 0; j < 4; j++) begin : g_tower
      localparam int CHANNEL = 4 * i + j;
      localparam int LINK = 2 * (CHANNEL / 12) + ((CHANNEL % 12) >= 6 ? 1 : 0);
      localparam int BYTE = (CHANNEL % 12) % 6;
      assign words[i][31 - 8*j -: 8] = xing_payload[48*LINK + 8*BYTE +: 8];
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_tile_word
    for (genvar j = 0; j < 8; j++) begin : g_tile
      localparam int TILE = 8 * i + j;
      localparam int LINK = 24 + TILE / 12;
      localparam int NIBBLE = TILE % 12;
      assign words[36 + i][31 - 4*j -: 4] = xing_payload[48*LINK + 4*NIBBLE +: 4];
    end
  end

  // capture and row writes
  // The slot reader holds xing_payload and xing_seq from xing_valid until the
  // end of the next crossing's first cycle, at least 11 cycles later, so we
  // capture one cycle after xing_valid, with each word loaded from its own
  // copy of the strobe. Only a crossing cut short by the first PPS after a
  // processing reset comes sooner, and that crossing is incomplete in the
  // ring either way. The rows move up by one every cycle, so the RAM data
  // always comes from row 0 and the shift needs no enable.
  logic [31:0] held [ROWS][LANES];
  logic [47:0] held_seq;
  logic        capture;
  logic [WORDS-1:0] load_word;
  logic        writing;
  logic [3:0]  write_row;
  logic [8:0]  write_address;

  l1t_copy_reg #(
    .WIDTH (WORDS)
  ) load_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({WORDS{xing_valid}}),
    .q      (load_word)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANES*row + lane >= WORDS)             held[row][lane] <= 32'd0;
        else if (load_word[LANES*row + lane])      held[row][lane] <= words[LANES*row + lane];
        else if (row < ROWS - 1)                   held[row][lane] <= held[row < ROWS - 1 ? row + 1 : row][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) held_seq <= xing_seq;
  end

  // The crossing is announced one cycle before its last row is written,
  // because the event builder registers its sequence distance before the
  // compare. Its start condition thus sees the crossing in the same cycle as
  // with a single stage, and the first read of the crossing comes far later.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture       <= 1'b0;
      writing       <= 1'b0;
      write_row     <= '0;
      written_valid <= 1'b0;
      written_seq   <= '0;
    end else begin
      capture <= xing_valid;
      if (capture) begin
        writing   <= 1'b1;
        write_row <= '0;
      end else if (writing) begin
        write_row <= write_row + 4'd1;
        if (write_row == 4'(ROWS - 1)) writing <= 1'b0;
        if (write_row == 4'(ROWS - 2)) begin
          written_valid <= 1'b1;
          written_seq   <= held_seq;
        end
      end
    end
  end

  function automatic logic [8:0] row_address(input logic [4:0] slot, input logic [3:0] row);
    return {1'b0, slot, 3'b000} + 9'(slot) + 9'(row);
  endfunction

  // The write address counts from the slot's first row, so no adder sits
  // between the row counter and the six lanes spread over the die.
  always_ff @(posedge clk) begin
    if (capture)      write_address <= row_address(xing_seq[4:0], 4'd0);
    else if (writing) write_address <= write_address + 9'd1;
  end

  // read addresses
  logic [8:0]  lane_address [LANES];
  logic [2:0]  lane_a_late [4];
  logic [2:0]  lane_b_late [4];
  logic [31:0] lane_data [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_address[lane] <= (read_lane_a == 3'(lane)) ? row_address(read_slot_a, read_row_a)
                                                      : row_address(read_slot_b, read_row_b);
    end
    lane_a_late[0] <= read_lane_a;
    lane_b_late[0] <= read_lane_b;
    for (int stage = 1; stage < 4; stage++) begin
      lane_a_late[stage] <= lane_a_late[stage-1];
      lane_b_late[stage] <= lane_b_late[stage-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    l1t_dual_clock_ram #(
      .WIDTH (32),
      .DEPTH (32 * ROWS)
    ) ram (
      .write_clk     (clk),
      .write_enable  (writing),
      .write_address (write_address),
      .write_data    (held[0][lane]),
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (lane_address[lane]),
      .read_data     (lane_data[lane])
    );
  end

  // lane select
  // The six lanes sit apart on the die, so the selected words are
  // registered before they go on to the event builder.
  always_ff @(posedge clk) begin
    read_data_a <= lane_data[lane_a_late[3]];
    read_data_b <= lane_data[lane_b_late[3]];
  end

endmodule
