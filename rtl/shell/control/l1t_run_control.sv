// Run state machine, event and PPS counters, PPS fill-in, busy pin and domain
// reset requests. The run starts at a PPS and moves to Holding on a loss, from
// which it rejoins at a PPS with every source healthy. PPS edges missed in an
// outage are filled in from the measured PPS period, rounded to the nearest.
module l1t_run_control #(
  parameter int REFERENCE_HOLD_CYCLES = 65536
) (
  input  logic        clk,
  input  logic        rst,

  // host commands, RESET_RUN to STOP in bits 0 to 4
  input  logic        command_strobe,
  input  logic [4:0]  command,
  input  logic [15:0] pps_holdover,
  input  logic [3:0]  domain_reset,

  // sources
  input  logic        pps_in,
  input  logic        reference_lost,
  input  logic        proc_pll_locked,
  input  logic        proc_in_reset,
  input  logic        link_down,
  input  logic        clock_stopped,
  input  logic        accept,
  input  logic        reset_run_seen,
  input  logic        processing_busy,

  // status
  output logic [2:0]  state,
  output logic [2:0]  origin,
  output logic        remembered_enable,
  output logic        pps_uncertain,
  output logic        all_healthy,
  output logic        rejoin_pending,
  output logic        command_ignored,
  output logic        entered_holding,
  output logic        rejoined,
  output logic        reset_run,
  output logic [31:0] event_counter,
  output logic [15:0] pps_counter,
  output logic [31:0] pps_measured,

  // run word for the processing domain
  output logic        run_running,
  output logic        run_counting,
  output logic        load_toggle,
  output logic [1:0]  load_kind,
  output logic [15:0] load_pps,
  output logic [31:0] load_events,

  // pins and reset requests
  output logic        busy_out,
  output logic        left_reset_request,
  output logic        right_reset_request,
  output logic        proc_reset_request,
  output logic        eth_reset_request
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] STANDBY  = 3'd1;
  localparam logic [2:0] ARMED    = 3'd2;
  localparam logic [2:0] COUNTING = 3'd3;
  localparam logic [2:0] RUNNING  = 3'd4;
  localparam logic [2:0] HOLDING  = 3'd5;

  localparam logic [1:0] LOAD_PLAIN  = 2'd0;
  localparam logic [1:0] LOAD_START  = 2'd1;
  localparam logic [1:0] LOAD_REJOIN = 2'd2;

  logic        pps_synced;
  logic        pps_previous;
  logic        pps_edge;
  logic        pll_locked_synced;
  logic        loss;
  logic        counting_state;

  logic [31:0] interval;
  logic [31:0] last_interval;
  logic [31:0] interval_difference;
  logic        interval_steady;
  logic [31:0] phase;
  logic [15:0] quotient;
  logic        over_holdover;
  logic [15:0] filled_increment;
  logic [15:0] pps_increment;

  logic [2:0]  next_state;
  logic [2:0]  next_origin;
  logic        next_enable;
  logic        next_ignored;
  logic        next_holding;
  logic        next_clear;
  logic        start_load;
  logic        rejoin_load;

  logic        clear_waiting;
  logic        reference_hold;
  logic [$clog2(REFERENCE_HOLD_CYCLES+1)-1:0] reference_good_cycles;

  // PPS edge
  l1t_sync sync_pps (
    .clk (clk),
    .rst (rst),
    .d   (pps_in),
    .q   (pps_synced)
  );

  l1t_sync sync_pll_locked (
    .clk (clk),
    .rst (rst),
    .d   (proc_pll_locked),
    .q   (pll_locked_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) pps_previous <= 1'b1;
    else     pps_previous <= pps_synced;
  end

  assign pps_edge = pps_synced & ~pps_previous;

  // health
  assign loss           = reference_lost | proc_in_reset | link_down;
  assign all_healthy    = ~loss;
  assign counting_state = state == COUNTING || state == RUNNING || state == HOLDING;
  assign rejoin_pending = state == HOLDING && all_healthy;

  // PPS period measurement
  // A period is taken once two intervals in a row agree to 1/8, so a first
  // interval cut by reset or an outage never becomes the measure.
  assign interval_difference = interval > last_interval ? interval - last_interval
                                                        : last_interval - interval;
  assign interval_steady     = last_interval != 0 &&
                               interval_difference <= {3'b000, last_interval[31:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      interval      <= '0;
      last_interval <= '0;
      pps_measured  <= '0;
    end else if (pps_edge) begin
      interval      <= 32'd1;
      last_interval <= interval;
      if (interval_steady) pps_measured <= interval;
    end else if (interval != '1) begin
      interval <= interval + 32'd1;
    end
  end

  // elapsed time since the last PPS as whole measured periods and a remainder
  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= '0;
      quotient      <= '0;
      over_holdover <= 1'b0;
    end else if (pps_edge) begin
      phase         <= 32'd1;
      quotient      <= '0;
      over_holdover <= 1'b0;
    end else if (pps_measured != 0 && phase >= pps_measured - 32'd1) begin
      phase <= '0;
      if (quotient != '1) quotient <= quotient + 16'd1;
      if (quotient >= pps_holdover) over_holdover <= 1'b1;
    end else begin
      phase <= phase + 32'd1;
    end
  end

  assign filled_increment = quotient + 16'({phase, 1'b0} >= {1'b0, pps_measured});
  assign pps_increment    = (pps_measured == 0 || filled_increment == 0) ? 16'd1
                                                                          : filled_increment;

  // run state, events first, then commands lowest bit first
  always_comb begin
    next_state   = state;
    next_origin  = origin;
    next_enable  = remembered_enable;
    next_ignored = 1'b0;
    next_holding = 1'b0;
    next_clear   = 1'b0;
    start_load   = 1'b0;
    rejoin_load  = 1'b0;

    if (loss && (state == COUNTING || state == RUNNING)) begin
      next_state   = HOLDING;
      next_origin  = state;
      next_enable  = state == RUNNING;
      next_holding = 1'b1;
    end else if (pps_edge && all_healthy && state == ARMED) begin
      next_state = COUNTING;
      start_load = 1'b1;
    end else if (pps_edge && all_healthy && state == HOLDING) begin
      next_state  = remembered_enable ? RUNNING : COUNTING;
      next_origin = IDLE;
      rejoin_load = 1'b1;
    end

    if (command_strobe) begin
      for (int b = 0; b < 5; b++) begin
        if (command[b]) begin
          case (b)
            0: begin
              next_state  = STANDBY;
              next_origin = IDLE;
              next_enable = 1'b0;
              next_clear  = 1'b1;
            end
            1: begin
              if (next_state == STANDBY) next_state = ARMED;
              else                       next_ignored = 1'b1;
            end
            2: begin
              if (next_state == COUNTING) begin
                next_state  = RUNNING;
                next_enable = 1'b1;
              end else if (next_state == HOLDING) begin
                next_enable = 1'b1;
              end else begin
                next_ignored = 1'b1;
              end
            end
            3: begin
              if (next_state == RUNNING) begin
                next_state  = COUNTING;
                next_enable = 1'b0;
              end else if (next_state == HOLDING) begin
                next_enable = 1'b0;
              end else begin
                next_ignored = 1'b1;
              end
            end
            default: begin
              next_state  = IDLE;
              next_origin = IDLE;
              next_enable = 1'b0;
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      origin            <= IDLE;
      remembered_enable <= 1'b0;
      command_ignored   <= 1'b0;
      entered_holding   <= 1'b0;
      rejoined          <= 1'b0;
      reset_run         <= 1'b0;
    end else begin
      state             <= next_state;
      origin            <= next_origin;
      remembered_enable <= next_enable;
      command_ignored   <= next_ignored;
      entered_holding   <= next_holding;
      rejoined          <= rejoin_load;
      reset_run         <= next_clear;
    end
  end

  // counters and the load message
  always_ff @(posedge clk) begin
    if (rst) begin
      event_counter <= '0;
      pps_counter   <= '0;
      pps_uncertain <= 1'b0;
      load_toggle   <= 1'b0;
      load_kind     <= LOAD_PLAIN;
      load_pps      <= '0;
      load_events   <= '0;
    end else begin
      if (accept && !clear_waiting) event_counter <= event_counter + 32'd1;

      if (counting_state && over_holdover) pps_uncertain <= 1'b1;

      if (pps_edge && start_load) begin
        pps_counter <= '0;
        load_toggle <= ~load_toggle;
        load_kind   <= LOAD_START;
        load_pps    <= '0;
        load_events <= event_counter;
      end else if (pps_edge && counting_state) begin
        pps_counter <= pps_counter + pps_increment;
        load_toggle <= ~load_toggle;
        load_kind   <= rejoin_load ? LOAD_REJOIN : LOAD_PLAIN;
        load_pps    <= pps_counter + pps_increment;
        load_events <= event_counter;
      end

      if (next_clear) begin
        event_counter <= '0;
        pps_counter   <= '0;
        pps_uncertain <= 1'b0;
      end
    end
  end

  // Accepts that the processing domain decided before RESET_RUN reached it
  // still arrive after the clear. They are numbered in the old run, so they
  // are not counted until the processing domain reports the reset back. An
  // accept in the cycle of that report is one of them.
  always_ff @(posedge clk) begin
    if (rst)                                 clear_waiting <= 1'b0;
    else if (next_clear)                     clear_waiting <= 1'b1;
    else if (reset_run_seen || proc_in_reset) clear_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_running  <= 1'b0;
      run_counting <= 1'b0;
    end else begin
      run_running  <= next_state == RUNNING;
      run_counting <= next_state == COUNTING || next_state == RUNNING || next_state == HOLDING;
    end
  end

  // busy pin
  always_ff @(posedge clk) begin
    if (rst) busy_out <= 1'b1;
    else     busy_out <= processing_busy | proc_in_reset | reference_lost | link_down |
                         clock_stopped | state != RUNNING;
  end

  // reference hold and reset requests
  // The processing domain is held after a reference loss until the reference
  // has been back for REFERENCE_HOLD_CYCLES, because its PLL output is not
  // trusted before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_hold        <= 1'b1;
      reference_good_cycles <= '0;
    end else if (reference_lost) begin
      reference_hold        <= 1'b1;
      reference_good_cycles <= '0;
    end else if (reference_good_cycles != ($bits(reference_good_cycles))'(REFERENCE_HOLD_CYCLES)) begin
      reference_good_cycles <= reference_good_cycles + 1'b1;
    end else begin
      reference_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_reset_request  <= 1'b1;
      right_reset_request <= 1'b1;
      proc_reset_request  <= 1'b1;
      eth_reset_request   <= 1'b1;
    end else begin
      left_reset_request  <= domain_reset[0];
      right_reset_request <= domain_reset[1];
      proc_reset_request  <= domain_reset[2] | reference_hold | ~pll_locked_synced;
      eth_reset_request   <= domain_reset[3];
    end
  end

endmodule
