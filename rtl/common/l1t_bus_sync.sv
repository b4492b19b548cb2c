// Multi-bit value carried across clock domains by a request and acknowledge
// handshake. The source samples its input whenever the previous transfer has
// been acknowledged, so the destination always sees a whole, consistent word.
// The destination registers its take decision once for the acknowledge and
// once per group of data bits, so every data enable comes straight from a
// flop and a word moves in at most five destination cycles.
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

  localparam int GROUP_BITS = 24;
  localparam int GROUPS     = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic              request;
  logic              acknowledge;
  logic              acknowledge_synced;
  logic              request_synced;
  logic [WIDTH-1:0]  held;
  logic              take_next;
  logic              take;
  logic [GROUPS-1:0] take_groups;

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

  // The acknowledge toggles with the data load and not with the take, so the
  // source cannot change held before every group has loaded it.
  assign take_next = (request_synced != acknowledge) && !take;

  always_ff @(posedge dest_clk) begin
    if (dest_rst) begin
      take        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      take <= take_next;
      if (take) acknowledge <= ~acknowledge;
    end
  end

  // The copies have no reset of their own, so they load a zero during the
  // reset and give a defined enable from its first cycle.
  l1t_copy_reg #(
    .WIDTH (GROUPS)
  ) take_copy (
    .clk    (dest_clk),
    .enable (1'b1),
    .d      ({GROUPS{take_next && !dest_rst}}),
    .q      (take_groups)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    localparam int FIRST = GROUP_BITS * g;
    localparam int COUNT = (WIDTH - FIRST < GROUP_BITS) ? WIDTH - FIRST : GROUP_BITS;

    always_ff @(posedge dest_clk) begin
      if (dest_rst)            dest_data[FIRST +: COUNT] <= RESET_VALUE[FIRST +: COUNT];
      else if (take_groups[g]) dest_data[FIRST +: COUNT] <= held[FIRST +: COUNT];
    end
  end

endmodule
