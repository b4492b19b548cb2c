// Picks one tile's hit count and ring flag out of 120 in four register stages.
// The map entry is registered twice, the second time with its low tile bits
// copied once per output bit. Eight-way selects built from PFU muxes reduce
// each bit to fifteen groups, and two more eight-way selects and a LUT finish
// it. Every select fits in two slices, because a sixteen-way select takes a
// whole tile and the placer could only legalize those far from their loads.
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
  logic [4:0][2:0] select_low;
  logic [3:0] select_high;
  logic       entry_present;

  l1t_copy_reg #(
    .WIDTH (15)
  ) select_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      ({5{entry_q[2:0]}}),
    .q      (select_low)
  );

  always_ff @(posedge clk) begin
    entry_q       <= entry;
    select_high   <= entry_q[6:3];
    entry_present <= entry_q[7];
  end

  // eight-way stage, tiles 8 g to 8 g + 7
  logic [4:0][14:0] group_value;
  logic [4:0][14:0] group_value_q;
  logic [3:0]       select_high_q;
  logic             entry_valid_q;

  for (genvar b = 0; b < 5; b++) begin : plane
    for (genvar g = 0; g < 15; g++) begin : group
      logic [7:0] data;

      for (genvar i = 0; i < 8; i++) begin : tile
        assign data[i] = tile_table[5 * (8 * g + i) + b];
      end

      l1t_mux8 group_select (
        .data   (data),
        .select (select_low[b]),
        .z      (group_value[b][g])
      );
    end
  end

  always_ff @(posedge clk) begin
    group_value_q <= group_value;
    select_high_q <= select_high;
    entry_valid_q <= entry_present && select_high != 4'b1111;
  end

  // fifteen-way stage, groups 0 to 7 and 8 to 14
  logic [4:0] tile_value;

  for (genvar b = 0; b < 5; b++) begin : finish
    logic [1:0] half_value;

    l1t_mux8 low_select (
      .data   (group_value_q[b][7:0]),
      .select (select_high_q[2:0]),
      .z      (half_value[0])
    );

    l1t_mux8 high_select (
      .data   ({1'b0, group_value_q[b][14:8]}),
      .select (select_high_q[2:0]),
      .z      (half_value[1])
    );

    assign tile_value[b] = half_value[select_high_q[3]];
  end

  always_ff @(posedge clk) value <= entry_valid_q ? tile_value : 5'd0;

endmodule
