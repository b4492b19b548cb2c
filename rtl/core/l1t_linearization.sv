// Tower linearization over 144 channel tables held in 18 block RAMs of eight
// channels each. Tower (r, c) sits in RAM (6r + c) mod 18, so the twelve towers
// of a patch row always hit twelve different RAMs and the patch streams out one
// row per cycle, five cycles after the row counter selects it. The second port
// of every RAM is left to the host, and every RAM decodes the host request from
// its own copy of it.
module l1t_linearization (
  input  logic          clk,
  input  logic          start,
  input  logic [17:0]   start_next,
  input  logic [1151:0] towers,
  output logic [107:0]  row_values,

  input  logic          host_clk,
  input  logic          host_write,
  input  logic          host_read,
  input  logic [14:0]   host_address,
  input  logic [17:0]   host_write_data,
  output logic [31:0]   host_read_data
);

  localparam int RAMS = 18;

  function automatic int ram_of(input int r, input int c);
    return (6 * r + c) % RAMS;
  endfunction

  // column that RAM j serves in row r, 12 when it is idle
  function automatic int column_of(input int j, input int r);
    int c;
    c = (j - 6 * (r % 3) + RAMS) % RAMS;
    return (c < 12) ? c : 12;
  endfunction

  // Every RAM is idle in one residue of r mod 3, so its eight channels are
  // numbered by r div 3 and by which of its two residues the row has.
  function automatic int slot_of(input int j, input int r);
    int idle_residue;
    int lower_residue;
    idle_residue  = (j < 6) ? 1 : ((j < 12) ? 2 : 0);
    lower_residue = (idle_residue == 0) ? 1 : 0;
    return 2 * (r / 3) + (((r % 3) == lower_residue) ? 0 : 1);
  endfunction

  logic [1:0]                rotation_half;
  logic [1:0]                rotation_address;
  logic [1:0]                rotation_read;
  logic [11:0][1:0]          rotation_data;
  logic [RAMS-1:0][8:0]      table_value;
  logic [RAMS-1:0][8:0]      table_value_q;
  logic [RAMS-1:0][17:0]     host_value;
  logic [RAMS-1:0][17:0]     host_answer;

  // channel tables
  for (genvar j = 0; j < RAMS; j++) begin : table_ram
    logic [11:0][7:0] row_code;
    logic [11:0][2:0] row_slot;
    logic [10:0]      address;

    // Each RAM keeps its own one-hot row counter, a ring of twelve that its
    // own copy of start sets to row 0, so that the select of a row takes one
    // local flip-flop and no decode. A shared row counter and start reached
    // the selects of all 18 RAMs through three or four logic levels.
    // The ring, the two select steps and the address are kept flip-flops
    // without set, reset or enable, their loads and clears written as logic
    // on D. Inferred, each group had a set/reset of its own, which no other
    // flip-flop shares, and the legalizer then scattered the group over
    // whatever slices were free, as far as the die's corners.
    logic        row_start;
    logic [11:0] row_hot;
    logic [11:0] row_next;

    l1t_copy_reg #(
      .WIDTH (1)
    ) start_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      (start_next[j]),
      .q      (row_start)
    );

    assign row_next = row_start ? 12'd1 : {row_hot[10:0], row_hot[11]};

    l1t_copy_reg #(
      .WIDTH (12)
    ) row_ring (
      .clk    (clk),
      .enable (1'b1),
      .d      (row_next),
      .q      (row_hot)
    );

    for (genvar r = 0; r < 12; r++) begin : candidate
      if (column_of(j, r) < 12) begin : used
        assign row_code[r] = towers[8 * (12 * r + column_of(j, r)) +: 8];
        assign row_slot[r] = 3'(slot_of(j, r));
      end else begin : idle
        assign row_code[r] = '0;
        assign row_slot[r] = '0;
      end
    end

    // The row is selected in two registered steps, six rows at a time and
    // then the two halves, because a select of twelve rows in one step put
    // two levels and the reset of every address bit behind one route from the
    // row counter, and the counter, the select and the address register spread
    // over the die.
    logic [1:0][10:0] half;
    logic [1:0][10:0] half_next;

    for (genvar h = 0; h < 2; h++) begin : select_half
      always_comb begin
        half_next[h] = '0;
        for (int r = 6 * h; r < 6 * h + 6; r++) begin
          if (row_hot[r]) half_next[h] = half_next[h] | {row_slot[r], row_code[r]};
        end
      end
    end

    l1t_copy_reg #(
      .WIDTH (2 * 11 + 11)
    ) select_steps (
      .clk    (clk),
      .enable (1'b1),
      .d      ({half_next, half[0] | half[1]}),
      .q      ({half, address})
    );

    // Host request, copied next to the RAM so that the channel decode is
    // local and only flip-flops sit on the route from the host registers.
    logic        local_write;
    logic        local_read;
    logic [14:0] local_address;
    logic        mine;
    logic [2:0]  local_slot;
    logic        read_hit;
    logic [17:0] read_value;

    l1t_copy_reg #(
      .WIDTH (17)
    ) request_copy (
      .clk    (host_clk),
      .enable (1'b1),
      .d      ({host_write, host_read, host_address}),
      .q      ({local_write, local_read, local_address})
    );

    always_comb begin
      mine       = 1'b0;
      local_slot = 3'd0;
      for (int ch = 0; ch < 144; ch++) begin
        if (ram_of(ch / 12, ch % 12) == j && local_address[14:7] == 8'(ch)) begin
          mine       = 1'b1;
          local_slot = 3'(slot_of(j, ch / 12));
        end
      end
    end

    l1t_table_ram #(
      .ADDRESS_BITS (11),
      .WIDTH        (9),
      .IDENTITY     (1'b1)
    ) channel_tables (
      .clk             (clk),
      .read_address    (address),
      .read_data       (table_value[j]),
      .host_clk        (host_clk),
      .host_write      ({2{local_write && mine}}),
      .host_address    ({local_slot, local_address[6:0]}),
      .host_write_data (host_write_data),
      .host_read_data  (host_value[j])
    );

    // read answer, cleared unless this RAM holds the channel
    always_ff @(posedge host_clk) begin
      read_hit   <= local_read && mine;
      read_value <= read_hit ? host_value[j] : 18'd0;
    end

    assign host_answer[j] = read_value;
  end

  // row mod 3, counted like the row
  logic [1:0] residue;

  always_ff @(posedge clk) begin
    if (start || residue == 2'd2) residue <= 2'd0;
    else                          residue <= residue + 2'd1;
  end

  // Table outputs are registered before the rotation, because the block RAM
  // clock-to-output delay leaves no room for a multiplexer in the same cycle.
  always_ff @(posedge clk) begin
    rotation_half    <= residue;
    rotation_address <= rotation_half;
    rotation_read    <= rotation_address;
    table_value_q    <= table_value;
  end

  // The rotation select is kept once per column, because a single register
  // drove all 108 multiplexers.
  l1t_copy_reg #(
    .WIDTH (2 * 12)
  ) rotation_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      ({12{rotation_read}}),
    .q      (rotation_data)
  );

  // undo the row rotation
  for (genvar c = 0; c < 12; c++) begin : column
    always_ff @(posedge clk) begin
      case (rotation_data[c])
        2'd0:    row_values[9 * c +: 9] <= table_value_q[c];
        2'd1:    row_values[9 * c +: 9] <= table_value_q[(c + 6) % RAMS];
        default: row_values[9 * c +: 9] <= table_value_q[(c + 12) % RAMS];
      endcase
    end
  end

  // host read, one answer at most is nonzero
  always_ff @(posedge host_clk) begin
    logic [17:0] answer;
    answer = '0;
    for (int j = 0; j < RAMS; j++) answer = answer | host_answer[j];
    host_read_data <= {7'd0, answer[17:9], 7'd0, answer[8:0]};
  end

endmodule
