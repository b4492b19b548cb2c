// ECP5 DP16KD block RAM for the netlist simulation. Ports of 9 and 18 bits
// work as a true dual-port RAM, and 36 bits on both ports as the pseudo
// dual-port mode, in which port A writes (DIA low half, DIB high half) and
// port B reads (DOA low half, DOB high half). We keep the array as 2048
// nine-bit entries, and a wider word holds consecutive entries with the
// lowest address in its low bits, as yosys assumes when it maps mixed widths.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;

  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam WIDE = (DATA_WIDTH_A == 36);

  // Modes outside this model stop the run
  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
          ((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))) begin
      $display("FAIL DP16KD %m: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

  // "0bxyz" selects CS2, CS1, CS0
  function [2:0] chip_select(input [8*5-1:0] code);
    chip_select = {code[16], code[8], code[0]};
  endfunction

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire selected_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire selected_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] input_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] input_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  reg [8:0]  memory [0:2047];
  reg [35:0] latch_a, latch_b, register_a, register_b;
  integer    word, slot, lane_a, lane_b;
  reg [319:0] row;

  // Initial contents, 16 words of 18 bits in 20-bit fields per row
  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      case (word)
        'h00: row = INITVAL_00; 'h01: row = INITVAL_01; 'h02: row = INITVAL_02; 'h03: row = INITVAL_03;
        'h04: row = INITVAL_04; 'h05: row = INITVAL_05; 'h06: row = INITVAL_06; 'h07: row = INITVAL_07;
        'h08: row = INITVAL_08; 'h09: row = INITVAL_09; 'h0A: row = INITVAL_0A; 'h0B: row = INITVAL_0B;
        'h0C: row = INITVAL_0C; 'h0D: row = INITVAL_0D; 'h0E: row = INITVAL_0E; 'h0F: row = INITVAL_0F;
        'h10: row = INITVAL_10; 'h11: row = INITVAL_11; 'h12: row = INITVAL_12; 'h13: row = INITVAL_13;
        'h14: row = INITVAL_14; 'h15: row = INITVAL_15; 'h16: row = INITVAL_16; 'h17: row = INITVAL_17;
        'h18: row = INITVAL_18; 'h19: row = INITVAL_19; 'h1A: row = INITVAL_1A; 'h1B: row = INITVAL_1B;
        'h1C: row = INITVAL_1C; 'h1D: row = INITVAL_1D; 'h1E: row = INITVAL_1E; 'h1F: row = INITVAL_1F;
        'h20: row = INITVAL_20; 'h21: row = INITVAL_21; 'h22: row = INITVAL_22; 'h23: row = INITVAL_23;
        'h24: row = INITVAL_24; 'h25: row = INITVAL_25; 'h26: row = INITVAL_26; 'h27: row = INITVAL_27;
        'h28: row = INITVAL_28; 'h29: row = INITVAL_29; 'h2A: row = INITVAL_2A; 'h2B: row = INITVAL_2B;
        'h2C: row = INITVAL_2C; 'h2D: row = INITVAL_2D; 'h2E: row = INITVAL_2E; 'h2F: row = INITVAL_2F;
        'h30: row = INITVAL_30; 'h31: row = INITVAL_31; 'h32: row = INITVAL_32; 'h33: row = INITVAL_33;
        'h34: row = INITVAL_34; 'h35: row = INITVAL_35; 'h36: row = INITVAL_36; 'h37: row = INITVAL_37;
        'h38: row = INITVAL_38; 'h39: row = INITVAL_39; 'h3A: row = INITVAL_3A; 'h3B: row = INITVAL_3B;
        'h3C: row = INITVAL_3C; 'h3D: row = INITVAL_3D; 'h3E: row = INITVAL_3E; default: row = INITVAL_3F;
      endcase
      for (slot = 0; slot < 16; slot = slot + 1) begin
        memory[32 * word + 2 * slot]     = row[20 * slot +: 9];
        memory[32 * word + 2 * slot + 1] = row[20 * slot + 9 +: 9];
      end
    end
    latch_a = 36'd0;
    latch_b = 36'd0;
    register_a = 36'd0;
    register_b = 36'd0;
  end

  // First entry and entry count of a port's word, and its byte enables
  function integer first_entry(input integer width, input [13:0] address);
    first_entry = (width == 36) ? 4 * address[13:5] : (width == 18) ? 2 * address[13:4] : address[13:3];
  endfunction

  function integer entries(input integer width);
    entries = (width == 36) ? 4 : (width == 18) ? 2 : 1;
  endfunction

  function [3:0] byte_enables(input integer width, input [13:0] address);
    byte_enables = (width == 36) ? address[3:0] : (width == 18) ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer k;
    begin
      read_word = 36'd0;
      for (k = 0; k < entries(width); k = k + 1) read_word[9 * k +: 9] = memory[first_entry(width, address) + k];
    end
  endfunction

  // Port A: writes, and reads in the true dual-port modes
  wire reset_now_a = RSTA && RESETMODE == "ASYNC";
  reg [3:0] enables_a;

  always @(posedge clock_a or posedge reset_now_a) begin
    if (reset_now_a) begin
      latch_a    <= 36'd0;
      register_a <= 36'd0;
    end else begin
      enables_a = byte_enables(DATA_WIDTH_A, address_a);
      if (CEA && selected_a) begin
        if (WEA) begin
          for (lane_a = 0; lane_a < entries(DATA_WIDTH_A); lane_a = lane_a + 1)
            if (enables_a[lane_a])
              memory[first_entry(DATA_WIDTH_A, address_a) + lane_a] <=
                (lane_a < 2) ? input_a[9 * lane_a +: 9] : input_b[9 * (lane_a - 2) +: 9];
          if (!WIDE && WRITEMODE_A == "WRITETHROUGH") latch_a <= {18'd0, input_a};
          else if (!WIDE && WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
        end else if (!WIDE) begin
          latch_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end
      if (OCEA) register_a <= latch_a;
      if (RSTA) begin
        latch_a    <= 36'd0;
        register_a <= 36'd0;
      end
    end
  end

  // Port B: reads, and writes in the true dual-port modes
  wire reset_now_b = RSTB && RESETMODE == "ASYNC";
  reg [3:0] enables_b;

  always @(posedge clock_b or posedge reset_now_b) begin
    if (reset_now_b) begin
      latch_b    <= 36'd0;
      register_b <= 36'd0;
    end else begin
      enables_b = byte_enables(DATA_WIDTH_B, address_b);
      if (CEB && selected_b) begin
        if (WEB && !WIDE) begin
          for (lane_b = 0; lane_b < entries(DATA_WIDTH_B); lane_b = lane_b + 1)
            if (enables_b[lane_b])
              memory[first_entry(DATA_WIDTH_B, address_b) + lane_b] <= input_b[9 * lane_b +: 9];
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= {18'd0, input_b};
          else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        end else begin
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end
      if (OCEB) register_b <= latch_b;
      if (RSTB) begin
        latch_b    <= 36'd0;
        register_b <= 36'd0;
      end
    end
  end

  // In the 36-bit mode both output buses carry port B
  wire [35:0] output_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [35:0] output_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? output_b[17:0] : output_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? output_b[35:18] : output_b[17:0];

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
