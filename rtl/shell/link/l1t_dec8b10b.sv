// 8b/10b decoder with running disparity check.
// The 6-bit (abcdei) sub-block is looked up in a table and registered with
// the raw code. In the next cycle both sub-blocks are classified, checked
// against each other and against the running disparity, which the caller
// holds. A code is invalid when no running disparity makes it a member of
// the code table.
module l1t_dec8b10b (
  input  logic       clk,
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  localparam int SIX_BITS = 8;

  // abcdei value, invalid, four ones, two ones
  function automatic logic [SIX_BITS-1:0] six_entry(input logic [5:0] six);
    logic [4:0] value;
    logic [2:0] ones;

    ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);

    case (six)
      6'b100111, 6'b011000: value = 5'd0;
      6'b011101, 6'b100010: value = 5'd1;
      6'b101101, 6'b010010: value = 5'd2;
      6'b110001:            value = 5'd3;
      6'b110101, 6'b001010: value = 5'd4;
      6'b101001:            value = 5'd5;
      6'b011001:            value = 5'd6;
      6'b111000, 6'b000111: value = 5'd7;
      6'b111001, 6'b000110: value = 5'd8;
      6'b100101:            value = 5'd9;
      6'b010101:            value = 5'd10;
      6'b110100:            value = 5'd11;
      6'b001101:            value = 5'd12;
      6'b101100:            value = 5'd13;
      6'b011100:            value = 5'd14;
      6'b010111, 6'b101000: value = 5'd15;
      6'b011011, 6'b100100: value = 5'd16;
      6'b100011:            value = 5'd17;
      6'b010011:            value = 5'd18;
      6'b110010:            value = 5'd19;
      6'b001011:            value = 5'd20;
      6'b101010:            value = 5'd21;
      6'b011010:            value = 5'd22;
      6'b111010, 6'b000101: value = 5'd23;
      6'b110011, 6'b001100: value = 5'd24;
      6'b100110:            value = 5'd25;
      6'b010110:            value = 5'd26;
      6'b110110, 6'b001001: value = 5'd27;
      6'b001110:            value = 5'd28;
      6'b101110, 6'b010001: value = 5'd29;
      6'b011110, 6'b100001: value = 5'd30;
      6'b101011, 6'b010100: value = 5'd31;
      6'b001111, 6'b110000: value = 5'd28;
      default:              value = 5'd0;
    endcase

    six_entry[4:0] = value;
    six_entry[5]   = (ones < 3'd2) || (ones > 3'd4) || (six == 6'b111100) || (six == 6'b000011);
    six_entry[6]   = (ones == 3'd4);
    six_entry[7]   = (ones == 3'd2);
  endfunction

  // HGF as read directly
  function automatic logic [2:0] four_value(input logic [3:0] four);
    case (four)
      4'b1011, 4'b0100: four_value = 3'd0;
      4'b1001:          four_value = 3'd1;
      4'b0101:          four_value = 3'd2;
      4'b1100, 4'b0011: four_value = 3'd3;
      4'b1101, 4'b0010: four_value = 3'd4;
      4'b1010:          four_value = 3'd5;
      4'b0110:          four_value = 3'd6;
      default:          four_value = 3'd7;
    endcase
  endfunction

  function automatic logic [64*SIX_BITS-1:0] six_table();
    for (int v = 0; v < 64; v++) six_table[SIX_BITS*v +: SIX_BITS] = six_entry(6'(v));
  endfunction

  localparam logic [64*SIX_BITS-1:0] SIX_TABLE = six_table();

  logic [SIX_BITS-1:0] six;
  logic [3:0]          low_code;
  logic [3:0]          four;
  logic                c;
  logic                d;
  logic                e;
  logic                i;

  logic                six_positive;
  logic                six_negative;
  logic                six_balanced;
  logic                d7_positive;
  logic                d7_negative;
  logic                k28_positive;
  logic                k28_negative;
  logic                k7_high;
  logic                k7_low;
  logic                a7_low;
  logic                a7_high;

  logic [2:0]          four_ones;
  logic                four_bad;
  logic                four_needs_negative;
  logic                four_needs_positive;
  logic                four_ends_positive;
  logic                four_ends_negative;
  logic                four_a7_minus;
  logic                four_a7_plus;
  logic                four_p7_minus;
  logic                four_p7_plus;

  logic                k_seven;
  logic                disparity_middle;
  logic                pair_error;
  logic                seven_error;

  always_ff @(posedge clk) begin
    six      <= SIX_TABLE[SIX_BITS*code[9:4] +: SIX_BITS];
    low_code <= code[7:4];
    four     <= code[3:0];
  end

  assign {c, d, e, i} = low_code;

  // abcdei classes, from the counts and the last four bits
  assign six_positive = six[6];
  assign six_negative = six[7];
  assign six_balanced = !six[6] && !six[7];
  assign d7_positive  = six_balanced && e && i && d;
  assign d7_negative  = six_balanced && !e && !i && !d;
  assign k28_positive = six_positive && e && i && c && d;
  assign k28_negative = six_negative && !e && !i && !c && !d;
  assign k7_high      = (six_positive && e && !i) || k28_positive;
  assign k7_low       = (six_negative && !e && i) || k28_negative;
  assign a7_low       = six_balanced && e && i && !d;
  assign a7_high      = six_balanced && !e && !i && d;

  // fghj classes
  assign four_ones           = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign four_bad            = (four_ones == 3'd0) || (four_ones == 3'd4);
  assign four_needs_negative = (four_ones == 3'd3) || (four == 4'b1100);
  assign four_needs_positive = (four_ones == 3'd1) || (four == 4'b0011);
  assign four_ends_positive  = (four_ones == 3'd3) || (four == 4'b0011);
  assign four_ends_negative  = (four_ones == 3'd1) || (four == 4'b1100);
  assign four_a7_minus       = (four == 4'b0111);
  assign four_a7_plus        = (four == 4'b1000);
  assign four_p7_minus       = (four == 4'b1110);
  assign four_p7_plus        = (four == 4'b0001);

  // K28.y, and K23/27/29/30.7 with the alternate x.7 form. After the
  // negative K28 form every fghj is the complement of the one after the
  // positive form, which swaps x.1/x.6 and x.2/x.5.
  assign k_seven = (k7_high && four_a7_plus) || (k7_low && four_a7_minus);
  assign control = k28_positive || k28_negative || k_seven;
  assign data = {k28_negative ? four_value(~four) : four_value(four), six[4:0]};

  // running disparity, forced by unbalanced blocks and by 000111/111000
  assign disparity_middle = six_positive || d7_positive || (!six_negative && !d7_negative && disparity_in);
  assign disparity_out = four_ends_positive || (!four_ends_negative && disparity_middle);

  assign disparity_error = ((six_positive || d7_negative) && disparity_in) ||
                           ((six_negative || d7_positive) && !disparity_in) ||
                           (four_needs_negative && disparity_middle) ||
                           (four_needs_positive && !disparity_middle);

  // sub-blocks that no running disparity allows together
  assign pair_error = ((six_positive || d7_positive) && four_needs_negative) ||
                      ((six_negative || d7_negative) && four_needs_positive);

  // x.7 must take the alternate form exactly where the primary one would
  // make a run of five, and K28 never takes the primary form
  assign seven_error = (a7_low && (four_p7_minus || four_a7_plus)) ||
                       (a7_high && (four_p7_plus || four_a7_minus)) ||
                       (k28_positive && four_p7_plus) ||
                       (k28_negative && four_p7_minus) ||
                       ((four_a7_minus || four_a7_plus) && !k_seven && !a7_low && !a7_high);

  assign code_error = six[5] || four_bad || pair_error || seven_error;

endmodule
