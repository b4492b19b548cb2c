// Multi-bit value carried across clock domains by a request and acknowledge
// handshake. The source samples its input whenever the previous transfer has
// been acknowledged, so the destination always sees a whole, consistent word,
// at most about six cycles of the slower clock late.
module l1t_bus_sync #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             request_synced;
  logic [WIDTH-1:0] held;

  // source side
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
      held    <= RESET_VALUE;
    end else if (request == acknowledge_synced) begin
      request <= ~request;
      held    <= source_data;
    end
  end

  l1t_sync sync_acknowledge (
    .clk (source_clk),
    .rst (source_rst),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // destination side
  l1t_sync sync_request (
    .clk (dest_clk),
    .rst (dest_rst),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge dest_clk) begin
    if (dest_rst) begin
      acknowledge <= 1'b0;
      dest_data   <= RESET_VALUE;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      dest_data   <= held;
    end
  end

endmodule
