// Dual-clock table RAM, narrow read port on clk and double-width host port
module l1t_table_ram #(
  parameter int ADDRESS_BITS = 11,
  parameter int WIDTH = 9,
  parameter bit IDENTITY = 1'b0
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,

  input  logic                    host_clk,
  input  logic [1:0]              host_write,
  input  logic [ADDRESS_BITS-2:0] host_address,
  input  logic [2*WIDTH-1:0]      host_write_data,
  output logic [2*WIDTH-1:0]      host_read_data
);

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // Linearization tables power up as the identity on the low eight address
  // bits, which is the code inside each 256-entry channel table.
  initial begin
    for (int i = 0; i < 2**ADDRESS_BITS; i++)
      memory[i] = IDENTITY ? WIDTH'(i % 256) : '0;
  end

  always_ff @(posedge clk) read_data <= memory[read_address];

  // host port, even entry in the low half
  always_ff @(posedge host_clk) begin
    if (host_write[0]) memory[{host_address, 1'b0}] <= host_write_data[WIDTH-1:0];
    if (host_write[1]) memory[{host_address, 1'b1}] <= host_write_data[2*WIDTH-1:WIDTH];
    host_read_data <= {memory[{host_address, 1'b1}], memory[{host_address, 1'b0}]};
  end

endmodule
