// ECP5 DP16KD block RAM in the 512 x 36 pseudo dual-port mode the shell
// uses: port A writes (DIA low half, DIB high half, byte enables on
// ADA3..ADA0), port B reads onto DOA low half and DOB high half. REGMODE_B
// "OUTREG" adds the output register, enabled by OCEB, so data comes two
// CLKB edges after its address instead of one. RSTB clears the output
// synchronously. The array starts at zero, as with the default INITVAL.
`timescale 1ps / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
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
  parameter GSR = "ENABLED";

  initial begin
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || RESETMODE != "SYNC") begin
      $display("FAIL DP16KD %m: only the 36-bit mode with synchronous reset is modelled");
      $finish;
    end
  end

  // "0bxyz" selects CS2, CS1, CS0
  function [2:0] chip_select(input [8*5-1:0] code);
    chip_select = {code[16], code[8], code[0]};
  endfunction

  wire [35:0] write_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                            DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                            DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                            DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [8:0]  write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  wire [3:0]  byte_enable = {ADA3, ADA2, ADA1, ADA0};
  wire [8:0]  read_address = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
  wire        write_selected = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire        read_selected = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  reg [35:0] memory [0:511];
  reg [35:0] read_latch;
  reg [35:0] output_register;
  integer    i;
  integer    lane;

  initial begin
    for (i = 0; i < 512; i = i + 1) memory[i] = 36'd0;
    read_latch      = 36'd0;
    output_register = 36'd0;
  end

  // write port
  always @(posedge CLKA) begin
    if (CEA && WEA && write_selected) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (byte_enable[lane]) memory[write_address][9*lane +: 9] <= write_data[9*lane +: 9];
      end
    end
  end

  // read port and output register
  always @(posedge CLKB) begin
    if (RSTB)                      read_latch <= 36'd0;
    else if (CEB && read_selected) read_latch <= memory[read_address];

    if (RSTB)      output_register <= 36'd0;
    else if (OCEB) output_register <= read_latch;
  end

  wire [35:0] read_data = (REGMODE_B == "OUTREG") ? output_register : read_latch;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
          DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_data;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
