// Map gather over 24 lanes, every lane doing one lookup per cycle. Lookup
// p = k S + s of candidate k runs on lane p div 12 in cycle p mod 12, so a lane
// serves at most two candidates and a fixed adder tree joins the partial sums of
// each candidate. Every lane keeps its own copy of the tile table in LUT RAM,
// written row by row before the crossing's lookups start. A host map word is
// written slot by slot into every lane that holds the slot.
module l1t_gather #(
  parameter int K = 8,
  parameter int S = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [111:0] position_window,
  input  logic [7:0]   tile_load,
  input  logic [599:0] tile_word,
  output logic [159:0] candidate_hit,
  output logic [95:0]  candidate_ring,

  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         host_write,
  input  logic         host_read,
  input  logic [14:0]  host_address_ahead,
  input  logic [31:0]  host_write_data,
  output logic [31:0]  host_read_data
);

  localparam int LANES = 24;
  localparam int GROUP_LANES = 6;
  localparam int GROUPS = LANES / GROUP_LANES;

  function automatic int first_lane(input int candidate);
    return candidate * S / 12;
  endfunction

  function automatic int last_lane(input int candidate);
    return (candidate * S + S - 1) / 12;
  endfunction

  // lookup cycle of every slot in one lane, {held, cycle}
  function automatic logic [319:0] slot_cycles(input int lane);
    logic [319:0] cycles;
    cycles = '0;
    for (int c = 0; c < 12; c++) begin
      if (12 * lane + c < K * S) cycles[5 * ((12 * lane + c) % S) +: 5] = {1'b1, 4'(c)};
    end
    return cycles;
  endfunction

  // candidate windows as map base addresses
  logic [15:0][9:0] base;

  for (genvar k = 0; k < 16; k++) begin : candidate_base
    logic [6:0] window;

    assign window = position_window[7 * k +: 7];

    always_ff @(posedge clk) begin
      if (start) base[k] <= {window, 3'd0} + {1'b0, window, 2'd0};
    end
  end

  // Tile rows, one per cycle from the cycle after tile_load. Row r holds tiles
  // 16 r to 16 r + 15 and goes into the buffer of its crossing.
  logic [599:0] tile_rows;
  logic [2:0]   row;
  logic         row_write;
  logic         write_buffer;
  logic         read_buffer;

  // Every row of the shift takes its own copy of tile_load, as a single
  // register drove all 600 bits.
  logic [599:0] tile_shifted;

  assign tile_shifted = {80'd0, tile_rows[599:80]};

  for (genvar g = 0; g < 8; g++) begin : tile_row
    localparam int LOW  = 80 * g;
    localparam int BITS = (g < 7) ? 80 : 600 - 80 * 7;

    logic [BITS-1:0] bits;

    always_ff @(posedge clk) begin
      if (tile_load[g]) bits <= tile_word[LOW +: BITS];
      else              bits <= tile_shifted[LOW +: BITS];
    end

    assign tile_rows[LOW +: BITS] = bits;
  end

  always_ff @(posedge clk) begin
    if (tile_load[0]) begin
      row       <= 3'd0;
      row_write <= 1'b1;
    end else begin
      row       <= row + 3'd1;
      if (row == 3'd7) row_write <= 1'b0;
    end
  end

  // The buffer bit is reset, so a four-state run does not carry an unknown
  // bit into every read address.
  always_ff @(posedge clk) begin
    if (reset)          write_buffer <= 1'b0;
    else if (tile_load[0]) write_buffer <= !write_buffer;
    if (start) read_buffer <= write_buffer;
  end

  // Every group of lanes gets its own copy of the row, and every lane its
  // own copy of the write address and enable.
  logic [GROUPS-1:0][79:0] row_copy;

  for (genvar g = 0; g < GROUPS; g++) begin : tile_group
    l1t_copy_reg #(
      .WIDTH (80)
    ) row_copy_reg (
      .clk    (clk),
      .enable (1'b1),
      .d      (tile_rows[79:0]),
      .q      (row_copy[g])
    );
  end

  // host map port
  logic        writing;
  logic [1:0]  write_step;
  logic [3:0]  write_group;
  logic [8:0]  write_base;
  logic [31:0] write_data;
  logic [7:0]  write_byte;
  logic [6:0]  host_window;
  logic [3:0]  host_group;
  logic [8:0]  window_base;
  logic [8:0]  read_base;
  logic [8:0]  read_next;
  logic        in_range;
  logic        read_second;
  logic        read_in_range;
  logic        read_in_range_last;
  logic [3:0]  read_group;
  logic [3:0]  read_group_last;
  logic [15:0] read_first_pair;

  // The address comes a cycle ahead of the strobes and is decoded into
  // registers, so that no adder sits between a register and a map store.
  assign host_window = host_address_ahead[10:4];

  always_ff @(posedge host_clk) begin
    host_group  <= host_address_ahead[3:0];
    window_base <= {host_window, 2'd0} + {1'b0, host_window, 1'b0};
    read_base   <= {host_window, 2'd0} + {1'b0, host_window, 1'b0}
                 + {4'd0, host_address_ahead[3:0] % 4'd3, 1'b0};
    in_range    <= host_address_ahead[14:11] == 4'd0 && host_window <= 7'd80;
  end

  assign write_byte = write_data[8 * write_step +: 8];

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      writing     <= 1'b0;
      read_second <= 1'b0;
    end else begin
      if (host_write && in_range) begin
        writing <= 1'b1;
      end else if (write_step == 2'd3) begin
        writing <= 1'b0;
      end
      read_second <= host_read;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_write) begin
      write_step  <= 2'd0;
      write_group <= host_group;
      write_base  <= window_base;
      write_data  <= host_write_data;
    end else begin
      write_step <= write_step + 2'd1;
    end
    if (host_read) begin
      read_next     <= read_base + 9'd1;
      read_group    <= host_group;
      read_in_range <= in_range;
    end
    read_group_last    <= read_group;
    read_in_range_last <= read_in_range;
  end

  // lanes
  logic [LANES-1:0][7:0]  first_hit;
  logic [LANES-1:0][3:0]  first_ring;
  logic [LANES-1:0][7:0]  second_hit;
  logic [LANES-1:0][3:0]  second_ring;
  // Only lanes 0 to 2 hold candidate 0, so the other host read ports stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][15:0] lane_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar L = 0; L < LANES; L++) begin : lane
    if (12 * L < K * S) begin : used
      localparam int FIRST_CANDIDATE = 12 * L / S;
      localparam logic [319:0] SLOT_CYCLES = slot_cycles(L);

      logic [4:0] slot_cycle;
      logic [1:0] write_enable;
      logic [8:0] address;
      logic [4:0] tile_write;
      logic       lane_writing;
      logic [1:0] lane_step;
      logic [3:0] lane_group;
      logic [8:0] lane_base;
      logic [7:0] lane_byte;

      // Every lane writes from its own copy of the write state, a cycle
      // behind it, so that the slot decode and the address adder sit next
      // to the map store.
      l1t_copy_reg #(
        .WIDTH (24)
      ) host_copy_reg (
        .clk    (host_clk),
        .enable (1'b1),
        .d      ({writing, write_step, write_group, write_base, write_byte}),
        .q      ({lane_writing, lane_step, lane_group, lane_base, lane_byte})
      );

      assign slot_cycle   = SLOT_CYCLES[5 * {lane_group, lane_step} +: 5];
      assign write_enable = (lane_writing && slot_cycle[4]) ? {slot_cycle[0], !slot_cycle[0]} : 2'b00;

      l1t_copy_reg #(
        .WIDTH (5)
      ) write_copy_reg (
        .clk    (clk),
        .enable (1'b1),
        .d      ({row_write, write_buffer, row}),
        .q      (tile_write)
      );

      // a write in progress keeps the port, so a colliding read cannot misplace it
      if (L < 3) begin : reader
        assign address = lane_writing ? lane_base + 9'(slot_cycle[3:1])
                       : host_read    ? read_base : read_next;
      end else begin : writer
        assign address = lane_base + 9'(slot_cycle[3:1]);
      end

      l1t_gather_lane #(
        .K    (K),
        .S    (S),
        .LANE (L)
      ) gather_lane (
        .clk                (clk),
        .start              (start),
        .first_base         (base[FIRST_CANDIDATE]),
        .second_base        (base[(FIRST_CANDIDATE + 1) % 16]),
        .tile_write         (tile_write[4]),
        .tile_write_address (tile_write[3:0]),
        .tile_write_row     (row_copy[L / GROUP_LANES]),
        .tile_buffer        (read_buffer),
        .first_hit          (first_hit[L]),
        .first_ring         (first_ring[L]),
        .second_hit         (second_hit[L]),
        .second_ring        (second_ring[L]),
        .host_clk           (host_clk),
        .host_write         (write_enable),
        .host_address       (address),
        .host_write_data    ({2{lane_byte}}),
        .host_read_data     (lane_read_data[L])
      );
    end else begin : idle
      assign first_hit[L]      = '0;
      assign first_ring[L]     = '0;
      assign second_hit[L]     = '0;
      assign second_ring[L]    = '0;
      assign lane_read_data[L] = '0;
    end
  end

  // Candidate 0 keeps slots 4y to 4y + 3 in lane y div 3, and the read returns
  // that copy. The second pair of entries arrives in the cycle of the answer.
  logic [15:0] read_pair;

  assign read_pair = (read_group_last < 4'd3)  ? lane_read_data[0]
                   : (read_group_last < 4'd6)  ? lane_read_data[1]
                   : (read_group_last < 4'd9)  ? lane_read_data[2] : 16'd0;

  always_ff @(posedge host_clk) begin
    if (read_second) begin
      read_first_pair <= (read_group < 4'd3) ? lane_read_data[0]
                       : (read_group < 4'd6) ? lane_read_data[1]
                       : (read_group < 4'd9) ? lane_read_data[2] : 16'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : read_slot
    logic [7:0] entry;

    if (i < 2) begin : first_pair
      assign entry = read_first_pair[8 * i +: 8];
    end else begin : second_pair
      assign entry = read_pair[8 * (i - 2) +: 8];
    end
    assign host_read_data[8 * i +: 8] = (read_in_range_last && 6'(4 * read_group_last) + 6'(i) < 6'(S)) ? entry : 8'd0;
  end

  // partial sums, held for the adder tree
  // The hold strobe is kept once per lane, loaded from the tap before it,
  // as a single register enabled all 24 bits of every lane.
  logic [18:0]           hold_delay;
  logic [LANES-1:0]      hold_load;
  logic [LANES-1:0][7:0] held_first_hit;
  logic [LANES-1:0][3:0] held_first_ring;
  logic [LANES-1:0][7:0] held_second_hit;
  logic [LANES-1:0][3:0] held_second_ring;

  always_ff @(posedge clk) hold_delay <= {hold_delay[17:0], start};

  l1t_copy_reg #(
    .WIDTH (LANES)
  ) hold_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({LANES{hold_delay[18]}}),
    .q      (hold_load)
  );

  for (genvar h = 0; h < LANES; h++) begin : hold
    logic [7:0] first_hit_q;
    logic [3:0] first_ring_q;
    logic [7:0] second_hit_q;
    logic [3:0] second_ring_q;

    always_ff @(posedge clk) begin
      if (hold_load[h]) begin
        first_hit_q   <= first_hit[h];
        first_ring_q  <= first_ring[h];
        second_hit_q  <= second_hit[h];
        second_ring_q <= second_ring[h];
      end
    end

    assign held_first_hit[h]   = first_hit_q;
    assign held_first_ring[h]  = first_ring_q;
    assign held_second_hit[h]  = second_hit_q;
    assign held_second_ring[h] = second_ring_q;
  end

  // adder tree, up to four lanes per candidate
  for (genvar k = 0; k < 16; k++) begin : candidate_sum
    logic [3:0][9:0] term_hit;
    logic [3:0][5:0] term_ring;
    logic [1:0][9:0] pair_hit;
    logic [1:0][5:0] pair_ring;

    for (genvar j = 0; j < 4; j++) begin : term
      localparam int LANE = first_lane(k) + j;

      if (k < K && LANE <= last_lane(k) && 12 * LANE / S == k) begin : first
        assign term_hit[j]  = 10'(held_first_hit[LANE]);
        assign term_ring[j] = 6'(held_first_ring[LANE]);
      end else if (k < K && LANE <= last_lane(k)) begin : second
        assign term_hit[j]  = 10'(held_second_hit[LANE]);
        assign term_ring[j] = 6'(held_second_ring[LANE]);
      end else begin : none
        assign term_hit[j]  = '0;
        assign term_ring[j] = '0;
      end
    end

    always_ff @(posedge clk) begin
      pair_hit[0]  <= term_hit[0] + term_hit[1];
      pair_hit[1]  <= term_hit[2] + term_hit[3];
      pair_ring[0] <= term_ring[0] + term_ring[1];
      pair_ring[1] <= term_ring[2] + term_ring[3];
      candidate_hit[10 * k +: 10] <= pair_hit[0] + pair_hit[1];
      candidate_ring[6 * k +: 6]  <= pair_ring[0] + pair_ring[1];
    end
  end

endmodule
