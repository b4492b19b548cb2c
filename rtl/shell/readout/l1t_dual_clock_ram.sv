// Simple dual-port block RAM in banks of 512 words, read three cycles after the address

module l1t_dual_clock_ram #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 512,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int BANK_DEPTH = (DEPTH < 512) ? DEPTH : 512;
  localparam int BANKS = (DEPTH + BANK_DEPTH - 1) / BANK_DEPTH;
  localparam int LOCAL_WIDTH = $clog2(BANK_DEPTH);
  localparam int SELECT_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANKS-1:0][WIDTH-1:0] bank_data;
  logic [SELECT_WIDTH-1:0]     write_bank, read_bank, read_bank_held, read_bank_late;

  if (BANKS > 1) begin : g_select
    assign write_bank = write_address[ADDRESS_WIDTH-1 -: SELECT_WIDTH];
    assign read_bank  = read_address[ADDRESS_WIDTH-1 -: SELECT_WIDTH];
  end else begin : g_single
    assign write_bank = '0;
    assign read_bank  = '0;
  end

  // The bank output register is the DP16KD's own (OUTREG), because the
  // block-RAM clock-to-output without it takes 4.3 ns of the cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       bank_write;
    logic [8:0] local_write, local_read;

    assign bank_write  = write_enable && write_bank == SELECT_WIDTH'(bank);
    assign local_write = 9'(write_address[LOCAL_WIDTH-1:0]);
    assign local_read  = 9'(read_address[LOCAL_WIDTH-1:0]);

`ifdef SYNTHESIS
    // 512 x 36 slices, write on port A and read on port B
    localparam int SLICES = (WIDTH + 35) / 36;

    logic [36*SLICES-1:0] slice_write, slice_read;

    assign slice_write = (36*SLICES)'(write_data);
    assign bank_data[bank] = slice_read[WIDTH-1:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [35:0] word_in, word_out;

      assign word_in = slice_write[36*slice +: 36];
      assign slice_read[36*slice +: 36] = word_out;

      DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .GSR          ("DISABLED")
      ) memory (
        .CLKA  (write_clk),
        .CEA   (bank_write),
        .WEA   (1'b1),
        .OCEA  (1'b1),
        .RSTA  (1'b0),
        .CSA0  (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0  (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
        .ADA5  (local_write[0]), .ADA6  (local_write[1]), .ADA7  (local_write[2]),
        .ADA8  (local_write[3]), .ADA9  (local_write[4]), .ADA10 (local_write[5]),
        .ADA11 (local_write[6]), .ADA12 (local_write[7]), .ADA13 (local_write[8]),
        .DIA0  (word_in[0]),  .DIA1  (word_in[1]),  .DIA2  (word_in[2]),  .DIA3  (word_in[3]),
        .DIA4  (word_in[4]),  .DIA5  (word_in[5]),  .DIA6  (word_in[6]),  .DIA7  (word_in[7]),
        .DIA8  (word_in[8]),  .DIA9  (word_in[9]),  .DIA10 (word_in[10]), .DIA11 (word_in[11]),
        .DIA12 (word_in[12]), .DIA13 (word_in[13]), .DIA14 (word_in[14]), .DIA15 (word_in[15]),
        .DIA16 (word_in[16]), .DIA17 (word_in[17]),
        .DIB0  (word_in[18]), .DIB1  (word_in[19]), .DIB2  (word_in[20]), .DIB3  (word_in[21]),
        .DIB4  (word_in[22]), .DIB5  (word_in[23]), .DIB6  (word_in[24]), .DIB7  (word_in[25]),
        .DIB8  (word_in[26]), .DIB9  (word_in[27]), .DIB10 (word_in[28]), .DIB11 (word_in[29]),
        .DIB12 (word_in[30]), .DIB13 (word_in[31]), .DIB14 (word_in[32]), .DIB15 (word_in[33]),
        .DIB16 (word_in[34]), .DIB17 (word_in[35]),
        .CLKB  (read_clk),
        .CEB   (read_enable),
        .WEB   (1'b0),
        .OCEB  (1'b1),
        .RSTB  (1'b0),
        .CSB0  (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0  (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
        .ADB5  (local_read[0]), .ADB6  (local_read[1]), .ADB7  (local_read[2]),
        .ADB8  (local_read[3]), .ADB9  (local_read[4]), .ADB10 (local_read[5]),
        .ADB11 (local_read[6]), .ADB12 (local_read[7]), .ADB13 (local_read[8]),
        .DOA0  (word_out[0]),  .DOA1  (word_out[1]),  .DOA2  (word_out[2]),  .DOA3  (word_out[3]),
        .DOA4  (word_out[4]),  .DOA5  (word_out[5]),  .DOA6  (word_out[6]),  .DOA7  (word_out[7]),
        .DOA8  (word_out[8]),  .DOA9  (word_out[9]),  .DOA10 (word_out[10]), .DOA11 (word_out[11]),
        .DOA12 (word_out[12]), .DOA13 (word_out[13]), .DOA14 (word_out[14]), .DOA15 (word_out[15]),
        .DOA16 (word_out[16]), .DOA17 (word_out[17]),
        .DOB0  (word_out[18]), .DOB1  (word_out[19]), .DOB2  (word_out[20]), .DOB3  (word_out[21]),
        .DOB4  (word_out[22]), .DOB5  (word_out[23]), .DOB6  (word_out[24]), .DOB7  (word_out[25]),
        .DOB8  (word_out[26]), .DOB9  (word_out[27]), .DOB10 (word_out[28]), .DOB11 (word_out[29]),
        .DOB12 (word_out[30]), .DOB13 (word_out[31]), .DOB14 (word_out[32]), .DOB15 (word_out[33]),
        .DOB16 (word_out[34]), .DOB17 (word_out[35])
      );
    end
`else
    // same cycles as the DP16KD, array read and output register
    logic [WIDTH-1:0] memory [BANK_DEPTH];
    logic [WIDTH-1:0] data;

    always_ff @(posedge write_clk) begin
      if (bank_write) memory[local_write[LOCAL_WIDTH-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) data <= memory[local_read[LOCAL_WIDTH-1:0]];
      bank_data[bank] <= data;
    end
`endif
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_bank_held <= read_bank;
    read_bank_late <= read_bank_held;
    read_data      <= bank_data[read_bank_late];
  end

endmodule
