// Crossing slot read on the processing clock.
// Everything the read of board crossing n needs is decided during crossing
// n - 1 and loaded into a copy per link that sits next to the link's slot
// memory: the slot index, the low byte of the crossing read m for the tag
// check, and the capture strobe. The candidates for the next read are copied
// per group of links, and each link's copy picks between them in one LUT on
// the registered strobes of the timing block. The asynchronous LUT-RAM read
// and the tag check settle through cycle 0 and are captured at its end, all
// inside one link's corner of the die. Arrival phases are taken from the
// synchronized Gray write pointers and turned into phase and flag for one
// link per cycle, and the host side works out the margin from the phase. A
// link that comes UP counts as UP for reads only from the read of its sync
// crossing (m = 0), because the D reads before it are of crossings that it
// never received. A link of a side whose forwarded clock has stopped is not
// UP for reads until its receiver has been seen out of UP, because a stopped
// receiver holds its UP flag.
module l1t_slot_reader #(
  parameter int LINKS       = 34,
  parameter int LEFT_LINKS  = 24,
  parameter int VETO_GROUPS = (LINKS + 3) / 4
) (
  input  logic                proc_clk,
  input  logic                rst_proc,

  input  logic                crossing_start,
  input  logic                crossing_next,
  input  logic                second_next,
  input  logic [23:0]         board_crossing,
  input  logic [47:0]         crossing_seq,
  input  logic [2:0]          read_offset,
  input  logic [23:0]         pps_period,

  input  logic [LINKS*58-1:0] slot_read_data,
  input  logic [LINKS*3-1:0]  slot_write_gray,
  input  logic [LINKS-1:0]    link_up,
  input  logic [LINKS-1:0]    link_enable,
  input  logic [1:0]          clock_stopped,

  output logic [LINKS*2-1:0]  slot_read_index,

  output logic                xing_valid,
  output logic [LINKS-1:0]    xing_load,
  output logic [23:0]         xing_m,
  output logic [47:0]         xing_seq,
  output logic [LINKS*48-1:0] xing_payload,
  output logic [LINKS-1:0]    xing_bad,
  output logic                xing_sync,
  output logic                xing_zero,
  output logic [VETO_GROUPS-1:0] xing_veto,
  output logic [LINKS-1:0]    xing_link_up,

  output logic [LINKS*7-1:0]  link_phase,
  output logic [LINKS-1:0]    link_phase_flag
);

  localparam int GROUP_LINKS = 6;
  localparam int GROUPS      = (LINKS + GROUP_LINKS - 1) / GROUP_LINKS;

  logic [23:0]           crossing_last;
  logic [23:0]           restart_m;
  logic [23:0]           following;
  logic [23:0]           following_m;
  logic [23:0]           restart_read;
  logic [23:0]           following_read;
  logic                  restart_zero;
  logic                  following_zero;
  logic [23:0]           read_crossing;
  logic [1:0]            next_index;
  logic [1:0]            chain_index;
  logic [1:0]            restart_index;
  logic [GROUPS*22-1:0]  candidates;
  logic [3:0]            cycle;
  logic [3:0]            cycle_now;

  logic [LINKS-1:0]      up_synced;
  logic [1:0]            stopped_synced;
  logic [LINKS-1:0]      up_view;
  logic [2:0]            up_settle;
  logic [LINKS-1:0]      captured_sync;
  logic [LINKS-1:0]      veto_read;
  logic [LINKS-1:0]      veto_link;

  logic [LINKS*3-1:0]    gray_synced;
  logic [LINKS*3-1:0]    gray_seen;
  logic [LINKS*7-1:0]    arrival;
  logic [LINKS-1:0]      arrival_valid;

  logic [6:0]            update_arrival;
  logic                  update_valid;
  logic                  update_flag;
  logic                  update_strobe;
  logic [6:0]            phase;
  logic                  flag;
  logic                  judge_valid;
  logic                  judge_flag;
  logic                  judge_strobe;
  logic [6:0]            judge_phase;
  logic                  judge_set;
  logic                  judge_clear;

  // cycle within the board crossing
  always_ff @(posedge proc_clk) begin
    if (rst_proc)            cycle <= 4'd0;
    else if (crossing_start) cycle <= 4'd1;
    else if (cycle != 4'd11) cycle <= cycle + 4'd1;
  end

  assign cycle_now = crossing_start ? 4'd0 : cycle;

  // Crossing read, m = (n - D) mod PPS_PERIOD, kept in a register that holds
  // the m of the running crossing from its cycle 0. Board crossing 0 reads
  // m = -D mod PPS_PERIOD, and the crossing after n reads the m of n + 1
  // (0 after PPS_PERIOD - 1), prepared in two steps during the crossing and
  // copied in a third. The timing block starts a crossing at least eleven
  // cycles after the previous one except at the first PPS after a reset,
  // which starts board crossing 0.
  always_ff @(posedge proc_clk) begin
    crossing_last <= pps_period - 24'd1;
    restart_m     <= (read_offset == 3'd0) ? 24'd0 : pps_period - 24'(read_offset);
    following     <= (board_crossing == crossing_last) ? 24'd0 : board_crossing + 24'd1;
    if (following >= 24'(read_offset)) following_m <= following - 24'(read_offset);
    else                               following_m <= following + pps_period - 24'(read_offset);
  end

  // m = 0 is tracked by flags beside m, so that no compare of the 24-bit
  // read crossing sits in front of the per-link copies
  always_ff @(posedge proc_clk) begin
    restart_zero   <= (read_offset == 3'd0);
    following_zero <= (following == 24'(read_offset));
  end

  // The group copies of the candidates below are a cycle behind them, and so
  // is the m that the reads are reported with. Both candidates settle long
  // before the strobes, except after a change of READ_OFFSET or PPS_PERIOD,
  // which then takes effect one cycle later.
  always_ff @(posedge proc_clk) begin
    restart_read   <= restart_m;
    following_read <= following_m;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc || second_next) read_crossing <= restart_read;
    else if (crossing_next)      read_crossing <= following_read;
  end

  assign next_index = (xing_m == crossing_last) ? 2'd0 : xing_m[1:0] + 2'd1;

  // The index follows m + 1 and not n + 1 - D, which would differ from it
  // near the wrap with a PPS_PERIOD that is not a multiple of four, although
  // such periods are outside the specification. Board crossing 0,
  // after a reset or at any PPS, takes its index from m = -D mod PPS_PERIOD
  // like m itself. This is the same index at a PPS in step with the crossings,
  // but the first PPS after a processing reset jumps m and can still fall on
  // the old 12-cycle beat, so the beat alone cannot tell the restart.
  always_ff @(posedge proc_clk) begin
    if (rst_proc)        chain_index <= 2'd0;
    else if (xing_valid) chain_index <= next_index;
  end

  always_ff @(posedge proc_clk)
    restart_index <= (read_offset == 3'd0) ? 2'd0 : pps_period[1:0] - read_offset[1:0];

  // read candidates, one copy per group of links
  for (genvar g = 0; g < GROUPS; g++) begin : candidate
    l1t_copy_reg #(
      .WIDTH (22)
    ) copy (
      .clk    (proc_clk),
      .enable (1'b1),
      .d      ({restart_zero, restart_m[7:0], restart_index, following_zero, following_m[7:0], chain_index}),
      .q      (candidates[22*g +: 22])
    );
  end

  l1t_sync #(
    .WIDTH (LINKS)
  ) up_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (link_up),
    .q   (up_synced)
  );

  l1t_sync #(
    .WIDTH (2)
  ) stopped_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (clock_stopped),
    .q   (stopped_synced)
  );

  // UP as seen by the reads
  for (genvar i = 0; i < LINKS; i++) begin : view
    logic stopped;
    logic stale;

    assign stopped = stopped_synced[i < LEFT_LINKS ? 0 : 1];

    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        stale      <= 1'b0;
        up_view[i] <= 1'b0;
      end else begin
        stale      <= stopped || (stale && up_synced[i]);
        up_view[i] <= up_synced[i] && !stopped && !stale;
      end
    end
  end

  // The UP views hold 0 for three cycles after a processing reset, which must
  // not count as a link going down, so joined is only cleared once they follow
  // the links again.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) up_settle <= 3'b000;
    else          up_settle <= {up_settle[1:0], 1'b1};
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      xing_valid <= 1'b0;
      xing_m     <= 24'd0;
      xing_zero  <= 1'b1;
      xing_seq   <= 48'd0;
    end else begin
      xing_valid <= crossing_start;
      if (crossing_start) begin
        xing_m    <= read_crossing;
        xing_zero <= read_crossing == 24'd0;
        xing_seq  <= crossing_seq;
      end
    end
  end

  // slot fields {sync, bad, tag, payload}
  for (genvar i = 0; i < LINKS; i++) begin : read
    logic [1:0]  index;
    logic [7:0]  tag;
    logic        capture;
    logic        sync_read;
    logic [10:0] restart_fields;
    logic [10:0] following_fields;
    logic [11:0] copy_next;
    logic [57:0] data;
    logic        joined;
    logic        enabled;
    logic        up_read;
    logic        bad;
    logic        captured_up;
    logic        captured_bad;
    logic        loaded;
    // Flag and tag bits of the capture are left for synthesis to remove
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0] captured;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {restart_fields, following_fields} = candidates[22*(i/GROUP_LINKS) +: 22];

    // The selects are LUT instances of their own, one per copy bit, because
    // synthesis would share one LUT between the links of a group, and the
    // copies of a group sit at different links' slot memories. Bit 11 is
    // rst_proc || crossing_next, the others pick the restart candidate on
    // rst_proc || second_next and the following one otherwise.
    (* keep *) LUT4 #(
      .INIT (16'hEEEE)
    ) capture_select (
      .A (crossing_next),
      .B (rst_proc),
      .C (1'b0),
      .D (1'b0),
      .Z (copy_next[11])
    );

    for (genvar b = 0; b < 11; b++) begin : select
      (* keep *) LUT4 #(
        .INIT (16'hAAAC)
      ) field_select (
        .A (restart_fields[b]),
        .B (following_fields[b]),
        .C (second_next),
        .D (rst_proc),
        .Z (copy_next[b])
      );
    end

    l1t_copy_reg #(
      .WIDTH (12)
    ) copy (
      .clk    (proc_clk),
      .enable (1'b1),
      .d      (copy_next),
      .q      ({capture, sync_read, tag, index})
    );

    // link seen UP since the read of its sync crossing
    always_ff @(posedge proc_clk) begin
      if (rst_proc)                           joined <= 1'b1;
      else if (up_settle[2] && !up_view[i])   joined <= 1'b0;
      else if (capture && sync_read)          joined <= 1'b1;
    end

    always_ff @(posedge proc_clk)
      enabled <= link_enable[i];

    assign slot_read_index[2*i +: 2] = index;
    assign data    = slot_read_data[58*i +: 58];
    assign up_read = up_view[i] && (joined || sync_read);

    // Tag check in three LUT levels behind the slot read: pairs of tag bits,
    // then their OR, then the flags. The kept nets hold that shape, which
    // synthesis had turned into a chain of five.
    (* keep *) logic [3:0] tag_pair_differs;
    (* keep *) logic       tag_differs;
    (* keep *) logic       read_flagged;
    (* keep *) logic       sync_flagged;

    for (genvar p = 0; p < 4; p++) begin : tag_pair
      assign tag_pair_differs[p] = data[48 + 2*p +: 2] != tag[2*p +: 2];
    end

    assign tag_differs  = |tag_pair_differs;
    assign read_flagged = !up_read || data[56];
    assign bad          = tag_differs || read_flagged;
    assign sync_flagged = up_read && data[57];

    // Veto part of this read, (enabled && bad) || sync, ORed per group below.
    // It is a LUT instance of its own, because synthesis would build it
    // behind the shared bad flag, one level deeper.
    (* keep *) LUT4 #(
      .INIT (16'hFFE0)
    ) veto_select (
      .A (tag_differs),
      .B (read_flagged),
      .C (enabled),
      .D (sync_flagged),
      .Z (veto_read[i])
    );

    // The veto part is registered per link at the capture, next to its
    // read, and the group flags below OR four of these registers.
    always_ff @(posedge proc_clk) begin
      if (rst_proc)     veto_link[i] <= 1'b1;
      else if (capture) veto_link[i] <= veto_read[i];
    end

    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        captured     <= '0;
        captured_up  <= 1'b0;
        captured_bad <= 1'b1;
      end else if (capture) begin
        captured     <= data;
        captured_up  <= up_read;
        captured_bad <= bad;
      end
    end

    // Copy of xing_valid made from this link's own capture, which is
    // crossing_start in every cycle, so that the core input load of the link
    // starts from a register beside its read and not from one flip-flop
    // driving all 34 links across the die.
    always_ff @(posedge proc_clk) begin
      if (rst_proc) loaded <= 1'b0;
      else          loaded <= capture;
    end

    assign xing_load[i]             = loaded;
    assign xing_payload[48*i +: 48] = captured[47:0];
    assign xing_bad[i]              = captured_bad;
    assign xing_link_up[i]          = captured_up;
    assign captured_sync[i]         = captured_up && captured[57];
  end

  assign xing_sync = xing_zero || (|captured_sync);

  // Veto flags of groups of four links, each the OR of the registered veto
  // parts of its links, that is of their enabled bad reads and sync flags.
  // The OR is a LUT instance of its own, so that the route from a link's read
  // ends at that link's register, and the core inputs at both edges of the
  // die take the group flags through one more LUT of their own.
  for (genvar g = 0; g < VETO_GROUPS; g++) begin : veto_group
    localparam int FIRST = 4 * g;
    localparam int LAST  = (4 * g + 3 < LINKS) ? 4 * g + 3 : LINKS - 1;

    logic [3:0] parts;

    assign parts = 4'(veto_link[LAST:FIRST]);

    (* keep *) LUT4 #(
      .INIT (16'hFFFE)
    ) veto_any (
      .A (parts[0]),
      .B (parts[1]),
      .C (parts[2]),
      .D (parts[3]),
      .Z (xing_veto[g])
    );
  end

  // arrival of each slot write, as crossings back and cycle now
  l1t_sync #(
    .WIDTH (LINKS*3)
  ) gray_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (slot_write_gray),
    .q   (gray_synced)
  );

  // The board crossing's low bits and the cycle are copied once per group of
  // links, a cycle late, and each link holds its pointer move for that
  // cycle, so that the arrival takes the stamp of the cycle in which the
  // move was seen from a register near it. Before, the board crossing went
  // straight to all 34 arrival registers across the die.
  logic [GROUPS*7-1:0] stamp;

  for (genvar g = 0; g < GROUPS; g++) begin : stamp_group
    l1t_copy_reg #(
      .WIDTH (7)
    ) copy (
      .clk    (proc_clk),
      .enable (1'b1),
      .d      ({board_crossing[2:0], cycle_now}),
      .q      (stamp[7*g +: 7])
    );
  end

  for (genvar i = 0; i < LINKS; i++) begin : arrive
    logic [2:0] seen;
    logic [2:0] now;
    logic [2:0] seen_binary;
    logic [2:0] seen_next;
    logic [2:0] expected;
    logic [2:0] slot_index;
    logic       moved;
    logic [2:0] moved_index;
    logic [6:0] moved_stamp;
    logic [2:0] crossings_back;

    assign seen        = gray_seen[3*i +: 3];
    assign now         = gray_synced[3*i +: 3];
    assign seen_binary = {seen[2], seen[2] ^ seen[1], seen[2] ^ seen[1] ^ seen[0]};
    assign seen_next   = seen_binary + 3'd1;
    assign expected    = seen_next ^ (seen_next >> 1);
    assign slot_index  = {now[2], now[2] ^ now[1], now[2] ^ now[1] ^ now[0]};
    assign moved_stamp = stamp[7*(i/GROUP_LINKS) +: 7];
    assign crossings_back = moved_stamp[6:4] - moved_index;

    // Only a move by one step is taken. With PPS_PERIOD a multiple of eight
    // the pointer never moves by more.
    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        gray_seen[3*i +: 3] <= 3'b000;
        moved               <= 1'b0;
        moved_index         <= 3'd0;
        arrival[7*i +: 7]   <= 7'd0;
        arrival_valid[i]    <= 1'b0;
      end else begin
        gray_seen[3*i +: 3] <= now;
        moved               <= now != seen && now == expected;
        moved_index         <= slot_index;
        if (moved) begin
          arrival[7*i +: 7] <= {crossings_back, moved_stamp[3:0]};
          arrival_valid[i]  <= 1'b1;
        end
      end
    end
  end

  // phase and flag, one link per cycle
  // The link is picked in two registered steps by a one-hot pointer, first
  // within groups of six links and then among the groups. A single 34-way
  // select by the binary pointer took six logic levels across the die.
  logic [LINKS-1:0]       pointer_hot;
  logic [GROUPS-1:0][6:0] group_arrival;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_flag;
  logic                   group_strobe;

  always_ff @(posedge proc_clk) begin
    if (rst_proc) pointer_hot <= LINKS'(1);
    else          pointer_hot <= {pointer_hot[LINKS-2:0], pointer_hot[LINKS-1]};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        group_arrival[g] <= 7'd0;
        group_valid[g]   <= 1'b0;
        group_flag[g]    <= 1'b0;
      end else begin
        logic [6:0] arrival_any;
        logic       valid_any;
        logic       flag_any;
        arrival_any = 7'd0;
        valid_any   = 1'b0;
        flag_any    = 1'b0;
        for (int i = GROUP_LINKS * g; i < GROUP_LINKS * (g + 1) && i < LINKS; i++) begin
          if (pointer_hot[i]) begin
            arrival_any = arrival_any | arrival[7*i +: 7];
            valid_any   = valid_any | arrival_valid[i];
            flag_any    = flag_any | link_phase_flag[i];
          end
        end
        group_arrival[g] <= arrival_any;
        group_valid[g]   <= valid_any;
        group_flag[g]    <= flag_any;
      end
    end
  end

  logic [6:0] group_arrival_any;

  always_comb begin
    group_arrival_any = 7'd0;
    for (int g = 0; g < GROUPS; g++) group_arrival_any = group_arrival_any | group_arrival[g];
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      group_strobe   <= 1'b0;
      update_arrival <= 7'd0;
      update_valid   <= 1'b0;
      update_flag    <= 1'b0;
      update_strobe  <= 1'b0;
    end else begin
      group_strobe   <= 1'b1;
      update_arrival <= group_arrival_any;
      update_valid   <= |group_valid;
      update_flag    <= |group_flag;
      update_strobe  <= group_strobe;
    end
  end

  // Each link is read once every LINKS cycles and written three cycles
  // later, so no link is read again before its write.
  assign phase = 7'(update_arrival[6:4]) * 7'd12 + 7'(update_arrival[3:0]);

  // Which margins set and clear the flag depends on the arrival and D alone,
  // so both come from a table of those ten bits, registered beside the
  // phase. The compares on a registered margin took five logic levels in
  // front of the 34 flags. A read ahead of its write (12 D < p) always sets
  // the flag, whatever the margin modulo 96 says, because every such read is
  // bad.
  function automatic logic [2047:0] flag_table();
    for (int entry = 0; entry < 1024; entry++) begin
      logic [6:0] entry_phase;
      logic [7:0] difference;
      logic [6:0] entry_margin;
      logic       set;
      entry_phase  = 7'(entry[6:4]) * 7'd12 + 7'(entry[3:0]);
      difference   = 8'(entry[9:7]) * 8'd12 - 8'(entry_phase);
      entry_margin = difference[7] ? 7'(difference + 8'd96) : difference[6:0];
      set          = difference[7] || entry_margin < 7'd4 || entry_margin > 7'd40;
      flag_table[2*entry]     = set;
      flag_table[2*entry + 1] = !set && entry_margin >= 7'd6 && entry_margin <= 7'd38;
    end
  endfunction

  localparam logic [2047:0] FLAG_TABLE = flag_table();

  logic [1:0] update_class;

  assign update_class = FLAG_TABLE[2*{read_offset, update_arrival} +: 2];

  // The judged link is the one the pointer passed three cycles ago.
  logic [LINKS-1:0] judge_hot;

  for (genvar i = 0; i < LINKS; i++) begin : judged
    assign judge_hot[i] = pointer_hot[(i + 3) % LINKS];
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      judge_valid  <= 1'b0;
      judge_flag   <= 1'b0;
      judge_strobe <= 1'b0;
      judge_phase  <= 7'd0;
      judge_set    <= 1'b0;
      judge_clear  <= 1'b0;
    end else begin
      judge_valid  <= update_valid;
      judge_flag   <= update_flag;
      judge_strobe <= update_strobe;
      judge_phase  <= phase;
      judge_set    <= update_class[0];
      judge_clear  <= update_class[1];
    end
  end

  assign flag   = judge_valid && (judge_set || (!judge_clear && judge_flag));

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      link_phase      <= '0;
      link_phase_flag <= '0;
    end else if (judge_strobe) begin
      for (int i = 0; i < LINKS; i++) begin
        if (judge_hot[i]) begin
          link_phase[7*i +: 7]  <= judge_valid ? judge_phase : 7'd0;
          link_phase_flag[i]    <= flag;
        end
      end
    end
  end

endmodule
