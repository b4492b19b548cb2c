// One gather lane: twelve map lookups per crossing, at most two candidates.
// Cycle c reads address 12 w + c of the lane's own map store, where w is the
// window of the candidate that owns lookup 12 LANE + c. The selected tile's
// hit count and ring flag, read from the lane's own copy of the tile table,
// are added into the sums of that candidate.
module l1t_gather_lane #(
  parameter int K = 8,
  parameter int S = 32,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         start,
  input  logic [9:0]   first_base,
  input  logic [9:0]   second_base,
  input  logic         tile_write,
  input  logic [3:0]   tile_write_address,
  input  logic [79:0]  tile_write_row,
  input  logic         tile_buffer,
  output logic [7:0]   first_hit,
  output logic [3:0]   first_ring,
  output logic [7:0]   second_hit,
  output logic [3:0]   second_ring,

  input  logic         host_clk,
  input  logic [1:0]   host_write,
  input  logic [8:0]   host_address,
  input  logic [15:0]  host_write_data,
  output logic [15:0]  host_read_data
);

  localparam int FIRST_CANDIDATE = 12 * LANE / S;
  localparam int BOUNDARY = (FIRST_CANDIDATE + 1) * S - 12 * LANE;

  function automatic logic [11:0] lookups_of(input int candidate);
    logic [11:0] mask;
    for (int c = 0; c < 12; c++)
      mask[c] = (12 * LANE + c < K * S) && ((12 * LANE + c) / S == candidate);
    return mask;
  endfunction

  localparam logic [15:0] FIRST_LOOKUPS  = {4'd0, lookups_of(FIRST_CANDIDATE)};
  localparam logic [15:0] SECOND_LOOKUPS = {4'd0, lookups_of(FIRST_CANDIDATE + 1)};

  // map address
  logic [3:0] cycle;
  logic [9:0] address;

  always_ff @(posedge clk) begin
    if (start)               cycle <= 4'd0;
    else if (cycle != 4'd15) cycle <= cycle + 4'd1;
  end

  always_ff @(posedge clk) begin
    address <= ((int'(cycle) < BOUNDARY) ? first_base : second_base) + 10'(cycle);
  end

  // The tile buffer bit is the same in every lane, so each lane takes it into
  // a kept copy. Plain registers were merged by yosys into one chain whose
  // last stage addressed the tile RAMs of all lanes.
  logic first_buffer;

  l1t_copy_reg #(
    .WIDTH (1)
  ) buffer_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      (tile_buffer),
    .q      (first_buffer)
  );

  // lookup owner and tile buffer, carried down the lane
  logic [5:0][2:0] owner;
  logic            lookup_buffer;

  always_ff @(posedge clk) begin
    owner[0] <= {cycle == 4'd0, SECOND_LOOKUPS[cycle], FIRST_LOOKUPS[cycle]};
    owner[5:1] <= owner[4:0];
    lookup_buffer <= first_buffer;
  end

  // map store
  logic [7:0] entry;

  l1t_table_ram #(
    .ADDRESS_BITS (10),
    .WIDTH        (8),
    .IDENTITY     (1'b0)
  ) map_store (
    .clk             (clk),
    .read_address    (address),
    .read_data       (entry),
    .host_clk        (host_clk),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data)
  );

  // tile hit count and ring flag
  logic [4:0] value;

  l1t_tile_select tile_select (
    .clk           (clk),
    .write         (tile_write),
    .write_address (tile_write_address),
    .write_row     (tile_write_row),
    .buffer        (lookup_buffer),
    .entry         (entry),
    .value         (value)
  );

  // Partial sums. The terms and the restart are registered first, so that
  // each carry chain adds two local registers and the restart selects after
  // the chain. A term formed in front of the chain was placed far from it.
  // The term registers are plain kept flip-flops with the owner mask in a
  // LUT, because as registers reset by the owner they had a set/reset net of
  // their own, and the legalizer scattered them away from their chain.
  logic [3:0] first_term;
  logic       first_flag;
  logic [3:0] second_term;
  logic       second_flag;
  logic       restart;

  l1t_copy_reg #(
    .WIDTH (6)
  ) first_registers (
    .clk    (clk),
    .enable (1'b1),
    .d      ({owner[5][0] ? value[3:0] : 4'd0, owner[5][0] && value[4], owner[5][2]}),
    .q      ({first_term, first_flag, restart})
  );

  // A lane without lookups of a second candidate keeps no second registers,
  // so that synthesis still removes its second sums.
  if (SECOND_LOOKUPS != 16'd0) begin : second_used
    l1t_copy_reg #(
      .WIDTH (5)
    ) second_registers (
      .clk    (clk),
      .enable (1'b1),
      .d      ({owner[5][1] ? value[3:0] : 4'd0, owner[5][1] && value[4]}),
      .q      ({second_term, second_flag})
    );
  end else begin : second_unused
    assign second_term = 4'd0;
    assign second_flag = 1'b0;
  end

  always_ff @(posedge clk) begin
    first_hit   <= restart ? 8'(first_term)  : first_hit + 8'(first_term);
    first_ring  <= restart ? 4'(first_flag)  : first_ring + 4'(first_flag);
    second_hit  <= restart ? 8'(second_term) : second_hit + 8'(second_term);
    second_ring <= restart ? 4'(second_flag) : second_ring + 4'(second_flag);
  end

endmodule
