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

  logic [BANKS-1:0][WIDTH-1:0] bank_held;
  logic [SELECT_WIDTH-1:0]     write_bank, read_bank, read_bank_held, read_bank_late;

  if (BANKS > 1) begin : g_select
    assign write_bank = write_address[ADDRESS_WIDTH-1 -: SELECT_WIDTH];
    assign read_bank  = read_address[ADDRESS_WIDTH-1 -: SELECT_WIDTH];
  end else begin : g_single
    assign write_bank = '0;
    assign read_bank  = '0;
  end

  // Every bank output is registered in the fabric before the bank select,
  // because the block-RAM clock-to-output alone takes about 4 ns.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // no user of these buffers reads a word in the cycle it is written
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [BANK_DEPTH];
    logic [WIDTH-1:0] data;

    always_ff @(posedge write_clk) begin
      if (write_enable && write_bank == SELECT_WIDTH'(bank)) begin
        memory[write_address[LOCAL_WIDTH-1:0]] <= write_data;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_enable) data <= memory[read_address[LOCAL_WIDTH-1:0]];
      bank_held[bank] <= data;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_bank_held <= read_bank;
    read_bank_late <= read_bank_held;
    read_data      <= bank_held[read_bank_late];
  end

endmodule
