// Processing core: linearization, cluster finder and sort, ring flags, map
// gather and coincidence for one crossing every 12 cycles. Every stage starts
// from a tap of one delay line on in_start and holds its result for a crossing,
// so the next stage may sample it anywhere in that window. Every port passes
// through route stages, and the results leave exactly CORE_LATENCY cycles after
// in_start in every variant.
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

  localparam int INPUT_STAGES     = 2;
  localparam int CROSSING_STAGES  = 1;
  localparam int OUTPUT_STAGES    = 2;
  localparam int HOST_STAGES      = 1;
  localparam int PIPELINE_LATENCY = 72;
  localparam int CORE_LATENCY     = INPUT_STAGES + PIPELINE_LATENCY + OUTPUT_STAGES;

  // Stage start cycles, counted from start, the in_start after the input route
  // stages. Each window in the notes is where the previous stage holds the
  // value that the next one samples.
  localparam int FINDER_START     = 6;                   // first linearized row
  localparam int TILE_LOAD        = 7;                   // tiles 1 to 12, flags 3 to 14
  localparam int SORT_START       = FINDER_START + 19;   // slots 25 to 28
  localparam int GATHER_START     = SORT_START + 15;     // positions 40 to 43
  localparam int CANDIDATE_HOLD   = GATHER_START + 12;
  localparam int COINCIDENCE_LOAD = GATHER_START + 23;   // sums 63 to 74, held candidates 53 to 64
  localparam int OUTPUT_LOAD      = PIPELINE_LATENCY - 1; // results 64 to 75, count 66 to 77

  initial begin
    if (K < 1 || K > 16 || S < 12 || S > 35 || K * S > 288)
      $fatal(1, "l1t_core: K = %0d and S = %0d are outside the gather", K, S);
  end

  assign core_config = {8'(CORE_LATENCY), 7'd0, TWO_ELECTRON != 0, 2'd0, 6'(S), 2'd0, 6'(K)};

  // input route stages
  // The shell is locked at the die edges and the core sits in the middle, so
  // every input crosses plain flip-flops without reset or enable that the
  // placer can put anywhere along the route. The crossing takes one route
  // stage fewer than the start: the shell holds it for 12 cycles, so it is
  // still the same crossing when the tower and tile registers load it at
  // start, and those registers are the second flip-flop on its route. A
  // second route stage of 1,632 flip-flops left the forward netlist too full
  // for the placer in the holes of the locked shell.
  localparam int INPUT_WIDTH    = 1 + 48;
  localparam int CROSSING_WIDTH = 1152 + 480;
  localparam int HOST_WIDTH     = 1 + 4 + 15 + 32;

  logic [INPUT_STAGES-1:0][INPUT_WIDTH-1:0]       input_route;
  logic [CROSSING_STAGES-1:0][CROSSING_WIDTH-1:0] crossing_route;
  logic [HOST_STAGES-1:0][HOST_WIDTH-1:0]         host_route;
  logic                                     reset;
  logic                                     start;
  logic [1151:0]                            arrived_towers;
  logic [479:0]                             arrived_tiles;
  logic [12:0]                              arrived_cluster_threshold;
  logic [12:0]                              arrived_electron_threshold;
  logic [9:0]                               arrived_hit_threshold;
  logic [5:0]                               arrived_ring_count_threshold;
  logic [5:0]                               arrived_ring_block_threshold;
  logic                                     arrived_host_rst;
  logic                                     arrived_lin_write;
  logic                                     arrived_map_write;
  logic                                     arrived_read;
  logic                                     arrived_read_map;
  logic [14:0]                              arrived_address;
  logic [31:0]                              arrived_write_data;

  always_ff @(posedge clk) begin
    input_route[0] <= {in_start, cluster_threshold, electron_threshold,
                       hit_threshold, ring_count_threshold, ring_block_threshold};
    for (int i = 1; i < INPUT_STAGES; i++) input_route[i] <= input_route[i-1];
    crossing_route[0] <= {in_towers, in_tiles};
    for (int i = 1; i < CROSSING_STAGES; i++) crossing_route[i] <= crossing_route[i-1];
  end

  assign {start, arrived_cluster_threshold, arrived_electron_threshold, arrived_hit_threshold,
          arrived_ring_count_threshold, arrived_ring_block_threshold} = input_route[INPUT_STAGES-1];
  assign {arrived_towers, arrived_tiles} = crossing_route[CROSSING_STAGES-1];

  // The processing reset takes one route stage, not two. Results already in the
  // output route stages then reach the shell in the first four cycles of a
  // reset, which the shell always holds for at least four cycles.
  always_ff @(posedge clk) reset <= rst;

  // Kept copies of the reset register for the tap trees, one per tap and one
  // for the tile taps, each loaded from rst in the same cycle as reset. The
  // reset register alone reached some 180 loads across the die.
  localparam int TAPS = 4;

  logic [TAPS-1:0] tap_reset;
  logic            tile_reset;

  l1t_copy_reg #(
    .WIDTH (TAPS + 1)
  ) reset_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({(TAPS + 1){rst}}),
    .q      ({tap_reset, tile_reset})
  );

  always_ff @(posedge host_clk) begin
    host_route[0] <= {host_rst, host_lin_write, host_map_write, host_read, host_read_map,
                      host_address, host_write_data};
    for (int i = 1; i < HOST_STAGES; i++) host_route[i] <= host_route[i-1];
  end

  assign {arrived_host_rst, arrived_lin_write, arrived_map_write, arrived_read, arrived_read_map,
          arrived_address, arrived_write_data} = host_route[HOST_STAGES-1];

  // input registers
  localparam int BLOCK_ROWS = 9;
  localparam int GROUPS     = 4;

  logic [1151:0]              towers;
  logic [479:0]               tiles;
  logic [116:0]               cluster_limit;
  logic [GROUPS-1:0][12:0]    electron_limit;
  logic [GROUPS-1:0][9:0]     hit_limit;
  logic [GROUPS-1:0][5:0]     ring_count_limit;
  logic [BLOCK_ROWS-1:0][5:0] ring_block_limit;

  // The crossing is taken with a tree of start copies. Lead copies load
  // in_start beside the route stage, and each loads the copies of a few
  // groups, one per four towers of a table RAM and one per row of twelve
  // tiles, so that every enable drives 32 or 48 flip-flops next to the loads
  // of its bits. The cluster threshold is taken once per crossing too,
  // because the finder reads it over nine cycles and a change in Running must
  // apply to whole crossings.
  localparam int LEADS        = 8;
  localparam int TABLE_RAMS   = 18;
  localparam int TOWER_GROUPS = 2 * TABLE_RAMS;
  localparam int TILE_ROWS    = 10;

  // group of tower t, 2 j for the first four towers of table RAM j and
  // 2 j + 1 for the other four
  function automatic int tower_group(input int t);
    int ram;
    int rank;
    ram  = (6 * (t / 12) + t % 12) % TABLE_RAMS;
    rank = 0;
    for (int u = 0; u < t; u++) begin
      if ((6 * (u / 12) + u % 12) % TABLE_RAMS == ram) rank++;
    end
    return 2 * ram + rank / 4;
  endfunction

  logic [LEADS-1:0]        start_lead;
  logic [TOWER_GROUPS-1:0] tower_load;
  logic [TILE_ROWS-1:0]    tile_row_load;
  logic [TABLE_RAMS-1:0]   table_start;

  l1t_copy_reg #(
    .WIDTH (LEADS)
  ) start_leads (
    .clk    (clk),
    .enable (1'b1),
    .d      ({LEADS{in_start}}),
    .q      (start_lead)
  );

  // leads 0 to 5 serve three table RAMs each, 6 and 7 five tile rows each
  for (genvar j = 0; j < TABLE_RAMS; j++) begin : table_lead
    assign table_start[j] = start_lead[j / 3];
  end

  for (genvar g = 0; g < TOWER_GROUPS; g++) begin : tower_copy
    l1t_copy_reg #(
      .WIDTH (1)
    ) load_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      (table_start[g / 2]),
      .q      (tower_load[g])
    );
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : tile_copy
    l1t_copy_reg #(
      .WIDTH (1)
    ) load_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      (start_lead[6 + row / 5]),
      .q      (tile_row_load[row])
    );
  end

  for (genvar t = 0; t < 144; t++) begin : tower_input
    always_ff @(posedge clk) begin
      if (tower_load[tower_group(t)]) towers[8 * t +: 8] <= arrived_towers[8 * t +: 8];
    end
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : tile_input
    always_ff @(posedge clk) begin
      if (tile_row_load[row]) tiles[48 * row +: 48] <= arrived_tiles[48 * row +: 48];
    end
  end

  // The cluster threshold is loaded once per window column of the finder.
  l1t_copy_reg #(
    .WIDTH      (9 * 13),
    .USE_ENABLE (1)
  ) cluster_limit_copies (
    .clk    (clk),
    .enable (start),
    .d      ({9{arrived_cluster_threshold}}),
    .q      (cluster_limit)
  );

  // The other limits are kept copies, one per row of ring blocks and one per
  // group of four candidates, each placed among its comparators.
  l1t_copy_reg #(
    .WIDTH (GROUPS * 29 + BLOCK_ROWS * 6)
  ) limit_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({{GROUPS{arrived_electron_threshold}}, {GROUPS{arrived_hit_threshold}},
              {GROUPS{arrived_ring_count_threshold}}, {BLOCK_ROWS{arrived_ring_block_threshold}}}),
    .q      ({electron_limit, hit_limit, ring_count_limit, ring_block_limit})
  );

  // crossing timing, tap n is high n + 1 cycles after start
  logic [OUTPUT_LOAD-1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) stage <= '0;
    else       stage <= {stage[OUTPUT_LOAD-2:0], start};
  end

  // Taps that load whole candidate vectors, and the reset of the output
  // registers, are kept copies with one per candidate position. The copies of
  // a tap are a tree: four lead copies take the tap two before its own with
  // the reset applied, and each lead loads four position copies, again with
  // the reset applied, so each copy is high in exactly the cycles of its tap.
  // A single stage register drove all 16 copies across the die. The reset
  // copies load rst in the same cycle as reset and are released with it.
  logic [TAPS-1:0][3:0]  tap_lead;
  logic [TAPS-1:0][15:0] tap_load;
  logic [15:0]           gather_load;
  logic [15:0]           hold_load;
  logic [15:0]           coincidence_load;
  logic [15:0]           output_load;
  logic [15:0]           output_reset;

  l1t_copy_reg #(
    .WIDTH (TAPS * 4)
  ) tap_leads (
    .clk    (clk),
    .enable (1'b1),
    .d      ({{4{stage[GATHER_START-3] && !tap_reset[3]}}, {4{stage[CANDIDATE_HOLD-3] && !tap_reset[2]}},
              {4{stage[COINCIDENCE_LOAD-3] && !tap_reset[1]}}, {4{stage[OUTPUT_LOAD-3] && !tap_reset[0]}}}),
    .q      (tap_lead)
  );

  logic [TAPS-1:0][15:0] tap_next;

  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_tree
    for (genvar k = 0; k < 16; k++) begin : position
      assign tap_next[tap][k] = tap_lead[tap][k / 4] && !tap_reset[tap];
    end
  end

  l1t_copy_reg #(
    .WIDTH (TAPS * 16 + 16)
  ) tap_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({tap_next, {16{rst}}}),
    .q      ({tap_load, output_reset})
  );

  assign {gather_load, hold_load, coincidence_load, output_load} = tap_load;

  // host port registers
  // The linearization copies the request and the map port decodes the
  // address straight from the route stage, so only the map strobes and the
  // write data are registered here. A read answer leaves through the kept
  // read register, loaded with the linearization or map word in the cycle
  // the linearization word is ready.
  logic        map_write;
  logic        read_request;
  logic        read_map;
  logic [31:0] write_data;
  logic [3:1]  read_pending;
  logic [3:1]  read_from_map;
  logic [31:0] lin_read_data;
  logic [31:0] map_read_data;
  logic [31:0] map_answer;

  always_ff @(posedge host_clk) begin
    if (arrived_host_rst) begin
      map_write    <= 1'b0;
      read_request <= 1'b0;
      read_pending <= '0;
    end else begin
      map_write    <= arrived_map_write;
      read_request <= arrived_read;
      read_pending <= {read_pending[2:1], read_request};
    end
    read_map      <= arrived_read_map;
    write_data    <= arrived_write_data;
    read_from_map <= {read_from_map[2:1], read_map};
    map_answer    <= map_read_data;
  end

  l1t_copy_reg #(
    .WIDTH      (32),
    .USE_ENABLE (1'b1)
  ) host_read_copy (
    .clk    (host_clk),
    .enable (read_pending[3]),
    .d      (read_from_map[3] ? map_answer : lin_read_data),
    .q      (host_read_data)
  );

  // linearization
  logic [107:0] row_values;

  l1t_linearization linearization (
    .clk             (clk),
    .start           (start),
    .start_next      (table_start),
    .towers          (towers),
    .row_values      (row_values),
    .host_clk        (host_clk),
    .host_write      (arrived_lin_write && !arrived_host_rst),
    .host_read       (arrived_read && !arrived_read_map && !arrived_host_rst),
    .host_address    (arrived_address),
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
    .start_ahead     (stage[SORT_START-2] && !reset),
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

  l1t_ring_flags ring_flags (
    .clk                  (clk),
    .tiles                (tiles),
    .ring_block_threshold (ring_block_limit),
    .flags                (flags)
  );

  // the two tile taps, copied per row of twelve tiles
  logic [9:0] tile_word_load;
  logic [9:0] tile_hold_load;

  l1t_copy_reg #(
    .WIDTH (20)
  ) tile_tap_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({{10{stage[TILE_LOAD-2] && !tile_reset}}, {10{stage[TILE_LOAD+10] && !tile_reset}}}),
    .q      ({tile_word_load, tile_hold_load})
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 10; row++) begin
      if (tile_word_load[row]) begin
        for (int t = 12 * row; t < 12 * row + 12; t++) tile_word[5 * t +: 5] <= {flags[t], tiles[4 * t +: 4]};
      end
      if (tile_hold_load[row]) tile_hold[60 * row +: 60] <= tile_word[60 * row +: 60];
    end
  end

  // gather
  // The gather's tile load is kept once per row of 80 table bits, each copy
  // taken from the tap before its own with the reset applied.
  logic [159:0] candidate_hit;
  logic [95:0]  candidate_ring;
  logic [7:0]   tile_load;

  l1t_copy_reg #(
    .WIDTH (8)
  ) tile_load_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({8{stage[TILE_LOAD+22] && !tile_reset}}),
    .q      (tile_load)
  );

  l1t_gather #(
    .K (K),
    .S (S)
  ) gather (
    .clk                (clk),
    .reset              (reset),
    .start              (stage[GATHER_START-1]),
    .position_window    (position_window),
    .tile_load          (tile_load),
    .tile_word          (tile_hold),
    .candidate_hit      (candidate_hit),
    .candidate_ring     (candidate_ring),
    .host_clk           (host_clk),
    .host_rst           (arrived_host_rst),
    .host_write         (map_write),
    .host_read          (read_request && read_map),
    .host_address_ahead (arrived_address),
    .host_write_data    (write_data),
    .host_read_data     (map_read_data)
  );

  // candidates held across the gather
  logic [15:0]  gathered_valid;
  logic [207:0] gathered_energy;
  logic [111:0] gathered_window;
  logic [15:0]  held_valid;
  logic [207:0] held_energy;
  logic [111:0] held_window;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (gather_load[k]) begin
        gathered_valid[k]             <= position_valid[k];
        gathered_energy[13 * k +: 13] <= position_energy[13 * k +: 13];
        gathered_window[7 * k +: 7]   <= position_window[7 * k +: 7];
      end
      if (hold_load[k]) begin
        held_valid[k]             <= gathered_valid[k];
        held_energy[13 * k +: 13] <= gathered_energy[13 * k +: 13];
        held_window[7 * k +: 7]   <= gathered_window[7 * k +: 7];
      end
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
    .load                 (coincidence_load),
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
  logic         final_start;
  logic [15:0]  final_valid;
  logic [15:0]  final_electron;
  logic [111:0] final_window;
  logic [207:0] final_energy;
  logic [159:0] final_hit;
  logic [95:0]  final_ring;
  logic [1:0]   final_electron_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_start          <= 1'b0;
      final_electron_count <= '0;
    end else begin
      final_start <= stage[OUTPUT_LOAD-1];
      if (stage[OUTPUT_LOAD-1]) final_electron_count <= result_electron_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (output_reset[k]) begin
        final_valid[k]             <= 1'b0;
        final_electron[k]          <= 1'b0;
        final_window[7 * k +: 7]   <= '0;
        final_energy[13 * k +: 13] <= '0;
        final_hit[10 * k +: 10]    <= '0;
        final_ring[6 * k +: 6]     <= '0;
      end else if (output_load[k]) begin
        final_valid[k]             <= result_valid[k];
        final_electron[k]          <= result_electron[k];
        final_window[7 * k +: 7]   <= result_window[7 * k +: 7];
        final_energy[13 * k +: 13] <= result_energy[13 * k +: 13];
        final_hit[10 * k +: 10]    <= result_hit[10 * k +: 10];
        final_ring[6 * k +: 6]     <= result_ring[6 * k +: 6];
      end
    end
  end

  // output route stages
  // The last stage is a kept flip-flop. Positions K to 15 are constant in a
  // variant with fewer than 16 candidates, and without it the shell register
  // behind such a bit would be fed by a constant in one variant and by a
  // flip-flop in another.
  localparam int OUTPUT_WIDTH = 1 + 16 + 16 + 112 + 208 + 160 + 96 + 2;

  logic [OUTPUT_STAGES-2:0][OUTPUT_WIDTH-1:0] output_route;

  always_ff @(posedge clk) begin
    output_route[0] <= {final_start, final_valid, final_electron, final_window, final_energy,
                        final_hit, final_ring, final_electron_count};
    for (int i = 1; i < OUTPUT_STAGES - 1; i++) output_route[i] <= output_route[i-1];
  end

  l1t_copy_reg #(
    .WIDTH (OUTPUT_WIDTH)
  ) output_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      (output_route[OUTPUT_STAGES-2]),
    .q      ({out_start, out_valid, out_electron, out_window, out_energy, out_hit, out_ring,
           out_electron_count})
  );

endmodule
