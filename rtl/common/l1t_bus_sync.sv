// Multi-bit value carried across clock domains by a request and acknowledge
// handshake. The source samples its input whenever the previous transfer has
// been acknowledged, so the destination always sees a whole, consistent word,
// at most about six cycles of the slower clock late.
module l1t_bus_sync #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  // The handshake runs through a reset of either side, so the source's reset
  // is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             source_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [WIDTH-1:0] dest_data
);

  // The request, acknowledge and held word start from their configuration
  // values and are never reset. A reset of one side alone in mid-transfer
  // would otherwise let the destination load the held word in the cycle the
  // source changes it, or take a word twice.
  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] held;
  logic             acknowledge_synced;
  logic             request_synced;

  initial begin
    request     = 1'b0;
    acknowledge = 1'b0;
    held        = RESET_VALUE;
  end

  // source side
  always_ff @(posedge source_clk) begin
    if (request == acknowledge_synced) begin
      request <= ~request;
      held    <= source_data;
    end
  end

  l1t_sync sync_acknowledge (
    .clk (source_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // destination side
  l1t_sync sync_request (
    .clk (dest_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge dest_clk) begin
    if (request_synced != acknowledge) acknowledge <= request_synced;

    if (dest_rst)                           dest_data <= RESET_VALUE;
    else if (request_synced != acknowledge) dest_data <= held;
  end

endmodule
