// Writes one event per accept into the derandomizer, two words per entry. It
// keeps two accept records, so one accept can wait while the previous event is
// built, and starts an event once crossing m + 2 is in the latency buffer and
// the derandomizer has a free slot. Entries 0 to 21 carry the header, read
// from a small header store, and the rest the crossings m - 2 to m + 2.
module l1t_event_builder (
  input  logic          clk,
  input  logic          rst,

  input  logic          accept,
  input  logic [47:0]   accept_seq,
  input  logic [1343:0] accept_header,
  input  logic [15:0]   lost_events,

  input  logic          written_valid,
  input  logic [47:0]   written_seq,
  output logic [4:0]    read_slot_a,
  output logic [3:0]    read_row_a,
  output logic [2:0]    read_lane_a,
  output logic [4:0]    read_slot_b,
  output logic [3:0]    read_row_b,
  output logic [2:0]    read_lane_b,
  input  logic [31:0]   read_data_a,
  input  logic [31:0]   read_data_b,

  input  logic          write_hold,
  input  logic          slot_free,
  output logic          write_enable,
  output logic [7:0]    write_offset,
  output logic [63:0]   write_data,
  output logic          write_commit,

  output logic          builder_busy,
  output logic          event_written
);

  localparam logic [31:0] FIRST_WORD = 32'h4C31_022B;
  localparam int LAST_ENTRY = 148;
  localparam int HEADER_ENTRIES = 22;

  // accept records
  // An accept is copied into the header store as 22 word pairs over the next
  // 22 cycles. The trigger's dead time of at least 60 cycles keeps the next
  // accept away from the copy. The captured words move down by one pair per
  // copy cycle, so the store is always written from the bottom pair and needs
  // no 22:1 multiplexer on copy_pair.
  logic [64*HEADER_ENTRIES-1:0] captured;
  logic [1:0][47:0] record_seq;
  logic [1:0]    record_ready;
  logic [1:0]    held;
  logic          write_index, read_index;
  logic          take, finish;
  logic          copying, copying_next, copy_index;
  logic [4:0]    copy_pair;

  (* ram_style = "distributed" *)
  logic [63:0]   header_store [64];

  // Outside a copy the captured words follow the accept header, so they hold
  // the accept's header in the cycle after take without a load enable. Each
  // header pair shifts on its own copy of copying, which keeps the 1,408
  // selects off the record state. The sequence number is registered here
  // and written into its record a cycle later, which is long before the
  // record is ready.
  logic [HEADER_ENTRIES-1:0] shifting;
  logic [1:0]    seq_load;
  logic [47:0]   seq_in;

  assign take = accept && held != 2'd2 && !copying && !write_hold;

  l1t_copy_reg #(
    .WIDTH (HEADER_ENTRIES)
  ) shift_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({HEADER_ENTRIES{copying_next}}),
    .q      (shifting)
  );

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < HEADER_ENTRIES; pair++) begin
      if (shifting[pair]) captured[64*pair +: 64] <= 64'(captured >> (64*pair + 64));
      else                captured[64*pair +: 64] <= 64'({32'd0, accept_header, FIRST_WORD} >> (64*pair));
    end
  end

  always_ff @(posedge clk) begin
    seq_in      <= accept_seq;
    seq_load[0] <= take && !write_index;
    seq_load[1] <= take && write_index;
    for (int r = 0; r < 2; r++) begin
      if (seq_load[r]) record_seq[r] <= seq_in;
    end
  end

  always_comb begin
    copying_next = copying;
    if (rst || write_hold)                                   copying_next = 1'b0;
    else if (take)                                           copying_next = 1'b1;
    else if (copying && copy_pair == 5'(HEADER_ENTRIES - 1)) copying_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    copying <= copying_next;
    if (rst || write_hold) begin
      held         <= '0;
      write_index  <= 1'b0;
      read_index   <= 1'b0;
      record_ready <= '0;
    end else begin
      if (take) write_index <= ~write_index;
      if (finish) read_index <= ~read_index;
      held <= held + 2'(take) - 2'(finish);

      if (take) begin
        record_ready[write_index] <= 1'b0;
      end else if (copying) begin
        if (copy_pair == 5'(HEADER_ENTRIES - 1)) record_ready[copy_index] <= 1'b1;
      end
    end
  end

  // The copy counters have no reset, and the reset must not reach their
  // enables, which would take it at any phase.
  always_ff @(posedge clk) begin
    if (take) begin
      copy_pair  <= '0;
      copy_index <= write_index;
    end else if (copying) begin
      copy_pair <= copy_pair + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (copying) begin
      header_store[{copy_index, copy_pair}] <= {captured[31:0], captured[63:32]};
    end
  end

  assign builder_busy = held == 2'd2;

  // start condition
  // Both records are checked in flip-flops and read_index picks the result, so
  // the 48-bit distance never follows a LUT-RAM read or the record select.
  // The distance is registered before the compare, and the latency buffer
  // announces each crossing a cycle early to make up for it. A record's own
  // sequence is written long before the record is ready, so the extra cycle
  // on that side is never seen.
  logic [47:0] seq_distance [2];
  logic [1:0]  distance_valid;
  logic [1:0]  crossings_ready;
  logic [4:0]  current_slot;
  logic        building;

  assign current_slot = read_index ? record_seq[1][4:0] : record_seq[0][4:0];

  for (genvar r = 0; r < 2; r++) begin : g_distance
    always_ff @(posedge clk) begin
      seq_distance[r]    <= written_seq - record_seq[r];
      distance_valid[r]  <= written_valid;
      crossings_ready[r] <= distance_valid[r] && !seq_distance[r][47] && |seq_distance[r][46:1];
    end
  end

  // entry sequence
  logic [7:0] entry;
  logic [4:0] first_slot;
  logic       start;

  assign finish = building && entry == 8'(LAST_ENTRY);
  assign start  = !building && entry == 8'd0 && held != 2'd0 && record_ready[read_index] &&
                  slot_free && crossings_ready[read_index];

  always_ff @(posedge clk) begin
    if (start) first_slot <= current_slot - 5'd2;
  end

  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      building <= 1'b0;
      entry    <= '0;
    end else if (!building) begin
      entry <= '0;
      if (start) building <= 1'b1;
    end else begin
      entry <= entry + 8'd1;
      if (finish) building <= 1'b0;
    end
  end

  // Each word position carries its crossing, word, row and lane, stepped by
  // two words per entry, so no division by six is needed.
  typedef struct packed {
    logic [2:0] crossing;
    logic [5:0] word;
    logic [3:0] row;
    logic [2:0] lane;
  } position_t;

  // crossing, word, row, lane
  localparam position_t WORD_0 = {3'd0, 6'd0, 4'd0, 3'd0};
  localparam position_t WORD_1 = {3'd0, 6'd1, 4'd0, 3'd1};
  localparam position_t WORD_2 = {3'd0, 6'd2, 4'd0, 3'd2};

  function automatic position_t advance(input position_t position);
    position_t next;
    next = position;
    if (position.word >= 6'd49) begin
      next.crossing = position.crossing + 3'd1;
      next.word     = position.word - 6'd49;
      next.row      = 4'd0;
      next.lane     = 3'(position.word - 6'd49);
    end else if (position.lane >= 3'd4) begin
      next.word = position.word + 6'd2;
      next.row  = position.row + 4'd1;
      next.lane = position.lane - 3'd4;
    end else begin
      next.word = position.word + 6'd2;
      next.lane = position.lane + 3'd2;
    end
    return next;
  endfunction

  position_t position_a, position_b;

  // entries 20 and 21, flagged a cycle ahead from the entry's next value
  logic parking, parked;

  always_ff @(posedge clk) begin
    parking <= !(rst || write_hold) && building && entry == 8'(HEADER_ENTRIES - 3);
    parked  <= !(rst || write_hold) && building && parking;
  end

  // Word A of entry 21 is a header word, but its read is parked on word 1 so
  // that it never takes the lane of word 0 in word B.
  always_ff @(posedge clk) begin
    if (parking) begin
      position_a <= WORD_1;
      position_b <= WORD_0;
    end else if (parked) begin
      position_b <= WORD_2;
    end else begin
      position_a <= advance(position_a);
      position_b <= advance(position_b);
    end
  end

  always_ff @(posedge clk) begin
    read_slot_a <= first_slot + 5'(position_a.crossing);
    read_row_a  <= position_a.row;
    read_lane_a <= position_a.lane;
    read_slot_b <= first_slot + 5'(position_b.crossing);
    read_row_b  <= position_b.row;
    read_lane_b <= position_b.lane;
  end

  // entry pipeline, matched to the five-cycle latency buffer read
  localparam int STAGES = 6;

  logic        valid [STAGES];
  logic [7:0]  entry_late [STAGES];
  logic [63:0] header_pair [STAGES];
  logic        body_a [STAGES];
  logic        body_b [STAGES];

  always_ff @(posedge clk) begin
    if (rst || write_hold) begin
      for (int stage = 0; stage < STAGES; stage++) valid[stage] <= 1'b0;
      write_enable <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      valid[0] <= building;
      for (int stage = 1; stage < STAGES; stage++) valid[stage] <= valid[stage-1];
      write_enable <= valid[STAGES-1];
      write_commit <= valid[STAGES-1] && entry_late[STAGES-1] == 8'(LAST_ENTRY);
    end
  end

  always_ff @(posedge clk) begin
    entry_late[0]  <= entry;
    header_pair[0] <= header_store[{read_index, entry[4:0]}];
    body_a[0]      <= entry >= 8'(HEADER_ENTRIES);
    body_b[0]      <= entry >= 8'(HEADER_ENTRIES - 1);

    // the lost-event field of word 5 carries the readout's own count
    if (entry_late[0] == 8'd2) header_pair[1] <= {header_pair[0][63:32], lost_events, header_pair[0][15:0]};
    else                       header_pair[1] <= header_pair[0];

    for (int stage = 1; stage < STAGES; stage++) begin
      entry_late[stage]  <= entry_late[stage-1];
      if (stage > 1) header_pair[stage] <= header_pair[stage-1];
      body_a[stage]      <= body_a[stage-1];
      body_b[stage]      <= body_b[stage-1];
    end

    write_offset <= entry_late[STAGES-1];
    write_data   <= {body_a[STAGES-1] ? read_data_a : header_pair[STAGES-1][63:32],
                     body_b[STAGES-1] ? read_data_b : header_pair[STAGES-1][31:0]};
  end

  assign event_written = write_commit && !write_hold;

endmodule
