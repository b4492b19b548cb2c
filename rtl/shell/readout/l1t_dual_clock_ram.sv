// Simple dual-port block RAM in banks of DP16KD, read three cycles after the address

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

  // Each bank is one row of DP16KD in the narrowest mode whose depth holds
  // the memory in as few banks as the 2048 x 9 mode allows: 512 x 36, 1024 x
  // 18 or 2048 x 9. A deeper, narrower mode takes more block RAMs, but each
  // write data bit goes to fewer of them and the read side selects among
  // fewer banks, which is what crowded the routing around the derandomizer's
  // eight 512-word banks of 64 bits.
  localparam int RAM_WIDTH = (DEPTH <= 512) ? 36 : (DEPTH <= 1024) ? 18 : 9;
  localparam int BANK_DEPTH = (DEPTH <= 512) ? DEPTH : (RAM_WIDTH == 18) ? 1024 : 2048;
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
    logic                   bank_write;
    logic [LOCAL_WIDTH-1:0] local_write, local_read;

    assign bank_write  = write_enable && write_bank == SELECT_WIDTH'(bank);
    assign local_write = write_address[LOCAL_WIDTH-1:0];
    assign local_read  = read_address[LOCAL_WIDTH-1:0];

`ifdef SYNTHESIS
    localparam int SLICES = (WIDTH + RAM_WIDTH - 1) / RAM_WIDTH;

    logic [RAM_WIDTH*SLICES-1:0] slice_write, slice_read;

    assign slice_write = (RAM_WIDTH*SLICES)'(write_data);
    assign bank_data[bank] = slice_read[WIDTH-1:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [35:0] word_in, word_out;
      logic [13:0] write_port, read_port;
      logic [10:0] write_word, read_word;

      assign write_word = 11'(local_write);
      assign read_word  = 11'(local_read);

      assign word_in = 36'(slice_write[RAM_WIDTH*slice +: RAM_WIDTH]);
      assign slice_read[RAM_WIDTH*slice +: RAM_WIDTH] = word_out[RAM_WIDTH-1:0];

      if (RAM_WIDTH == 36) begin : g_wide
        // 512 x 36 pseudo dual-port: port A writes through both data buses
        // with all four byte enables on ADA3..ADA0, port B reads onto both
        // output buses
        assign write_port = {write_word[8:0], 5'b01111};
        assign read_port  = {read_word[8:0], 5'b00000};
      end else if (RAM_WIDTH == 18) begin : g_half
        // 1024 x 18: port A writes with both byte enables, port B reads
        assign write_port = {write_word[9:0], 4'b0011};
        assign read_port  = {read_word[9:0], 4'b0000};
      end else begin : g_narrow
        // 2048 x 9: port A writes, port B reads
        assign write_port = {write_word, 3'b000};
        assign read_port  = {read_word, 3'b000};
      end

      // In the 18- and 9-bit modes the read data leaves on DOB and the DOA
      // outputs of the write-only port A are left open
      logic [17:0] port_a_out, port_b_out;

      assign word_out = (RAM_WIDTH == 36) ? {port_b_out, port_a_out} : {18'd0, port_b_out};

      DP16KD #(
        .DATA_WIDTH_A (RAM_WIDTH),
        .DATA_WIDTH_B (RAM_WIDTH),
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
        .ADA0  (write_port[0]),  .ADA1  (write_port[1]),  .ADA2  (write_port[2]),
        .ADA3  (write_port[3]),  .ADA4  (write_port[4]),  .ADA5  (write_port[5]),
        .ADA6  (write_port[6]),  .ADA7  (write_port[7]),  .ADA8  (write_port[8]),
        .ADA9  (write_port[9]),  .ADA10 (write_port[10]), .ADA11 (write_port[11]),
        .ADA12 (write_port[12]), .ADA13 (write_port[13]),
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
        .ADB0  (read_port[0]),  .ADB1  (read_port[1]),  .ADB2  (read_port[2]),
        .ADB3  (read_port[3]),  .ADB4  (read_port[4]),  .ADB5  (read_port[5]),
        .ADB6  (read_port[6]),  .ADB7  (read_port[7]),  .ADB8  (read_port[8]),
        .ADB9  (read_port[9]),  .ADB10 (read_port[10]), .ADB11 (read_port[11]),
        .ADB12 (read_port[12]), .ADB13 (read_port[13]),
        .DOA0  (port_a_out[0]),  .DOA1  (port_a_out[1]),  .DOA2  (port_a_out[2]),
        .DOA3  (port_a_out[3]),  .DOA4  (port_a_out[4]),  .DOA5  (port_a_out[5]),
        .DOA6  (port_a_out[6]),  .DOA7  (port_a_out[7]),  .DOA8  (port_a_out[8]),
        .DOA9  (port_a_out[9]),  .DOA10 (port_a_out[10]), .DOA11 (port_a_out[11]),
        .DOA12 (port_a_out[12]), .DOA13 (port_a_out[13]), .DOA14 (port_a_out[14]),
        .DOA15 (port_a_out[15]), .DOA16 (port_a_out[16]), .DOA17 (port_a_out[17]),
        .DOB0  (port_b_out[0]),  .DOB1  (port_b_out[1]),  .DOB2  (port_b_out[2]),
        .DOB3  (port_b_out[3]),  .DOB4  (port_b_out[4]),  .DOB5  (port_b_out[5]),
        .DOB6  (port_b_out[6]),  .DOB7  (port_b_out[7]),  .DOB8  (port_b_out[8]),
        .DOB9  (port_b_out[9]),  .DOB10 (port_b_out[10]), .DOB11 (port_b_out[11]),
        .DOB12 (port_b_out[12]), .DOB13 (port_b_out[13]), .DOB14 (port_b_out[14]),
        .DOB15 (port_b_out[15]), .DOB16 (port_b_out[16]), .DOB17 (port_b_out[17])
      );
    end
`else
    // same cycles as the DP16KD, array read and output register
    logic [WIDTH-1:0] memory [BANK_DEPTH];
    logic [WIDTH-1:0] data;

    always_ff @(posedge write_clk) begin
      if (bank_write) memory[local_write] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) data <= memory[local_read];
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
