// Picks one tile's hit count and ring flag out of 120 in four register stages.
// The map entry is registered twice, the second time with its low tile bits
// copied once per output bit. Sixteen-way selects built from PFU muxes reduce
// each bit to eight groups, and an eight-way select finishes it. Synthesis
// would spend about 119 LUT4 per bit on the same select and put them in series.
module l1t_tile_select (
  input  logic         clk,
  input  logic [7:0]   entry,
  input  logic [599:0] tile_table,
  output logic [4:0]   value
);

  // The entry passes one register with no other load before it is copied,
  // because the block RAM clock-to-output delay leaves no room for logic or a
  // long route in the same cycle. The low tile bits are then copied per bit to
  // split their fan-out.
  (* keep *) logic [7:0]      entry_q;
  (* keep *) logic [4:0][3:0] select_low;
  logic [2:0] select_high;
  logic       entry_present;

  always_ff @(posedge clk) begin
    entry_q       <= entry;
    select_low    <= {5{entry_q[3:0]}};
    select_high   <= entry_q[6:4];
    entry_present <= entry_q[7];
  end

  // sixteen-way stage, tiles 16 g to 16 g + 15
  logic [4:0][7:0] group_value;
  logic [4:0][7:0] group_value_q;
  logic [2:0]      select_high_q;
  logic            entry_valid_q;

  for (genvar b = 0; b < 5; b++) begin : plane
    for (genvar g = 0; g < 7; g++) begin : group
      logic [15:0] data;

      for (genvar i = 0; i < 16; i++) begin : tile
        assign data[i] = tile_table[5 * (16 * g + i) + b];
      end

      l1t_mux16 group_select (
        .data   (data),
        .select (select_low[b]),
        .z      (group_value[b][g])
      );
    end

    // the last group holds tiles 112 to 119 only
    logic [7:0] last_data;

    for (genvar i = 0; i < 8; i++) begin : last_tile
      assign last_data[i] = tile_table[5 * (112 + i) + b];
    end

    l1t_mux8 last_select (
      .data   (last_data),
      .select (select_low[b][2:0]),
      .z      (group_value[b][7])
    );
  end

  always_ff @(posedge clk) begin
    group_value_q <= group_value;
    select_high_q <= select_high;
    entry_valid_q <= entry_present && !(select_high == 3'b111 && select_low[0][3]);
  end

  // eight-way stage
  logic [4:0] tile_value;

  for (genvar b = 0; b < 5; b++) begin : finish
    l1t_mux8 final_select (
      .data   (group_value_q[b]),
      .select (select_high_q),
      .z      (tile_value[b])
    );
  end

  always_ff @(posedge clk) value <= entry_valid_q ? tile_value : 5'd0;

endmodule
