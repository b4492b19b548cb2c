// Trigger decision for each crossing from the core results and the shell's own
// sources. Crossing data waits in a small ring from the slot capture until the
// core results come back at R+80, the decision is made by R+86 and the 12-bit
// word leaves the output flop from R+96, bit 0 first.
module l1t_trigger (
  input  logic               clk,
  input  logic               rst,

  // captured crossing
  input  logic               crossing_start,
  input  logic [23:0]        board_crossing,
  input  logic [1:0]         pps_epoch,
  input  logic [1:0]         previous_epoch,
  input  logic               xing_valid,
  input  logic [23:0]        xing_m,
  input  logic [47:0]        xing_seq,
  input  logic [33:0]        xing_bad,
  input  logic [33:0]        xing_link_up,
  input  logic               xing_vetoed_late,
  input  logic [2:0]         read_offset,
  input  logic [33:0]        link_enable,

  // registered core results, held from result_start for 12 cycles
  input  logic               result_start,
  input  logic [15:0]        result_valid,
  input  logic [15:0]        result_electron,
  input  logic [16*7-1:0]    result_window,
  input  logic [16*13-1:0]   result_energy,
  input  logic [16*10-1:0]   result_hit,
  input  logic [16*6-1:0]    result_ring,
  input  logic [1:0]         result_electron_count,
  input  logic               two_electron,
  input  logic [5:0]         map_slots,
  input  logic [4:0]         candidates,

  // configuration
  input  logic [3:0]         trigger_enable,
  input  logic [15:0]        cluster_prescale,
  input  logic [15:0]        random_divider,
  input  logic [31:0]        random_seed,
  input  logic [8:0]         random_match,
  input  logic [15:0]        dead_time,
  input  logic [5:0]         rate_cap_n,
  input  logic [23:0]        rate_cap_w,

  // run
  input  logic               running,
  input  logic               load,
  input  logic               load_restart,
  input  logic               load_rejoin,
  input  logic               pps_uncertain,
  input  logic               reset_run,
  input  logic               force_trigger,
  input  logic               rate_cap_clear,
  input  logic [15:0]        pps_copy,
  input  logic [31:0]        event_copy,
  input  logic               derand_busy,
  input  logic               builder_busy,

  // accept record and spy stream
  output logic               accept,
  output logic [47:0]        accept_seq,
  output logic [42*32-1:0]   accept_header,
  output logic               spy_valid,
  output logic [23:0]        spy_m,
  output logic [11:0]        spy_decision,
  output logic [1:0]         spy_electron_count,
  output logic [16*64-1:0]   spy_candidates,
  output logic               decision_out,

  // status and scaler events
  output logic [4:0]         busy_status,
  output logic               decided,
  output logic [3:0]         fired,
  output logic [3:0]         accepted_types,
  output logic               lost_to_busy
);

  localparam int RING_DEPTH   = 8;
  localparam int HOLD_STAGE   = 13;
  localparam int OUTPUT_STAGE = 15;

  // crossing ring
  logic [23:0] ring_m        [RING_DEPTH];
  logic [47:0] ring_seq      [RING_DEPTH];
  logic [33:0] ring_bad      [RING_DEPTH];
  logic [33:0] ring_link_up  [RING_DEPTH];
  logic [1:0]  ring_epoch    [RING_DEPTH];
  logic [2:0]  ring_offset   [RING_DEPTH];
  logic [RING_DEPTH-1:0] ring_vetoed;
  logic        ring_link_down[RING_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  late_pointer;
  logic [2:0]  read_pointer;
  logic [23:0] read_n;
  logic [1:0]  read_epoch;
  logic [1:0]  read_previous_epoch;

  // crossing under decision
  logic [23:0] m;
  logic [47:0] seq;
  logic [33:0] bad;
  logic [33:0] link_up;
  logic [1:0]  epoch;
  logic [1:0]  epoch_lag;
  logic [2:0]  offset;
  logic        vetoed;
  logic        link_down;

  logic [OUTPUT_STAGE:1] stage;
  logic        running_now;
  logic        running_crossing;
  logic        dead;
  logic        rate_busy;
  logic        busy;
  logic [3:0]  mask;
  logic        accept_now;
  logic        lost_now;
  logic [15:0] pps_of_m;

  logic        gate_active;
  logic [1:0]  gate_epoch;
  logic [15:0] prescale_count;
  logic [15:0] divider_used;
  logic        random_restart;
  logic [15:0] divider_limit;
  logic [15:0] divider_step;
  logic [15:0] divider_next;
  logic [31:0] lfsr;
  logic [31:0] lfsr_start;
  logic [31:0] lfsr_next;
  logic        cluster_seen;
  logic        prescale_on;
  logic        force_pending;
  logic        accept_forced;
  logic        run_cleared;
  logic        run_stopping;
  logic [15:0] dead_count;
  logic        busy_flag;
  logic        rejoin_flag;
  logic [3:0]  accepted_mask;

  logic [11:0] word;
  logic [11:0] word_held;
  logic [10:0] word_shift;

  // ring write at the slot capture
  always_ff @(posedge clk) begin
    if (crossing_start) begin
      read_n              <= board_crossing;
      read_epoch          <= pps_epoch;
      read_previous_epoch <= previous_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (xing_valid) begin
      ring_m[write_pointer]         <= xing_m;
      ring_seq[write_pointer]       <= xing_seq;
      ring_bad[write_pointer]       <= xing_bad;
      ring_link_up[write_pointer]   <= xing_link_up;
      ring_offset[write_pointer]    <= read_offset;
      ring_link_down[write_pointer] <= |(~xing_link_up & link_enable);
      // A crossing read before board crossing D was sent in the previous second.
      ring_epoch[write_pointer]     <= xing_m > read_n ? read_previous_epoch : read_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      late_pointer  <= '0;
      read_pointer  <= '0;
      ring_vetoed   <= '0;
    end else begin
      if (xing_valid)   write_pointer <= write_pointer + 3'd1;
      if (result_start) read_pointer  <= read_pointer + 3'd1;
      late_pointer <= write_pointer;
      if (late_pointer != write_pointer) ring_vetoed[late_pointer] <= xing_vetoed_late;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      m         <= ring_m[read_pointer];
      seq       <= ring_seq[read_pointer];
      bad       <= ring_bad[read_pointer];
      link_up   <= ring_link_up[read_pointer];
      epoch     <= ring_epoch[read_pointer];
      offset    <= ring_offset[read_pointer];
      vetoed    <= ring_vetoed[read_pointer];
      link_down <= ring_link_down[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) stage <= '0;
    else     stage <= {stage[OUTPUT_STAGE-1:1], result_start};
  end

  // run gate
  // After a load at a PPS that starts or rejoins the run, crossings sent
  // before that PPS are still being decided, and they stay outside the run.
  assign running_now = running && !(gate_active && epoch != gate_epoch);

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_active <= 1'b0;
      gate_epoch  <= '0;
    end else if (load && (load_restart || load_rejoin)) begin
      gate_active <= 1'b1;
      gate_epoch  <= pps_epoch;
    end else if (stage[1] && epoch == gate_epoch) begin
      gate_active <= 1'b0;
    end
  end

  // PPS count of crossing m
  // The epoch difference is taken in two bits before it is widened, because
  // a difference across the epoch wrap would otherwise be off by four.
  assign epoch_lag = pps_epoch - epoch;

  // trigger types, stage 1
  // The seed is taken when crossing 0 of the second that starts or rejoins the
  // run reaches the decision, not at the load itself, because crossings of the
  // previous second are still being decided after the load and must not step
  // the new sequence.
  // The random type is decided one stage later than the others, from the
  // count and sequence that stage 1 picks between the restart values and the
  // held ones, so that no carry chain follows another and no select sits in
  // front of the match. The limit is a host register and is taken a cycle
  // late.
  assign random_restart = gate_active && epoch == gate_epoch;
  assign divider_used   = random_divider == 0 ? 16'd1 : random_divider;
  assign lfsr_next      = {lfsr_start[30:0],
                           lfsr_start[31] ^ lfsr_start[21] ^ lfsr_start[1] ^ lfsr_start[0]};

  always_ff @(posedge clk) begin
    divider_limit <= divider_used;
    if (stage[1]) begin
      divider_step <= random_restart ? 16'd1 : divider_next;
      lfsr_start   <= random_restart ? (random_seed == 0 ? 32'd1 : random_seed) : lfsr;
    end
  end

  // The cluster type's conditions that do not depend on the run gate are
  // registered a stage early: whether any candidate is valid, taken from the
  // result registers when they load, and whether the prescale is on. The
  // results are held for the whole crossing, so stage 1 sees the same values.
  always_ff @(posedge clk) begin
    if (result_start) cluster_seen <= |result_valid;
    prescale_on <= cluster_prescale != 0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fired            <= '0;
      running_crossing <= 1'b0;
      dead             <= 1'b0;
      pps_of_m         <= '0;
      prescale_count   <= '0;
      divider_next     <= 16'd1;
      lfsr             <= 32'd1;
      dead_count       <= '0;
    end else begin
      if (stage[1]) begin
        running_crossing <= running_now;
        dead             <= dead_count != 0;
        pps_of_m         <= pps_copy - 16'(epoch_lag);
        fired[0]         <= result_electron_count != 0;
        fired[1]         <= 1'b0;
        fired[2]         <= 1'b0;
        fired[3]         <= force_pending;

        if (running_now && !vetoed && cluster_seen && prescale_on) begin
          if (prescale_count + 16'd1 == cluster_prescale) begin
            prescale_count <= '0;
            fired[1]       <= 1'b1;
          end else begin
            prescale_count <= prescale_count + 16'd1;
          end
        end

        if (dead_count != 0) dead_count <= dead_count - 16'd1;
      end

      if (stage[2]) begin
        if (divider_step >= divider_limit) begin
          divider_next <= 16'd1;
          lfsr         <= lfsr_next;
          fired[2]     <= lfsr_next[8:0] == random_match;
        end else begin
          divider_next <= divider_step + 16'd1;
          lfsr         <= lfsr_start;
        end
      end

      if (accept) dead_count <= dead_time < 16'd5 ? 16'd5 : dead_time;

      if (reset_run) prescale_count <= '0;
    end
  end

  l1t_rate_cap rate_cap (
    .clk        (clk),
    .rst        (rst),
    .clear      (reset_run | rate_cap_clear),
    .limit      (rate_cap_n),
    .window     (rate_cap_w),
    .check      (stage[1]),
    .check_seq  (seq),
    .busy       (rate_busy),
    .record     (accept),
    .record_seq (accept_seq)
  );

  // accept, stage 5
  assign mask       = fired & trigger_enable;
  assign busy       = !running_crossing | dead | rate_busy | derand_busy | builder_busy | link_down;
  assign accept_now = stage[5] && mask != 0 && !busy && !vetoed && !run_stopping;
  assign lost_now   = stage[5] && mask != 0 && busy && running_crossing && !vetoed && !run_stopping;

  // From RESET_RUN until the run copy has followed it out of Running, no
  // crossing is accepted. The copy arrives later than the reset pulse, and an
  // accept in between would carry the old run's event number into the new one.
  assign run_stopping = reset_run || run_cleared;

  always_ff @(posedge clk) begin
    if (rst)            run_cleared <= 1'b0;
    else if (reset_run) run_cleared <= 1'b1;
    else if (!running)  run_cleared <= 1'b0;
  end

  // The accepted types for the scalers are registered apart from the mask,
  // because they are zero outside the accept cycle and the scalers then take
  // them without a decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept         <= 1'b0;
      accept_forced  <= 1'b0;
      spy_valid      <= 1'b0;
      lost_to_busy   <= 1'b0;
      accepted_mask  <= '0;
      accepted_types <= '0;
      word           <= '0;
    end else begin
      accept         <= accept_now;
      accept_forced  <= accept_now && fired[3];
      spy_valid      <= stage[5];
      lost_to_busy   <= lost_now;
      accepted_types <= mask & {4{accept_now}};
      if (stage[5]) begin
        accepted_mask <= mask;
        word          <= {^{m[2:0], result_electron_count, accept_now, mask},
                          m[2:0], result_electron_count, accept_now, mask, 1'b1};
      end
    end
  end

  assign decided = spy_valid;

  // pending flags
  always_ff @(posedge clk) begin
    if (rst) begin
      force_pending <= 1'b0;
      busy_flag     <= 1'b0;
      rejoin_flag   <= 1'b0;
    end else begin
      // only an accept whose crossing took the request uses it up
      if (force_trigger)                  force_pending <= 1'b1;
      else if (accept_forced || reset_run) force_pending <= 1'b0;

      if (lost_now)                    busy_flag <= 1'b1;
      else if (accept || reset_run ||
               (load && load_restart)) busy_flag <= 1'b0;

      if (load && load_rejoin)         rejoin_flag <= 1'b1;
      else if (accept || reset_run ||
               (load && load_restart)) rejoin_flag <= 1'b0;
    end
  end

  // serializer
  always_ff @(posedge clk) begin
    if (rst) begin
      word_held    <= '0;
      word_shift   <= '0;
      decision_out <= 1'b0;
    end else begin
      if (stage[HOLD_STAGE]) word_held <= word;
      if (stage[OUTPUT_STAGE]) begin
        decision_out <= word_held[0];
        word_shift   <= word_held[11:1];
      end else begin
        decision_out <= word_shift[0];
        word_shift   <= {1'b0, word_shift[10:1]};
      end
    end
  end

  // busy status
  always_ff @(posedge clk) begin
    if (rst) busy_status <= 5'b00001;
    else     busy_status <= {builder_busy, derand_busy, rate_busy, dead_count != 0,
                             !running | dead_count != 0 | rate_busy | derand_busy |
                             builder_busy | link_down};
  end

  // accept record and spy words
  assign accept_seq         = seq;
  assign spy_m              = m;
  assign spy_decision       = word;
  assign spy_electron_count = result_electron_count;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      spy_candidates[64*k +: 64] = {result_valid[k], result_electron[k], 7'd0,
                                    result_window[7*k +: 7], 3'd0, result_energy[13*k +: 13],
                                    6'd0, result_hit[10*k +: 10], 10'd0, result_ring[6*k +: 6]};
    end
  end

  assign accept_header[32*0 +: 32] = event_copy + 32'd1;
  assign accept_header[32*1 +: 32] = {pps_of_m, 12'd0, two_electron, pps_uncertain,
                                      rejoin_flag, busy_flag};
  assign accept_header[32*2 +: 32] = {m, 2'd0, result_electron_count, accepted_mask};
  assign accept_header[32*3 +: 32] = {2'd0, map_slots, 3'd0, candidates, 1'd0, offset, word};
  assign accept_header[32*4 +: 32] = '0;
  assign accept_header[32*5 +: 32] = link_up[31:0];
  assign accept_header[32*6 +: 32] = {14'd0, bad[33:32], 14'd0, link_up[33:32]};
  assign accept_header[32*7 +: 32] = bad[31:0];
  assign accept_header[32*8 +: 32] = '0;
  assign accept_header[32*41 +: 32] = '0;

  for (genvar k = 0; k < 16; k++) begin : header_candidates
    assign accept_header[32*(9 + 2*k) +: 64] = {spy_candidates[64*k +: 32],
                                                spy_candidates[64*k + 32 +: 32]};
  end

endmodule
