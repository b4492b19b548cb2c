// Board timing in the processing domain. The first PPS after reset aligns the
// cycle counter, so crossing boundaries sit at the same phase of the PPS after
// every processing reset. The board crossing counter restarts at each PPS, the
// 48-bit crossing sequence count never restarts, and the copies of the PPS and
// event counters are reloaded by the control domain.
module l1t_proc_timing (
  input  logic        clk,
  input  logic        rst,

  input  logic        pps_in,
  input  logic [23:0] pps_period,
  input  logic        counting,
  input  logic        load,
  input  logic        load_events_too,
  input  logic [15:0] load_pps,
  input  logic [31:0] load_events,
  input  logic        accept,
  output logic        load_apply,

  output logic        pps_sampled,
  output logic        crossing_start,
  output logic        crossing_next,
  output logic        second_next,
  output logic [23:0] board_crossing,
  output logic [47:0] crossing_seq,
  output logic [1:0]  pps_epoch,
  output logic [1:0]  previous_epoch,
  output logic [15:0] pps_copy,
  output logic [31:0] event_copy
);

  logic       pps_pin_sample;
  (* async_reg = "true" *) logic pps_meta;
  (* async_reg = "true" *) logic pps_synced;
  logic       pps_edge;
  logic       pps_pending;
  logic       new_second;
  logic       pps_waiting;
  logic       load_deferred;
  logic [3:0] cycle;
  logic       next_to_last_cycle;
  logic       last_cycle;
  logic       aligned;

  // The reference PLL puts rising clock edges on the reference edges that
  // launch the PPS, so the first flop samples on the falling edge, half a
  // period away from the PPS transition. It is the input register of the
  // PPS pin's I/O cell, so no fabric routing adds to the pin's budget, and it
  // is the only load of the pin. It is the first stage of two synchronizers:
  // the processing one below, and a register without reset that the control
  // domain synchronizes again, so that the control domain keeps seeing the
  // PPS through a processing reset.
  // No pin of this flip-flop is tied to a constant, because the constant
  // packer of nextpnr-ecp5 0.11.1 crashed on a constant at the I/O register,
  // on some netlists and memory layouts only. M and CE stay open (CEMUX holds
  // the enable on) and the set/reset comes from a kept flip-flop that holds 0.
  logic pps_register_clear;

  l1t_copy_reg clear_hold (
    .clk    (clk),
    .enable (1'b1),
    .d      (1'b0),
    .q      (pps_register_clear)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  (* syn_useioff, ioff_dir = "input" *) TRELLIS_FF #(
    .GSR    ("DISABLED"),
    .CEMUX  ("1"),
    .CLKMUX ("INV"),
    .LSRMUX ("LSR"),
    .SRMODE ("LSR_OVER_CE"),
    .REGSET ("RESET")
  ) pps_register (
    .CLK (clk),
    .LSR (pps_register_clear),
    .CE  (),
    .DI  (pps_in),
    .M   (),
    .Q   (pps_pin_sample)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) pps_sampled <= pps_pin_sample;

  // The synchronizer resets high, so that a PPS already high when the reset
  // ends is not taken for an edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      pps_meta   <= 1'b1;
      pps_synced <= 1'b1;
    end else begin
      pps_meta   <= pps_pin_sample;
      pps_synced <= pps_meta;
    end
  end

  assign pps_waiting = pps_pending || pps_edge;
  assign new_second  = second_next;

  // The next cycle starts a crossing, and that crossing is board crossing 0.
  // Both strobes reach a register per link across the die in the slot
  // reader, so they are registered, from the next values of the cycle
  // counter, the alignment and the PPS edge. The edge is therefore taken
  // between the two synchronizer flops a cycle ahead and registered as well.
  // The first flop then feeds a LUT placed beside it, which still leaves it
  // most of a cycle to settle, after the half cycle that the I/O register had.
  logic       edge_next;
  logic [3:0] cycle_next;
  logic       last_cycle_next;
  logic       pending_next;
  logic       aligned_next;

  assign edge_next       = !rst && pps_meta && !pps_synced;
  assign cycle_next      = (rst || crossing_next) ? 4'd0 : cycle + 4'd1;
  assign last_cycle_next = !rst && !crossing_next && next_to_last_cycle;
  assign pending_next    = !rst && !new_second && pps_waiting;
  assign aligned_next    = !rst && (aligned || pps_edge);

  always_ff @(posedge clk) begin
    cycle              <= cycle_next;
    next_to_last_cycle <= cycle_next == 4'd10;
    last_cycle         <= last_cycle_next;
    pps_pending        <= pending_next;
    aligned            <= aligned_next;
    pps_edge           <= edge_next;
    crossing_next      <= last_cycle_next || (edge_next && !aligned_next);
    second_next        <= (last_cycle_next && pending_next) ||
                          (edge_next && (last_cycle_next || !aligned_next));
  end

  // crossings
  // The last crossing number of a second is taken a cycle late, because the
  // period is a host setting and its subtraction came before the compare.
  // The compare is registered as well. The board crossing never changes in
  // the cycle before a last cycle, so the flag is always current when used.
  logic [23:0] last_crossing;
  logic        at_last_crossing;

  always_ff @(posedge clk) begin
    last_crossing    <= pps_period - 24'd1;
    at_last_crossing <= board_crossing == last_crossing;
  end

  // The first PPS after reset restarts the cycle counter, which can cut one
  // decision word short. The run is not in Running then, and every later PPS
  // falls on the last cycle of a crossing.
  // The epoch counts PPS edges only. Without a PPS the board crossing wraps
  // at the period and the epoch stays, so the second before the present one
  // has the present epoch then, not the one below it.
  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_start <= 1'b1;
      board_crossing <= '0;
      crossing_seq   <= '0;
      pps_epoch      <= '0;
      previous_epoch <= '0;
    end else begin
      crossing_start <= crossing_next;
      if (crossing_next) crossing_seq <= crossing_seq + 48'd1;

      if (new_second) begin
        board_crossing <= '0;
        pps_epoch      <= pps_epoch + 2'd1;
        previous_epoch <= pps_epoch;
      end else if (last_cycle) begin
        board_crossing <= at_last_crossing ? 24'd0 : board_crossing + 24'd1;
        if (at_last_crossing) previous_epoch <= pps_epoch;
      end
    end
  end

  // counter copies
  // The control domain answers each PPS with a load 0.1 to 0.3 us after the
  // edge, long before any crossing of the new second is decided. A load that
  // comes before the new second has started is held and applied one cycle
  // after it, so the copies and the epoch always belong to the new second.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_deferred <= 1'b0;
      load_apply    <= 1'b0;
    end else begin
      load_apply <= (load && !pps_waiting) || (new_second && (load_deferred || load));
      if (new_second)                load_deferred <= 1'b0;
      else if (load && pps_waiting)  load_deferred <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pps_copy   <= '0;
      event_copy <= '0;
    end else begin
      if (load_apply)                  pps_copy <= load_pps;
      else if (new_second && counting) pps_copy <= pps_copy + 16'd1;

      if (load_apply && load_events_too) event_copy <= load_events;
      else if (accept)                   event_copy <= event_copy + 32'd1;
    end
  end

endmodule
