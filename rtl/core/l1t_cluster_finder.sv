// Window sums, local maxima and the 25 candidate slots, folded over the crossing.
// Every linearized row adds its horizontal 4-sums and 2-sums to short vertical
// sums, which give one row of nine windows per cycle. A window row is tested for
// maxima once the centre sums of the row below are compared, and the maximum of
// each 2 x 2 block of windows is written into its candidate slot a cycle later.
// The cluster threshold comes as one copy per window column.
module l1t_cluster_finder (
  input  logic         clk,
  input  logic         start,
  input  logic [107:0] row_values,
  input  logic [116:0] cluster_threshold,
  output logic [24:0]  slot_valid,
  output logic [324:0] slot_energy,
  output logic [174:0] slot_window
);

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (start || step == 4'd11) step <= start ? 4'd1 : 4'd0;
    else                        step <= step + 4'd1;
  end

  // horizontal and vertical sums
  logic [8:0][10:0] four_sum;
  logic [8:0][10:0] four_sum_previous;
  logic [8:0][9:0]  two_sum;
  logic [8:0][9:0]  two_sum_previous;
  logic [8:0][11:0] pair_sum;
  logic [8:0][11:0] pair_sum_1;
  logic [8:0][11:0] pair_sum_2;
  logic [8:0][10:0] centre_sum;
  logic [8:0][10:0] centre_sum_1;
  logic [8:0][10:0] centre;
  logic [8:0][10:0] centre_above;
  logic [8:0]       centre_empty;
  logic [8:0][12:0] energy;
  logic [8:0][12:0] energy_1;
  logic [8:0][12:0] energy_2;

  for (genvar j = 0; j < 9; j++) begin : window_column
    always_ff @(posedge clk) begin
      four_sum[j] <= 11'(row_values[9 * j +: 9]) + 11'(row_values[9 * (j + 1) +: 9])
                   + 11'(row_values[9 * (j + 2) +: 9]) + 11'(row_values[9 * (j + 3) +: 9]);
      two_sum[j]  <= 10'(row_values[9 * (j + 1) +: 9]) + 10'(row_values[9 * (j + 2) +: 9]);

      pair_sum[j]   <= 12'(four_sum_previous[j]) + 12'(four_sum[j]);
      centre_sum[j] <= 11'(two_sum_previous[j]) + 11'(two_sum[j]);
      energy[j]     <= 13'(pair_sum_2[j]) + 13'(pair_sum[j]);
    end
  end

  always_ff @(posedge clk) begin
    four_sum_previous <= four_sum;
    two_sum_previous  <= two_sum;
    pair_sum_1        <= pair_sum;
    pair_sum_2        <= pair_sum_1;
    centre_sum_1      <= centre_sum;
    centre            <= centre_sum_1;
    centre_above      <= centre;
    for (int j = 0; j < 9; j++) centre_empty[j] <= centre_above[j] == '0;
    energy_1          <= energy;
    energy_2          <= energy_1;
  end

  // Centre comparisons between a window row and the row below, bit 3 j + d + 1
  // for the lower window j + d. Each pair is compared once and read from both sides.
  logic [25:1] below;
  logic [25:1] below_previous;
  logic [7:0]  right;
  logic [7:0]  right_previous;

  for (genvar j = 0; j < 9; j++) begin : compare_column
    for (genvar d = -1; d <= 1; d++) begin : offset
      if (j + d >= 0 && j + d <= 8) begin : present
        always_ff @(posedge clk) below[3 * j + d + 1] <= centre_above[j] >= centre[j + d];
      end
    end

    if (j < 8) begin : neighbour
      always_ff @(posedge clk) right[j] <= centre[j] >= centre[j + 1];
    end
  end

  always_ff @(posedge clk) begin
    below_previous <= below;
    right_previous <= right;
  end

  // local maxima of one window row
  logic [3:0]       test_row;
  logic             test_active;
  logic [8:0]       maximum;
  logic [8:0][12:0] maximum_energy;
  logic [3:0]       maximum_row;

  always_ff @(posedge clk) begin
    logic [3:0] row;
    row = (step >= 4'd7) ? step - 4'd7 : step + 4'd5;
    test_row    <= row;
    test_active <= row <= 4'd8;
  end

  for (genvar j = 0; j < 9; j++) begin : test_column
    logic [7:0] beats;

    for (genvar d = -1; d <= 1; d++) begin : offset
      if (j + d >= 0 && j + d <= 8) begin : present
        assign beats[d + 1] = test_row == 4'd0 || !below_previous[3 * (j + d) + 1 - d];
        assign beats[d + 4] = test_row == 4'd8 || below[3 * j + d + 1];
      end else begin : absent
        assign beats[d + 1] = 1'b1;
        assign beats[d + 4] = 1'b1;
      end
    end

    if (j > 0) begin : left_neighbour
      assign beats[6] = !right_previous[j - 1];
    end else begin : left_edge
      assign beats[6] = 1'b1;
    end

    if (j < 8) begin : right_neighbour
      assign beats[7] = right_previous[j];
    end else begin : right_edge
      assign beats[7] = 1'b1;
    end

    // An empty centre is never a maximum, or window 0 would win every tie of
    // zero centre sums on its index.
    always_ff @(posedge clk) maximum[j] <= energy_2[j] >= cluster_threshold[13 * j +: 13] && !centre_empty[j] && &beats;
  end

  always_ff @(posedge clk) begin
    maximum_energy <= energy_2;
    maximum_row    <= test_row;
  end

  // The slot row that a window row writes, and whether it is the odd one of
  // its pair, are kept copies with one per slot and one per slot column,
  // decoded a cycle ahead from the test row. The row compare with the active
  // flag put two levels and a route before the enables of all 25 slots.
  logic [4:0][4:0] slot_row_write;
  logic [4:0]      odd_row;
  logic [4:0][4:0] slot_row_next;

  for (genvar a = 0; a < 5; a++) begin : slot_row_decode
    for (genvar b = 0; b < 5; b++) begin : slot
      assign slot_row_next[a][b] = test_active && test_row[3:1] == 3'(a);
    end
  end

  l1t_copy_reg #(
    .WIDTH (25 + 5)
  ) slot_select (
    .clk    (clk),
    .enable (1'b1),
    .d      ({slot_row_next, {5{test_row[0]}}}),
    .q      ({slot_row_write, odd_row})
  );

  // candidate slots, two window rows per slot row
  // Each slot column registers its hit with the hit's energy and window, and
  // each slot its own write enable, so that the 25 slots load from flip-flops
  // a cycle later. The hit, its enable and a route across the slots in front
  // of the enables of 21 flip-flops per slot took 7.6 ns of routing.
  logic [6:0]       row_base;
  logic [4:0]       column_hit;
  logic [4:0][12:0] column_energy;
  logic [4:0][6:0]  column_window;
  logic [4:0][4:0]  slot_load;

  assign row_base = {maximum_row, 3'd0} + 7'(maximum_row);

  for (genvar b = 0; b < 5; b++) begin : slot_column
    logic        hit;
    logic [12:0] hit_energy;
    logic [6:0]  hit_window;

    if (b < 4) begin : pair
      assign hit        = maximum[2 * b] || maximum[2 * b + 1];
      assign hit_energy = maximum[2 * b] ? maximum_energy[2 * b] : maximum_energy[2 * b + 1];
      assign hit_window = row_base + (maximum[2 * b] ? 7'(2 * b) : 7'(2 * b + 1));
    end else begin : single
      assign hit        = maximum[8];
      assign hit_energy = maximum_energy[8];
      assign hit_window = row_base + 7'd8;
    end

    always_ff @(posedge clk) begin
      column_hit[b]    <= hit;
      column_energy[b] <= hit_energy;
      column_window[b] <= hit_window;
    end

    for (genvar a = 0; a < 5; a++) begin : slot_row
      always_ff @(posedge clk) slot_load[a][b] <= slot_row_write[a][b] && (!odd_row[b] || hit);

      always_ff @(posedge clk) begin
        if (slot_load[a][b]) begin
          slot_valid[5 * a + b]               <= column_hit[b];
          slot_energy[13 * (5 * a + b) +: 13] <= column_energy[b];
          slot_window[7 * (5 * a + b) +: 7]   <= column_window[b];
        end
      end
    end
  end

endmodule
