// Scalers in four banks of LUT RAM, updated by a read-modify-write pass that
// visits every count once per 12 cycles. Each count sees at most one event per
// crossing, so a pending bit per count is enough. A snapshot takes the counts
// and pending bits of one round boundary, so it is consistent to one cycle.
module l1t_scalers (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // Vetoed, accepted and lost crossings, accepted types and bad reads are
  // high only in the cycle that they count in, so they are taken without a
  // decode.
  input  logic        crossing,
  input  logic        vetoed,
  input  logic [33:0] bad_reads,
  input  logic        decided,
  input  logic [3:0]  fired,
  input  logic [3:0]  accepted_types,
  input  logic        accepted,
  input  logic        lost_to_busy,
  input  logic        event_written,
  input  logic [31:0] datagram_count,

  input  logic        request,
  input  logic [5:0]  index,
  output logic [31:0] data,
  output logic        done
);

  localparam int COUNTERS       = 48;
  localparam int BANKS          = 4;
  localparam int SLOTS          = 12;
  localparam int DATAGRAM_INDEX = 13;

  // visit & ((pending & !clear) | event), and a plain OR
  localparam logic [15:0] VISIT_COUNT = 16'hAA08;
  localparam logic [15:0] ANY         = 16'hFFFE;

  logic [31:0] snapshot_read [BANKS];

  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] pending;
  logic [COUNTERS-1:0] pending_next;
  logic [COUNTERS-1:0] frozen;
  logic [COUNTERS-1:0] frozen_next;
  logic [COUNTERS-1:0] visited;
  logic [3:0]          slot;
  logic [3:0]          following_slot;
  logic [3:0]          slot_after;
  logic [SLOTS-1:0]    following_visit;
  logic                last_slot;
  logic                clearing;
  logic                clearing_next;
  logic                clear_requested;
  logic                clear_requested_next;
  logic                copying;
  logic                copying_next;
  logic                copy_requested;
  logic                answer_after_copy;
  logic                answer;
  logic [5:0]          answer_index;
  logic [31:0]         datagram_base;

  always_comb begin
    events        = '0;
    events[0]     = crossing;
    events[1]     = vetoed;
    events[5:2]   = decided ? fired : 4'd0;
    events[9:6]   = accepted_types;
    events[10]    = accepted;
    events[11]    = lost_to_busy;
    events[12]    = event_written;
    events[47:14] = bad_reads;
  end

  always_comb begin
    visited = '0;
    for (int b = 0; b < BANKS; b++) visited[BANKS * slot + b] = 1'b1;
  end

  // The following slot, its one-hot form and the last-slot flag are counted
  // alongside the slot, so no slot decode comes before the round copies.
  assign slot_after = following_slot == 4'(SLOTS - 1) ? 4'd0 : following_slot + 4'd1;

  always_ff @(posedge clk) begin
    following_slot  <= rst ? 4'd1 : slot_after;
    following_visit <= rst ? SLOTS'(2) : {following_visit[SLOTS-2:0], following_visit[SLOTS-1]};
    last_slot       <= !rst && following_slot == 4'(SLOTS - 1);
  end

  // The datagram count is subtracted a cycle early, so that no second carry
  // chain comes before the adder into the RAM.
  logic [31:0] datagram_delta;

  always_ff @(posedge clk) datagram_delta <= datagram_count - datagram_base;

  // datagram base
  // The sent count arrives from the Ethernet domain through a bus
  // synchronizer, which shows zero for a few cycles after a processing reset,
  // so the base is taken again over the first 16 cycles after one. A reset of
  // the Ethernet domain alone restarts the sent count at zero, and the base
  // then drops by the last count seen, so the scaler carries on from its value.
  // A reset while the count is at 2^32 - 1 looks like the wrap, and then the
  // scaler gains one.
  // Whether the count is still rebasing is kept in a flag of its own, and
  // the enable and the choice of the base are kept LUTs, so that the clear
  // reaches the base through one LUT. Synthesis had shared them with the
  // rebase count and put three behind the clear.
  logic [3:0]  rebase_count;
  logic [3:0]  rebase_next;
  logic        rebasing;
  logic [31:0] datagram_last;
  logic        datagram_dropped;
  logic        base_take;
  logic        base_load;

  assign rebase_next = rst                 ? 4'hF :
                       (rebasing || clear) ? rebase_count - 4'(rebasing) :
                                             rebase_count;

  always_ff @(posedge clk) begin
    rebase_count <= rebase_next;
    rebasing     <= rebase_next != 0;
  end

  assign datagram_dropped = datagram_count < datagram_last;

  (* keep *) LUT4 #(.INIT(ANY)) base_take_any (
    .A (rst),
    .B (rebasing),
    .C (clear),
    .D (1'b0),
    .Z (base_take)
  );

  (* keep *) LUT4 #(.INIT(ANY)) base_load_any (
    .A (rst),
    .B (rebasing),
    .C (clear),
    .D (datagram_dropped),
    .Z (base_load)
  );

  // A sent count of all ones is kept as zero, so that the wrap of the count
  // to zero is not taken for a reset and the scaler counts on across it.
  always_ff @(posedge clk) begin
    datagram_last <= (&datagram_count) ? 32'd0 : datagram_count;
    if (base_load) datagram_base <= base_take ? datagram_count : datagram_base - datagram_last;
  end

  // Counts are left alone between a clear and its clearing round, so that
  // events in that gap are still pending when the round writes the zeros.
  assign pending_next = clear           ? events :
                        clear_requested ? pending | events :
                                          (pending & ~visited) | events;
  assign frozen_next  = last_slot ? pending_next : frozen;

  // round sequencer
  assign clearing_next        = rst ? 1'b1 : last_slot ? clear_requested || clear : clearing;
  assign clear_requested_next = !rst && !last_slot && (clear_requested || clear);
  assign copying_next         = !rst && (last_slot ? copy_requested || (request && index == 0) : copying);

  always_ff @(posedge clk) begin
    slot            <= rst ? 4'd0 : following_slot;
    clearing        <= clearing_next;
    clear_requested <= clear_requested_next;
    copying         <= copying_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending           <= '0;
      frozen            <= '0;
      copy_requested    <= 1'b0;
      answer_after_copy <= 1'b0;
      answer            <= 1'b0;
      answer_index      <= '0;
    end else begin
      pending <= pending_next;
      frozen  <= frozen_next;
      answer  <= 1'b0;

      if (request) begin
        answer_index <= index;
        if (index == 0) copy_requested <= 1'b1;
        else            answer         <= 1'b1;
      end

      if (last_slot) begin
        copy_requested <= 1'b0;
        if (copying) answer_after_copy <= 1'b1;
      end

      if (answer_after_copy) begin
        answer_after_copy <= 1'b0;
        answer            <= 1'b1;
      end
    end
  end

  // read-modify-write of one slot in every bank
  // Each bank has its own copy of the round state, and the pending and frozen
  // bits of the slot it visits next are picked a cycle ahead, so the RAM write
  // sees only registers of its own bank. The clear comes straight from its
  // synchronizer, which does not gate it with the reset, so no path runs
  // from the processing reset into the RAM. The writes of a reset's first
  // cycle can differ from the gated ones, and they are harmless, because the
  // reset starts a clearing round that writes every count and snapshot before
  // one is read.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [31:0] counts   [16];
    logic [31:0] snapshot [16];
    logic [31:0] count;
    logic [3:0]  bank_slot;
    logic [3:0]  read_slot;
    logic        bank_clearing;
    logic        bank_clear_requested;
    logic        bank_copying;
    logic        counted;
    logic        held;
    logic        held_frozen;
    logic        first_slot;
    logic        following_count;
    logic        frozen_visit;
    logic [2:0]  visit_next;
    logic [2:0]  visit;

    // pending and frozen bits of the following slot
    // The following slot is never the one visited now, so its pending bit
    // is pending | events, or events alone in the cycle of a clear. It is an
    // AND-OR over the one-hot slot in kept LUTs, one per slot and two levels
    // of OR, because synthesis shared its terms with the pending update and
    // chained them up to eight LUTs deep.
    logic [SLOTS-1:0] slot_count;
    logic [2:0]       third_count;

    for (genvar s = 0; s < SLOTS; s++) begin : term
      (* keep *) LUT4 #(.INIT(VISIT_COUNT)) count_term (
        .A (following_visit[s]),
        .B (pending[BANKS * s + b]),
        .C (clear),
        .D (events[BANKS * s + b]),
        .Z (slot_count[s])
      );
    end

    for (genvar t = 0; t < 3; t++) begin : third
      (* keep *) LUT4 #(.INIT(ANY)) count_any (
        .A (slot_count[4 * t]),
        .B (slot_count[4 * t + 1]),
        .C (slot_count[4 * t + 2]),
        .D (slot_count[4 * t + 3]),
        .Z (third_count[t])
      );
    end

    (* keep *) LUT4 #(.INIT(ANY)) count_all (
      .A (third_count[0]),
      .B (third_count[1]),
      .C (third_count[2]),
      .D (1'b0),
      .Z (following_count)
    );

    always_comb begin
      frozen_visit = 1'b0;
      for (int s = 0; s < SLOTS; s++) frozen_visit |= following_visit[s] && frozen[BANKS * s + b];
    end

    l1t_copy_reg #(
      .WIDTH (11)
    ) round_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({rst ? 4'd0 : following_slot, rst ? 4'd1 : slot_after,
                clearing_next, clear_requested_next, copying_next}),
      .q      ({bank_slot, read_slot, bank_clearing, bank_clear_requested, bank_copying})
    );

    // The bits of the slot visited next are copied with the reset on their
    // own set/reset pins, so the reset adds no input to the picks. In the
    // first slot of a round the snapshot takes the pending bit of the round
    // boundary, which is the counted bit, so the frozen bit is copied apart
    // and the choice between the two follows the copy.
    assign visit_next = {following_count, frozen_visit, last_slot};

    /* verilator lint_off PINCONNECTEMPTY */
    for (genvar r = 0; r < 3; r++) begin : visit_copy
      (* keep *) TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("1"),
        .CLKMUX ("CLK"),
        .LSRMUX ("LSR"),
        .SRMODE ("LSR_OVER_CE"),
        .REGSET ("RESET")
      ) copy (
        .CLK (clk),
        .LSR (rst),
        .CE  (1'b1),
        .DI  (visit_next[r]),
        .M   (),
        .Q   (visit[r])
      );
    end
    /* verilator lint_on PINCONNECTEMPTY */

    assign {counted, held_frozen, first_slot} = visit;
    assign held = first_slot ? counted : held_frozen;

    // The counts of the next slot are read a cycle ahead into a register, so
    // that no LUT-RAM read comes before the adder into the RAM. A slot is
    // visited once per round, so the early read never misses a write. The
    // read address ignores the reset, because the first round after a reset
    // is a clearing round, which writes no count that it has read.
    always_ff @(posedge clk) count <= counts[read_slot];

    always_ff @(posedge clk) begin
      if (bank_clearing) begin
        counts[bank_slot] <= 32'(counted && !clear);
      end else if (!clear && !bank_clear_requested) begin
        counts[bank_slot] <= count + 32'(counted);
      end

      if (bank_clearing) begin
        snapshot[bank_slot] <= '0;
      end else if (bank_copying) begin
        snapshot[bank_slot] <= BANKS * bank_slot + b == DATAGRAM_INDEX ? datagram_delta
                                                                      : count + 32'(held);
      end
    end

    assign snapshot_read[b] = snapshot[answer_index[5:2]];
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      data <= '0;
      done <= 1'b0;
    end else begin
      done <= answer;
      if (answer) begin
        data <= answer_index < 6'(COUNTERS) ? snapshot_read[answer_index[1:0]] : 32'd0;
      end
    end
  end

endmodule
