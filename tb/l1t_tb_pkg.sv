// Line code, checksums and counters shared by the testbench

package l1t_tb_pkg;

  // A 10-bit symbol is held as {a, b, c, d, e, i, f, g, h, j}, so bit 9 goes
  // out first.
  localparam logic [9:0] K28_5_NEGATIVE = 10'b001111_1010;
  localparam logic [9:0] K28_5_POSITIVE = 10'b110000_0101;

  // Balanced, but 111100 is no 6b code, so every receiver must flag it.
  localparam logic [9:0] CODE_VIOLATION = 10'b111100_0100;

  // 5b/6b table, RD- column in 11:6 and RD+ column in 5:0
  function automatic logic [11:0] six_bit_codes(input logic [4:0] value);
    /* verilator no_inline_task */
    case (value)
      5'd0:  return {6'b100111, 6'b011000};
      5'd1:  return {6'b011101, 6'b100010};
      5'd2:  return {6'b101101, 6'b010010};
      5'd3:  return {6'b110001, 6'b110001};
      5'd4:  return {6'b110101, 6'b001010};
      5'd5:  return {6'b101001, 6'b101001};
      5'd6:  return {6'b011001, 6'b011001};
      5'd7:  return {6'b111000, 6'b000111};
      5'd8:  return {6'b111001, 6'b000110};
      5'd9:  return {6'b100101, 6'b100101};
      5'd10: return {6'b010101, 6'b010101};
      5'd11: return {6'b110100, 6'b110100};
      5'd12: return {6'b001101, 6'b001101};
      5'd13: return {6'b101100, 6'b101100};
      5'd14: return {6'b011100, 6'b011100};
      5'd15: return {6'b010111, 6'b101000};
      5'd16: return {6'b011011, 6'b100100};
      5'd17: return {6'b100011, 6'b100011};
      5'd18: return {6'b010011, 6'b010011};
      5'd19: return {6'b110010, 6'b110010};
      5'd20: return {6'b001011, 6'b001011};
      5'd21: return {6'b101010, 6'b101010};
      5'd22: return {6'b011010, 6'b011010};
      5'd23: return {6'b111010, 6'b000101};
      5'd24: return {6'b110011, 6'b001100};
      5'd25: return {6'b100110, 6'b100110};
      5'd26: return {6'b010110, 6'b010110};
      5'd27: return {6'b110110, 6'b001001};
      5'd28: return {6'b001110, 6'b001110};
      5'd29: return {6'b101110, 6'b010001};
      5'd30: return {6'b011110, 6'b100001};
      default: return {6'b101011, 6'b010100};
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    /* verilator no_inline_task */
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(bits[i]);
    return count;
  endfunction

  // Encode one data byte from the running disparity (0 for RD-, 1 for RD+).
  // The result holds the disparity after the symbol in bit 10.
  function automatic logic [10:0] encode_data(input logic [7:0] value, input logic disparity);
    /* verilator no_inline_task */
    logic [11:0] pair;
    logic [5:0]  six;
    logic [3:0]  four;
    logic        rd;
    int          x;

    rd = disparity;
    pair = six_bit_codes(value[4:0]);
    six = rd ? pair[5:0] : pair[11:6];
    if (ones({4'b0, six}, 6) != 3) rd = ~rd;

    x = int'(value[4:0]);
    case (value[7:5])
      3'd0: four = rd ? 4'b0100 : 4'b1011;
      3'd1: four = 4'b1001;
      3'd2: four = 4'b0101;
      3'd3: four = rd ? 4'b0011 : 4'b1100;
      3'd4: four = rd ? 4'b0010 : 4'b1101;
      3'd5: four = 4'b1010;
      3'd6: four = 4'b0110;
      default: begin
        if ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)))
          four = rd ? 4'b1000 : 4'b0111;
        else
          four = rd ? 4'b0001 : 4'b1110;
      end
    endcase
    if (ones({6'b0, four}, 4) != 2) rd = ~rd;

    return {rd, six, four};
  endfunction

  function automatic logic [10:0] encode_comma(input logic disparity);
    /* verilator no_inline_task */
    return {~disparity, disparity ? K28_5_POSITIVE : K28_5_NEGATIVE};
  endfunction

  // IEEE 802.3 CRC-32, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc,
                                             input logic [7:0] value);
    /* verilator no_inline_task */
    logic [31:0] next;
    next = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    /* verilator no_inline_task */
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic logic [11:0] decision_word(input logic [3:0] mask,
                                                input logic accept,
                                                input logic [1:0] electrons,
                                                input logic [2:0] crossing);
    /* verilator no_inline_task */
    logic [10:0] body;
    body = {crossing, electrons, accept, mask, 1'b1};
    return {^body[10:1], body};
  endfunction

endpackage
