// Crossing slot read on the processing clock.
// Everything the read of board crossing n needs is decided during crossing
// n - 1, one cycle before the crossing starts, and loaded into a copy per
// link that sits next to the link's slot memory: the slot index, the low
// byte of the crossing read m for the tag check, and the capture strobe. The
// asynchronous LUT-RAM read and the tag check settle through cycle 0 and are
// captured at its end, all inside one link's corner of the die. Arrival
// phases are taken from the synchronized Gray write pointers and turned into
// phase, margin and flag for one link per cycle. A link that comes UP counts
// as UP for reads only from the read of its sync crossing (m = 0), because
// the D reads before it are of crossings that it never received.
module l1t_slot_reader #(
  parameter int LINKS = 34
) (
  input  logic                proc_clk,
  input  logic                rst_proc,

  input  logic                crossing_start,
  input  logic                crossing_next,
  input  logic                second_next,
  input  logic [23:0]         board_crossing,
  input  logic [47:0]         crossing_seq,
  input  logic [1:0]          read_offset,
  input  logic [23:0]         pps_period,

  input  logic [LINKS*58-1:0] slot_read_data,
  input  logic [LINKS*2-1:0]  slot_write_gray,
  input  logic [LINKS-1:0]    link_up,

  output logic [LINKS*2-1:0]  slot_read_index,

  output logic                xing_valid,
  output logic [23:0]         xing_m,
  output logic [47:0]         xing_seq,
  output logic [LINKS*48-1:0] xing_payload,
  output logic [LINKS-1:0]    xing_bad,
  output logic                xing_sync,
  output logic [LINKS-1:0]    xing_link_up,

  output logic [LINKS*6-1:0]  link_phase,
  output logic [LINKS*6-1:0]  link_margin,
  output logic [LINKS-1:0]    link_phase_flag
);

  localparam int INDEX_BITS = (LINKS > 1) ? $clog2(LINKS) : 1;
  localparam logic [INDEX_BITS-1:0] LAST_LINK = INDEX_BITS'(LINKS - 1);

  logic [23:0]           crossing_last;
  logic [23:0]           restart_m;
  logic [23:0]           following;
  logic [23:0]           following_m;
  logic                  restart_zero;
  logic                  following_zero;
  logic                  read_zero;
  logic                  read_zero_next;
  logic [23:0]           read_crossing;
  logic [23:0]           read_crossing_next;
  logic [1:0]            next_index;
  logic [1:0]            chain_index;
  logic [1:0]            restart_index;
  logic [1:0]            index_next;
  logic [3:0]            cycle;
  logic [3:0]            cycle_now;

  logic [LINKS-1:0]      up_synced;
  logic [1:0]            up_settle;
  logic [LINKS-1:0]      joined;
  logic [LINKS*58-1:0]   captured;
  logic [LINKS-1:0]      captured_up;
  logic [LINKS-1:0]      captured_bad;
  logic [LINKS-1:0]      captured_sync;

  logic [LINKS*2-1:0]    gray_synced;
  logic [LINKS*2-1:0]    gray_seen;
  logic [LINKS*6-1:0]    arrival;
  logic [LINKS-1:0]      arrival_valid;

  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] update_link;
  logic [5:0]            update_arrival;
  logic                  update_valid;
  logic                  update_flag;
  logic                  update_strobe;
  logic [5:0]            phase;
  logic [6:0]            margin_difference;
  logic [5:0]            margin;
  logic                  flag;
  logic [INDEX_BITS-1:0] judge_link;
  logic                  judge_valid;
  logic                  judge_flag;
  logic                  judge_strobe;
  logic [5:0]            judge_phase;
  logic                  judge_negative;
  logic [5:0]            judge_margin;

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
  // (0 after PPS_PERIOD - 1), prepared in two steps during the crossing. The
  // timing block starts a crossing at least eleven cycles after the previous
  // one except at the first PPS after a reset, which starts board crossing 0.
  always_ff @(posedge proc_clk) begin
    crossing_last <= pps_period - 24'd1;
    restart_m     <= (read_offset == 2'd0) ? 24'd0 : pps_period - 24'(read_offset);
    following     <= (board_crossing == crossing_last) ? 24'd0 : board_crossing + 24'd1;
    if (following >= 24'(read_offset)) following_m <= following - 24'(read_offset);
    else                               following_m <= following + pps_period - 24'(read_offset);
  end

  // m = 0 is tracked by flags beside m, so that no compare of the 24-bit
  // read crossing sits in front of the per-link copies
  always_ff @(posedge proc_clk) begin
    restart_zero   <= (read_offset == 2'd0);
    following_zero <= (following == 24'(read_offset));
  end

  always_comb begin
    if (rst_proc || second_next) begin
      read_crossing_next = restart_m;
      read_zero_next     = restart_zero;
    end else if (crossing_next) begin
      read_crossing_next = following_m;
      read_zero_next     = following_zero;
    end else begin
      read_crossing_next = read_crossing;
      read_zero_next     = read_zero;
    end
  end

  always_ff @(posedge proc_clk) begin
    read_crossing <= read_crossing_next;
    read_zero     <= read_zero_next;
  end

  assign next_index = (xing_m == crossing_last) ? 2'd0 : xing_m[1:0] + 2'd1;

  // The index follows m + 1 and not n + 1 - D, because the two differ near
  // the wrap when PPS_PERIOD is not a multiple of four. Board crossing 0,
  // after a reset or at any PPS, takes its index from m = -D mod PPS_PERIOD
  // like m itself. This is the same index at a PPS in step with the crossings,
  // but the first PPS after a processing reset jumps m and can still fall on
  // the old 12-cycle beat, so the beat alone cannot tell the restart.
  always_ff @(posedge proc_clk) begin
    if (rst_proc)        chain_index <= 2'd0;
    else if (xing_valid) chain_index <= next_index;
  end

  always_ff @(posedge proc_clk)
    restart_index <= (read_offset == 2'd0) ? 2'd0 : pps_period[1:0] - read_offset;

  assign index_next = (rst_proc || second_next) ? restart_index : chain_index;

  l1t_sync #(
    .WIDTH (LINKS)
  ) up_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (link_up),
    .q   (up_synced)
  );

  // The UP copies hold 0 for two cycles after a processing reset, which must
  // not count as a link going down, so joined is only cleared once they follow
  // the links again.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) up_settle <= 2'b00;
    else          up_settle <= {up_settle[0], 1'b1};
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      xing_valid <= 1'b0;
      xing_m     <= 24'd0;
      xing_seq   <= 48'd0;
    end else begin
      xing_valid <= crossing_start;
      if (crossing_start) begin
        xing_m   <= read_crossing;
        xing_seq <= crossing_seq;
      end
    end
  end

  // slot fields {sync, bad, tag, payload}
  for (genvar i = 0; i < LINKS; i++) begin : read
    logic [1:0]  index;
    logic [7:0]  tag;
    logic        capture;
    logic        sync_read;
    logic [57:0] data;
    logic        up_read;
    logic        bad;
    // Flag and tag bits of the capture are left for synthesis to remove
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0] slot;
    /* verilator lint_on UNUSEDSIGNAL */

    l1t_copy_reg #(
      .WIDTH (12)
    ) copy (
      .clk    (proc_clk),
      .enable (1'b1),
      .d      ({rst_proc || crossing_next, read_zero_next, read_crossing_next[7:0], index_next}),
      .q      ({capture, sync_read, tag, index})
    );

    // link seen UP since the read of its sync crossing
    always_ff @(posedge proc_clk) begin
      if (rst_proc)                              joined[i] <= 1'b1;
      else if (up_settle[1] && !up_synced[i])    joined[i] <= 1'b0;
      else if (capture && sync_read)             joined[i] <= 1'b1;
    end

    assign slot_read_index[2*i +: 2] = index;
    assign data    = slot_read_data[58*i +: 58];
    assign up_read = up_synced[i] && (joined[i] || sync_read);
    assign bad     = !up_read || data[56] || (data[48 +: 8] != tag);

    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        captured[58*i +: 58] <= '0;
        captured_up[i]       <= 1'b0;
        captured_bad[i]      <= 1'b1;
      end else if (capture) begin
        captured[58*i +: 58] <= data;
        captured_up[i]       <= up_read;
        captured_bad[i]      <= bad;
      end
    end

    assign slot = captured[58*i +: 58];
    assign xing_payload[48*i +: 48] = slot[47:0];
    assign xing_bad[i] = captured_bad[i];
    assign captured_sync[i] = captured_up[i] && slot[57];
  end

  assign xing_sync = (xing_m == 24'd0) || (|captured_sync);
  assign xing_link_up = captured_up;

  // arrival of each slot write, as crossings back and cycle now
  l1t_sync #(
    .WIDTH (LINKS*2)
  ) gray_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (slot_write_gray),
    .q   (gray_synced)
  );

  for (genvar i = 0; i < LINKS; i++) begin : arrive
    logic [1:0] seen;
    logic [1:0] now;
    logic [1:0] expected;
    logic [1:0] slot_index;
    logic [1:0] crossings_back;

    assign seen = gray_seen[2*i +: 2];
    assign now  = gray_synced[2*i +: 2];
    assign expected = {seen[0], ~seen[1]};
    assign slot_index = {now[1], now[1] ^ now[0]};
    assign crossings_back = board_crossing[1:0] - slot_index;

    // A pointer that moves by more than one step (PPS wrap with a period that
    // is not a multiple of four) may be caught half-changed, so it is skipped.
    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        gray_seen[2*i +: 2] <= 2'b00;
        arrival[6*i +: 6]   <= 6'd0;
        arrival_valid[i]    <= 1'b0;
      end else begin
        gray_seen[2*i +: 2] <= now;
        if (now != seen && now == expected) begin
          arrival[6*i +: 6] <= {crossings_back, cycle_now};
          arrival_valid[i]  <= 1'b1;
        end
      end
    end
  end

  // phase, margin and flag, one link per cycle
  // The link is picked in two registered steps by a one-hot pointer, first
  // within groups of six links and then among the groups. A single 34-way
  // select by the binary pointer took six logic levels across the die.
  localparam int GROUP_LINKS = 6;
  localparam int GROUPS      = (LINKS + GROUP_LINKS - 1) / GROUP_LINKS;

  logic [LINKS-1:0]       pointer_hot;
  logic [GROUPS-1:0][5:0] group_arrival;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_flag;
  logic [INDEX_BITS-1:0]  group_link;
  logic                   group_strobe;

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      pointer     <= '0;
      pointer_hot <= LINKS'(1);
    end else begin
      pointer     <= (pointer == LAST_LINK) ? '0 : pointer + 1'b1;
      pointer_hot <= {pointer_hot[LINKS-2:0], pointer_hot[LINKS-1]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge proc_clk) begin
      if (rst_proc) begin
        group_arrival[g] <= 6'd0;
        group_valid[g]   <= 1'b0;
        group_flag[g]    <= 1'b0;
      end else begin
        logic [5:0] arrival_any;
        logic       valid_any;
        logic       flag_any;
        arrival_any = 6'd0;
        valid_any   = 1'b0;
        flag_any    = 1'b0;
        for (int i = GROUP_LINKS * g; i < GROUP_LINKS * (g + 1) && i < LINKS; i++) begin
          if (pointer_hot[i]) begin
            arrival_any = arrival_any | arrival[6*i +: 6];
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

  logic [5:0] group_arrival_any;

  always_comb begin
    group_arrival_any = 6'd0;
    for (int g = 0; g < GROUPS; g++) group_arrival_any = group_arrival_any | group_arrival[g];
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      group_link     <= '0;
      group_strobe   <= 1'b0;
      update_link    <= '0;
      update_arrival <= 6'd0;
      update_valid   <= 1'b0;
      update_flag    <= 1'b0;
      update_strobe  <= 1'b0;
    end else begin
      group_link     <= pointer;
      group_strobe   <= 1'b1;
      update_link    <= group_link;
      update_arrival <= group_arrival_any;
      update_valid   <= |group_valid;
      update_flag    <= |group_flag;
      update_strobe  <= group_strobe;
    end
  end

  // The phase and margin are registered before the flag decision, as the
  // multiply-add, the subtraction and its wrap do not fit one cycle with the
  // compares behind them. Each link is read once every LINKS cycles and
  // written three cycles later, so no link is read again before its write.
  assign phase = 6'(update_arrival[5:4]) * 6'd12 + 6'(update_arrival[3:0]);
  assign margin_difference = 7'(read_offset) * 7'd12 - 7'(phase);

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      judge_link     <= '0;
      judge_valid    <= 1'b0;
      judge_flag     <= 1'b0;
      judge_strobe   <= 1'b0;
      judge_phase    <= 6'd0;
      judge_negative <= 1'b0;
      judge_margin   <= 6'd0;
    end else begin
      judge_link     <= update_link;
      judge_valid    <= update_valid;
      judge_flag     <= update_flag;
      judge_strobe   <= update_strobe;
      judge_phase    <= phase;
      judge_negative <= margin_difference[6];
      judge_margin   <= margin_difference[6] ? 6'(margin_difference + 7'd48) : margin_difference[5:0];
    end
  end

  assign margin = judge_margin;

  // A read ahead of its write (12 D < p) always flags, whatever the margin
  // modulo 48 says, because every such read is bad.
  always_comb begin
    if (!judge_valid)                           flag = 1'b0;
    else if (judge_negative)                    flag = 1'b1;
    else if (margin < 6'd4 || margin > 6'd40)   flag = 1'b1;
    else if (margin >= 6'd6 && margin <= 6'd38) flag = 1'b0;
    else                                        flag = judge_flag;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      link_phase      <= '0;
      link_margin     <= '0;
      link_phase_flag <= '0;
    end else if (judge_strobe) begin
      for (int i = 0; i < LINKS; i++) begin
        if (judge_link == INDEX_BITS'(i)) begin
          link_phase[6*i +: 6]  <= judge_valid ? judge_phase : 6'd0;
          link_margin[6*i +: 6] <= judge_valid ? margin : 6'd0;
          link_phase_flag[i]    <= flag;
        end
      end
    end
  end

endmodule
