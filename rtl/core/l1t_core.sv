// Processing core: linearization, cluster finder and sort, ring flags, map
// gather and coincidence for one crossing every 12 cycles. Every stage starts
// from a tap of one delay line on in_start and holds its result for a crossing,
// so the next stage may sample it anywhere in that window. The results leave
// exactly CORE_LATENCY cycles after in_start in every variant.
module l1t_core #(
  parameter int K = 8,
  parameter int S = 32,
  parameter int TWO_ELECTRON = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_start,
  input  logic [1151:0] in_towers,
  input  logic [479:0]  in_tiles,
  input  logic [12:0]   cluster_threshold,
  input  logic [12:0]   electron_threshold,
  input  logic [9:0]    hit_threshold,
  input  logic [5:0]    ring_count_threshold,
  input  logic [5:0]    ring_block_threshold,
  output logic          out_start,
  output logic [15:0]   out_valid,
  output logic [15:0]   out_electron,
  output logic [111:0]  out_window,
  output logic [207:0]  out_energy,
  output logic [159:0]  out_hit,
  output logic [95:0]   out_ring,
  output logic [1:0]    out_electron_count,
  output logic [31:0]   core_config,

  input  logic          host_clk,
  input  logic          host_rst,
  input  logic          host_lin_write,
  input  logic          host_map_write,
  input  logic          host_read,
  input  logic          host_read_map,
  input  logic [14:0]   host_address,
  input  logic [31:0]   host_write_data,
  output logic [31:0]   host_read_data
);

  localparam int CORE_LATENCY = 72;

  // Stage start cycles, counted from in_start at the port. Each window in the
  // notes is where the previous stage holds the value that the next one samples.
  localparam int FINDER_START     = 5;                   // first linearized row
  localparam int TILE_LOAD        = 7;                   // tiles 1 to 12, flags 3 to 14
  localparam int SORT_START       = FINDER_START + 19;   // slots 23 to 26
  localparam int GATHER_START     = SORT_START + 14;     // positions 37 to 40
  localparam int CANDIDATE_HOLD   = GATHER_START + 12;
  localparam int COINCIDENCE_LOAD = GATHER_START + 23;   // sums 60 to 71, held candidates 51 to 62
  localparam int OUTPUT_LOAD      = CORE_LATENCY - 1;    // results 62 to 73, count 64 to 75

  initial begin
    if (K < 1 || K > 16 || S < 12 || S > 35 || K * S > 288)
      $fatal(1, "l1t_core: K = %0d and S = %0d are outside the gather", K, S);
  end

  assign core_config = {8'(CORE_LATENCY), 7'd0, TWO_ELECTRON != 0, 2'd0, 6'(S), 2'd0, 6'(K)};

  // input registers
  logic [1151:0] towers;
  logic [479:0]  tiles;
  logic [12:0]   cluster_limit;
  logic [12:0]   electron_limit;
  logic [9:0]    hit_limit;
  logic [5:0]    ring_count_limit;
  logic [5:0]    ring_block_limit;

  // The cluster threshold is taken once per crossing, because the finder
  // reads it over nine cycles and a change in Running must apply to whole crossings.
  always_ff @(posedge clk) begin
    if (in_start) begin
      towers        <= in_towers;
      tiles         <= in_tiles;
      cluster_limit <= cluster_threshold;
    end
    electron_limit   <= electron_threshold;
    hit_limit        <= hit_threshold;
    ring_count_limit <= ring_count_threshold;
    ring_block_limit <= ring_block_threshold;
  end

  // crossing timing, tap n is high n + 1 cycles after in_start
  logic [OUTPUT_LOAD-1:0] stage;
  logic [3:0]             phase;

  always_ff @(posedge clk) begin
    if (rst) stage <= '0;
    else     stage <= {stage[OUTPUT_LOAD-2:0], in_start};
  end

  always_ff @(posedge clk) begin
    if (in_start || phase == 4'd11) phase <= 4'd0;
    else                            phase <= phase + 4'd1;
  end

  // host port registers
  logic        lin_write;
  logic        map_write;
  logic        read_request;
  logic        read_map;
  logic [14:0] address;
  logic [31:0] write_data;
  logic [2:1]  read_pending;
  logic [2:1]  read_from_map;
  logic [31:0] lin_read_data;
  logic [31:0] map_read_data;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      lin_write    <= 1'b0;
      map_write    <= 1'b0;
      read_request <= 1'b0;
      read_pending <= '0;
    end else begin
      lin_write    <= host_lin_write;
      map_write    <= host_map_write;
      read_request <= host_read;
      read_pending <= {read_pending[1], read_request};
    end
    read_map      <= host_read_map;
    address       <= host_address;
    write_data    <= host_write_data;
    read_from_map <= {read_from_map[1], read_map};
    if (read_pending[2]) host_read_data <= read_from_map[2] ? map_read_data : lin_read_data;
  end

  // linearization
  logic [107:0] row_values;

  l1t_linearization linearization (
    .clk             (clk),
    .row             (phase),
    .towers          (towers),
    .row_values      (row_values),
    .host_clk        (host_clk),
    .host_write      (lin_write),
    .host_read       (read_request && !read_map),
    .host_address    (address),
    .host_write_data ({write_data[24:16], write_data[8:0]}),
    .host_read_data  (lin_read_data)
  );

  // cluster finder and sort
  logic [24:0]  slot_valid;
  logic [324:0] slot_energy;
  logic [174:0] slot_window;
  logic [15:0]  position_valid;
  logic [207:0] position_energy;
  logic [111:0] position_window;

  l1t_cluster_finder cluster_finder (
    .clk               (clk),
    .start             (stage[FINDER_START-1]),
    .row_values        (row_values),
    .cluster_threshold (cluster_limit),
    .slot_valid        (slot_valid),
    .slot_energy       (slot_energy),
    .slot_window       (slot_window)
  );

  l1t_candidate_sort #(
    .K (K)
  ) candidate_sort (
    .clk             (clk),
    .start           (stage[SORT_START-1]),
    .slot_valid      (slot_valid),
    .slot_energy     (slot_energy),
    .slot_window     (slot_window),
    .position_valid  (position_valid),
    .position_energy (position_energy),
    .position_window (position_window)
  );

  // ring flags and the tile table for the gather
  logic [119:0] flags;
  logic [599:0] tile_word;
  logic [599:0] tile_hold;
  logic [599:0] tile_table;

  l1t_ring_flags ring_flags (
    .clk                  (clk),
    .tiles                (tiles),
    .ring_block_threshold (ring_block_limit),
    .flags                (flags)
  );

  always_ff @(posedge clk) begin
    if (stage[TILE_LOAD-1]) begin
      for (int t = 0; t < 120; t++) tile_word[5 * t +: 5] <= {flags[t], tiles[4 * t +: 4]};
    end
    if (stage[TILE_LOAD+11]) tile_hold  <= tile_word;
    if (stage[TILE_LOAD+23]) tile_table <= tile_hold;
  end

  // gather
  logic [159:0] candidate_hit;
  logic [95:0]  candidate_ring;

  l1t_gather #(
    .K (K),
    .S (S)
  ) gather (
    .clk             (clk),
    .start           (stage[GATHER_START-1]),
    .position_window (position_window),
    .tile_word       (tile_table),
    .candidate_hit   (candidate_hit),
    .candidate_ring  (candidate_ring),
    .host_clk        (host_clk),
    .host_rst        (host_rst),
    .host_write      (map_write),
    .host_read       (read_request && read_map),
    .host_address    (address),
    .host_write_data (write_data),
    .host_read_data  (map_read_data)
  );

  // candidates held across the gather
  logic [15:0]  gathered_valid;
  logic [207:0] gathered_energy;
  logic [111:0] gathered_window;
  logic [15:0]  held_valid;
  logic [207:0] held_energy;
  logic [111:0] held_window;

  always_ff @(posedge clk) begin
    if (stage[GATHER_START-1]) begin
      gathered_valid  <= position_valid;
      gathered_energy <= position_energy;
      gathered_window <= position_window;
    end
    if (stage[CANDIDATE_HOLD-1]) begin
      held_valid  <= gathered_valid;
      held_energy <= gathered_energy;
      held_window <= gathered_window;
    end
  end

  // coincidence
  logic [15:0]  result_valid;
  logic [15:0]  result_electron;
  logic [111:0] result_window;
  logic [207:0] result_energy;
  logic [159:0] result_hit;
  logic [95:0]  result_ring;
  logic [1:0]   result_electron_count;

  l1t_coincidence #(
    .TWO_ELECTRON (TWO_ELECTRON)
  ) coincidence (
    .clk                  (clk),
    .load                 (stage[COINCIDENCE_LOAD-1]),
    .candidate_valid      (held_valid),
    .candidate_window     (held_window),
    .candidate_energy     (held_energy),
    .candidate_hit        (candidate_hit),
    .candidate_ring       (candidate_ring),
    .electron_threshold   (electron_limit),
    .hit_threshold        (hit_limit),
    .ring_count_threshold (ring_count_limit),
    .valid                (result_valid),
    .electron             (result_electron),
    .window               (result_window),
    .energy               (result_energy),
    .hit                  (result_hit),
    .ring                 (result_ring),
    .electron_count       (result_electron_count)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_start          <= 1'b0;
      out_valid          <= '0;
      out_electron       <= '0;
      out_window         <= '0;
      out_energy         <= '0;
      out_hit            <= '0;
      out_ring           <= '0;
      out_electron_count <= '0;
    end else begin
      out_start <= stage[OUTPUT_LOAD-1];
      if (stage[OUTPUT_LOAD-1]) begin
        out_valid          <= result_valid;
        out_electron       <= result_electron;
        out_window         <= result_window;
        out_energy         <= result_energy;
        out_hit            <= result_hit;
        out_ring           <= result_ring;
        out_electron_count <= result_electron_count;
      end
    end
  end

endmodule
