// Ring flags from the 2 x 2 block sums of the tile hit counts
module l1t_ring_flags (
  input  logic            clk,
  input  logic [479:0]    tiles,
  input  logic [8:0][5:0] ring_block_threshold,
  output logic [119:0]    flags
);

  logic [593:0] block_sum;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 9; r++) begin
      for (int c = 0; c < 11; c++) begin
        block_sum[6 * (11 * r + c) +: 6] <= 6'(tiles[4 * (12 * r + c) +: 4]) + 6'(tiles[4 * (12 * r + c + 1) +: 4])
                         + 6'(tiles[4 * (12 * r + c + 12) +: 4]) + 6'(tiles[4 * (12 * r + c + 13) +: 4]);
      end
    end
  end

  // A tile is flagged by any passing block that contains it. Each block row
  // compares against its own copy of the threshold.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 10; r++) begin
      for (int c = 0; c < 12; c++) begin
        logic flagged;
        flagged = 1'b0;
        for (int u = 0; u < 2; u++) begin
          for (int v = 0; v < 2; v++) begin
            if (r - u >= 0 && r - u < 9 && c - v >= 0 && c - v < 11
                && block_sum[6 * (11 * (r - u) + c - v) +: 6] >= ring_block_threshold[r - u])
              flagged = 1'b1;
          end
        end
        flags[12 * r + c] <= flagged;
      end
    end
  end

endmodule
