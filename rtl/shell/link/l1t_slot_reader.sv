// Crossing slot read on the processing clock.
// The slot index for board crossing n is registered during crossing n - 1
// (or selected at cycle 0 for a crossing off the 12-cycle beat), so the
// asynchronous LUT-RAM read settles through cycle 0 and is captured at its
// end. Arrival phases are taken from the synchronized Gray write pointers
// and turned into phase, margin and flag for one link per cycle.
module l1t_slot_reader #(
  parameter int LINKS = 34
) (
  input  logic                proc_clk,
  input  logic                rst_proc,

  input  logic                crossing_start,
  input  logic [23:0]         board_crossing,
  input  logic [47:0]         crossing_seq,
  input  logic [1:0]          read_offset,
  input  logic [23:0]         pps_period,

  input  logic [LINKS*58-1:0] slot_read_data,
  input  logic [LINKS*2-1:0]  slot_write_gray,
  input  logic [LINKS-1:0]    link_up,

  output logic [1:0]          slot_read_index,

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
  logic [23:0]           read_crossing;
  logic [1:0]            next_index;
  logic [1:0]            chain_index;
  logic [1:0]            restart_index;
  logic                  on_beat;
  logic [3:0]            cycle;
  logic [3:0]            cycle_now;

  logic [LINKS-1:0]      up_synced;
  logic [LINKS*58-1:0]   captured;
  logic [LINKS-1:0]      captured_up;
  logic [LINKS-1:0]      read_bad;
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

  // cycle within the board crossing
  always_ff @(posedge proc_clk) begin
    if (rst_proc)            cycle <= 4'd0;
    else if (crossing_start) cycle <= 4'd1;
    else if (cycle != 4'd11) cycle <= cycle + 4'd1;
  end

  assign cycle_now = crossing_start ? 4'd0 : cycle;

  // crossing read, m = (n - D) mod PPS_PERIOD
  always_ff @(posedge proc_clk) crossing_last <= pps_period - 24'd1;

  always_comb begin
    if (board_crossing >= 24'(read_offset)) read_crossing = board_crossing - 24'(read_offset);
    else                                    read_crossing = board_crossing + pps_period - 24'(read_offset);
  end

  assign next_index = (xing_m == crossing_last) ? 2'd0 : xing_m[1:0] + 2'd1;

  // The index follows m + 1 and not n + 1 - D, because the two differ near
  // the wrap when PPS_PERIOD is not a multiple of four. A crossing that starts
  // off the 12-cycle beat (after a reset, or at the first PPS after it) is
  // board crossing 0, so its index comes from m = -D mod PPS_PERIOD instead.
  always_ff @(posedge proc_clk) begin
    if (rst_proc)        chain_index <= 2'd0;
    else if (xing_valid) chain_index <= next_index;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) on_beat <= 1'b0;
    else          on_beat <= cycle_now == 4'd11;
  end

  always_ff @(posedge proc_clk)
    restart_index <= (read_offset == 2'd0) ? 2'd0 : pps_period[1:0] - read_offset;

  assign slot_read_index = (crossing_start && !on_beat) ? restart_index : chain_index;

  // capture at the end of cycle 0
  l1t_sync #(
    .WIDTH (LINKS)
  ) up_sync (
    .clk (proc_clk),
    .rst (rst_proc),
    .d   (link_up),
    .q   (up_synced)
  );

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      xing_valid  <= 1'b0;
      xing_m      <= 24'd0;
      xing_seq    <= 48'd0;
      captured    <= '0;
      captured_up <= '0;
      captured_bad <= '1;
    end else begin
      xing_valid <= crossing_start;
      if (crossing_start) begin
        xing_m      <= read_crossing;
        xing_seq    <= crossing_seq;
        captured    <= slot_read_data;
        captured_up <= up_synced;
        captured_bad <= read_bad;
      end
    end
  end

  // slot fields {sync, bad, tag, payload}
  for (genvar i = 0; i < LINKS; i++) begin : read
    // Flag and tag bits of the capture are left for synthesis to remove
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0] slot;
    /* verilator lint_on UNUSEDSIGNAL */

    assign slot = captured[58*i +: 58];
    assign xing_payload[48*i +: 48] = slot[47:0];
    // The tag is checked before the capture, so that xing_bad leaves a flip-flop
    // and the veto behind it has the whole next cycle.
    assign read_bad[i] = !up_synced[i] || slot_read_data[58*i + 56]
                         || (slot_read_data[58*i + 48 +: 8] != read_crossing[7:0]);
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
  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      pointer        <= '0;
      update_link    <= '0;
      update_arrival <= 6'd0;
      update_valid   <= 1'b0;
      update_flag    <= 1'b0;
      update_strobe  <= 1'b0;
    end else begin
      pointer        <= (pointer == LAST_LINK) ? '0 : pointer + 1'b1;
      update_link    <= pointer;
      update_arrival <= arrival[6*pointer +: 6];
      update_valid   <= arrival_valid[pointer];
      update_flag    <= link_phase_flag[pointer];
      update_strobe  <= 1'b1;
    end
  end

  assign phase = 6'(update_arrival[5:4]) * 6'd12 + 6'(update_arrival[3:0]);
  assign margin_difference = 7'(read_offset) * 7'd12 - 7'(phase);
  assign margin = margin_difference[6] ? 6'(margin_difference + 7'd48) : margin_difference[5:0];

  // A read ahead of its write (12 D < p) always flags, whatever the margin
  // modulo 48 says, because every such read is bad.
  always_comb begin
    if (!update_valid)                          flag = 1'b0;
    else if (margin_difference[6])              flag = 1'b1;
    else if (margin < 6'd4 || margin > 6'd40)   flag = 1'b1;
    else if (margin >= 6'd6 && margin <= 6'd38) flag = 1'b0;
    else                                        flag = update_flag;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      link_phase      <= '0;
      link_margin     <= '0;
      link_phase_flag <= '0;
    end else if (update_strobe) begin
      for (int i = 0; i < LINKS; i++) begin
        if (update_link == INDEX_BITS'(i)) begin
          link_phase[6*i +: 6]  <= update_valid ? phase : 6'd0;
          link_margin[6*i +: 6] <= update_valid ? margin : 6'd0;
          link_phase_flag[i]    <= flag;
        end
      end
    end
  end

endmodule
