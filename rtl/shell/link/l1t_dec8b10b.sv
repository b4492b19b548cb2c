// 8b/10b decoder with running disparity check.
// Both sub-blocks (abcdei and fghj) are classified and the classes registered.
// In the next cycle the fghj class picks the code error from the abcdei
// classes, and the disparity check and the running disparity out are worked
// out for either running disparity in, so the one the caller holds is applied
// last. A code is invalid when no running disparity makes it a member of the
// code table. With the lookup register, the abcdei value, ones count and
// last four bits are registered first and the classes formed a cycle later.
// That lookup is split on ab into four tables of cdei, and ab picks one.
module l1t_dec8b10b #(
  // Registers the abcdei lookup ahead of the classes, at one more cycle of
  // latency, so that the table and the class logic take a cycle each.
  parameter bit LOOKUP_REGISTER = 1'b0,
  // Registers the results, at one cycle of latency. The running disparity in
  // is then sampled with the registered classes, and disparity_error is also
  // set on a code error, so the caller needs no logic on either flag.
  parameter bit CHECK_REGISTER = 1'b0,
  // Data byte that sets match.
  parameter logic [7:0] MATCH_DATA = 8'h00
) (
  input  logic       clk,
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out,
  // The code decodes to K28.5, or to the data byte MATCH_DATA. Neither looks
  // at the errors, so the caller still masks them with disparity_error. They
  // are worked out beside data and control, so that a caller's compare with
  // these two bytes needs no LUT levels behind the decoder's registers.
  output logic       comma,
  output logic       match
);

  // Classes of one abcdei. The error bits give the code error for each kind
  // of fghj, and plus and minus stand for the running disparity in.
  typedef struct packed {
    logic [4:0] value;
    logic       invalid;
    logic       error_needs_minus;
    logic       error_needs_plus;
    logic       error_a7_minus;
    logic       error_a7_plus;
    logic       error_p7_minus;
    logic       error_p7_plus;
    logic       wrong_plus;
    logic       wrong_minus;
    logic       middle_plus;
    logic       middle_minus;
    logic       k28;
    logic       k28_negative;
    logic       k7_high;
    logic       k7_low;
  } six_entry_t;

  // What the classes need of one abcdei, straight from its six bits
  typedef struct packed {
    logic [4:0] value;
    logic       invalid;
    logic       positive;
    logic       negative;
    logic [3:0] cdei;
  } six_lookup_t;

  localparam int LOOKUP_BITS = $bits(six_lookup_t);

  // The cdei bits of an entry are the code itself, so a part of the lookup
  // holds the rest only.
  localparam int PART_BITS = LOOKUP_BITS - 4;

  localparam logic [7:0] K28_5 = 8'hBC;

  function automatic logic [PART_BITS-1:0] six_part(input logic [5:0] six);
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

    six_part = {value, (ones < 3'd2) || (ones > 3'd4) || (six == 6'b111100) || (six == 6'b000011),
                ones == 3'd4, ones == 3'd2};
  endfunction

  function automatic six_lookup_t six_lookup(input logic [5:0] six);
    six_lookup = {six_part(six), six[3:0]};
  endfunction

  function automatic six_entry_t six_entry(input six_lookup_t lookup);
    logic       c;
    logic       d;
    logic       e;
    logic       i;
    logic       invalid;
    logic       positive;
    logic       negative;
    logic       balanced;
    logic       d7_positive;
    logic       d7_negative;
    logic       k28_positive;
    logic       k28_negative;
    logic       k7_high;
    logic       k7_low;
    logic       a7_low;
    logic       a7_high;
    logic       forced_plus;
    logic       forced_minus;

    // classes, from the count and the last four bits
    {c, d, e, i} = lookup.cdei;
    invalid      = lookup.invalid;
    positive     = lookup.positive;
    negative     = lookup.negative;
    balanced     = !positive && !negative;
    d7_positive  = balanced && e && i && d;
    d7_negative  = balanced && !e && !i && !d;
    k28_positive = positive && e && i && c && d;
    k28_negative = negative && !e && !i && !c && !d;
    k7_high      = (positive && e && !i) || k28_positive;
    k7_low       = (negative && !e && i) || k28_negative;
    a7_low       = balanced && e && i && !d;
    a7_high      = balanced && !e && !i && d;

    // Unbalanced blocks and 000111/111000 force the running disparity
    // between the sub-blocks.
    forced_plus  = positive || d7_positive;
    forced_minus = negative || d7_negative;

    six_entry.value        = lookup.value;
    six_entry.invalid      = invalid;
    six_entry.wrong_plus   = positive || d7_negative;
    six_entry.wrong_minus  = negative || d7_positive;
    six_entry.middle_plus  = forced_plus || !forced_minus;
    six_entry.middle_minus = forced_plus;
    six_entry.k28          = k28_positive || k28_negative;
    six_entry.k28_negative = k28_negative;
    six_entry.k7_high      = k7_high;
    six_entry.k7_low       = k7_low;

    // A fghj that needs a negative running disparity cannot follow a block
    // that forces it positive, and the other way round. The x.7 forms must
    // take the alternate form exactly where the primary one would make a run
    // of five, K28 never takes the primary form, and the alternate form
    // is used only after those blocks or as K23/27/29/30.7.
    six_entry.error_needs_minus = invalid || forced_plus;
    six_entry.error_needs_plus  = invalid || forced_minus;
    six_entry.error_a7_minus    = invalid || forced_plus || a7_high || (!k7_low && !a7_low);
    six_entry.error_a7_plus     = invalid || forced_minus || a7_low || (!k7_high && !a7_high);
    six_entry.error_p7_minus    = invalid || forced_plus || a7_low || k28_negative;
    six_entry.error_p7_plus     = invalid || forced_minus || a7_high || k28_positive;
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

  // Classes of one fghj. The kind picks which of the abcdei error bits
  // applies, and the x.7 forms come ahead of the count classes they are
  // also members of.
  typedef enum logic [2:0] {
    BAD,
    A7_MINUS,
    A7_PLUS,
    P7_MINUS,
    P7_PLUS,
    NEEDS_MINUS,
    NEEDS_PLUS,
    NEUTRAL
  } four_kind_t;

  typedef struct packed {
    four_kind_t kind;
    logic       needs_negative;
    logic       needs_positive;
    logic       ends_positive;
    logic       ends_negative;
  } four_entry_t;

  function automatic four_entry_t four_entry(input logic [3:0] four);
    logic [2:0] ones;

    ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

    four_entry.needs_negative = (ones == 3'd3) || (four == 4'b1100);
    four_entry.needs_positive = (ones == 3'd1) || (four == 4'b0011);
    four_entry.ends_positive  = (ones == 3'd3) || (four == 4'b0011);
    four_entry.ends_negative  = (ones == 3'd1) || (four == 4'b1100);

    if (ones == 3'd0 || ones == 3'd4)    four_entry.kind = BAD;
    else if (four == 4'b0111)            four_entry.kind = A7_MINUS;
    else if (four == 4'b1000)            four_entry.kind = A7_PLUS;
    else if (four == 4'b1110)            four_entry.kind = P7_MINUS;
    else if (four == 4'b0001)            four_entry.kind = P7_PLUS;
    else if (four_entry.needs_negative)  four_entry.kind = NEEDS_MINUS;
    else if (four_entry.needs_positive)  four_entry.kind = NEEDS_PLUS;
    else                                 four_entry.kind = NEUTRAL;
  endfunction

  function automatic logic [64*LOOKUP_BITS-1:0] lookup_table();
    for (int v = 0; v < 64; v++) lookup_table[LOOKUP_BITS*v +: LOOKUP_BITS] = six_lookup(6'(v));
  endfunction

  localparam logic [64*LOOKUP_BITS-1:0] LOOKUP_TABLE = lookup_table();

  function automatic logic [64*PART_BITS-1:0] part_table();
    for (int v = 0; v < 64; v++) part_table[PART_BITS*v +: PART_BITS] = six_part(6'(v));
  endfunction

  localparam logic [64*PART_BITS-1:0] PART_TABLE = part_table();


  six_lookup_t         lookup;
  logic [3:0]          lookup_four;
  six_entry_t          six;
  logic [3:0]          four;
  four_entry_t         four_class;

  logic [7:0]          data_next;
  logic                control_next;
  logic [7:0]          kind_errors;
  logic                code_error_next;
  logic                error_plus_next;
  logic                error_minus_next;
  logic                out_plus_next;
  logic                out_minus_next;

  // abcdei lookup
  if (LOOKUP_REGISTER) begin : lookup_registered
    // The part tables and the first step of the select are kept as nets,
    // so that the lookup is three LUT levels. The whole table was otherwise
    // mapped into five or six.
    (* keep *) logic [4*PART_BITS-1:0] part;
    (* keep *) logic [2*PART_BITS-1:0] half;

    for (genvar ab = 0; ab < 4; ab++) begin : tables
      assign part[PART_BITS*ab +: PART_BITS] = PART_TABLE[PART_BITS*{2'(ab), code[7:4]} +: PART_BITS];
    end

    assign half = code[8] ? {part[PART_BITS*3 +: PART_BITS], part[PART_BITS*1 +: PART_BITS]}
                          : {part[PART_BITS*2 +: PART_BITS], part[PART_BITS*0 +: PART_BITS]};

    always_ff @(posedge clk) begin
      lookup      <= {code[9] ? half[PART_BITS +: PART_BITS] : half[0 +: PART_BITS], code[7:4]};
      lookup_four <= code[3:0];
    end
  end else begin : lookup_direct
    assign lookup      = LOOKUP_TABLE[LOOKUP_BITS*code[9:4] +: LOOKUP_BITS];
    assign lookup_four = code[3:0];
  end

  // sub-block classes
  always_ff @(posedge clk) begin
    six        <= six_entry(lookup);
    four       <= lookup_four;
    four_class <= four_entry(lookup_four);
  end

  // After the negative K28 form every fghj is the complement of the one after
  // the positive form, which swaps x.1/x.6 and x.2/x.5.
  assign control_next = six.k28 || (six.k7_high && four_class.kind == A7_PLUS) ||
                        (six.k7_low && four_class.kind == A7_MINUS);
  assign data_next    = {six.k28_negative ? four_value(~four) : four_value(four), six.value};

  // code error indexed by the fghj kind
  assign kind_errors = {six.invalid, six.error_needs_plus, six.error_needs_minus,
                        six.error_p7_plus, six.error_p7_minus, six.error_a7_plus,
                        six.error_a7_minus, 1'b1};

  assign code_error_next = kind_errors[four_class.kind];

  // disparity for either running disparity in
  assign out_plus_next  = four_class.ends_positive ||
                          (!four_class.ends_negative && six.middle_plus);
  assign out_minus_next = four_class.ends_positive ||
                          (!four_class.ends_negative && six.middle_minus);

  assign error_plus_next  = six.wrong_plus || (four_class.needs_negative && six.middle_plus) ||
                            (four_class.needs_positive && !six.middle_plus);
  assign error_minus_next = six.wrong_minus || (four_class.needs_negative && six.middle_minus) ||
                            (four_class.needs_positive && !six.middle_minus);

  // running disparity in
  if (CHECK_REGISTER) begin : registered
    always_ff @(posedge clk) begin
      data            <= data_next;
      control         <= control_next;
      code_error      <= code_error_next;
      disparity_error <= code_error_next || (disparity_in ? error_plus_next : error_minus_next);
      disparity_out   <= disparity_in ? out_plus_next : out_minus_next;
      comma           <= control_next && data_next == K28_5;
      match           <= !control_next && data_next == MATCH_DATA;
    end
  end else begin : direct
    assign data            = data_next;
    assign control         = control_next;
    assign code_error      = code_error_next;
    assign disparity_error = disparity_in ? error_plus_next : error_minus_next;
    assign disparity_out   = disparity_in ? out_plus_next : out_minus_next;
    assign comma           = control_next && data_next == K28_5;
    assign match           = !control_next && data_next == MATCH_DATA;
  end

endmodule
