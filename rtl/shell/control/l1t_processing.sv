// Processing domain of the shell: timing, core registers, trigger and scalers
module l1t_processing (
  input  logic               proc_clk,
  input  logic               rst_proc,
  input  logic               ctrl_clk,
  input  logic               rst_ctrl,

  // pins
  input  logic               pps_in,
  output logic               decision_out,
  output logic               pps_sampled,

  // slot reader
  output logic               crossing_start,
  output logic               crossing_next,
  output logic               second_next,
  output logic [23:0]        board_crossing,
  output logic [47:0]        crossing_seq,
  output logic [2:0]         slot_read_offset,
  output logic [23:0]        slot_pps_period,
  output logic [33:0]        slot_link_enable,
  input  logic               xing_valid,
  input  logic [33:0]        xing_load,
  input  logic [23:0]        xing_m,
  input  logic [47:0]        xing_seq,
  input  logic [34*48-1:0]   xing_payload,
  input  logic [33:0]        xing_bad,
  input  logic               xing_zero,
  input  logic [8:0]         xing_veto,
  input  logic [33:0]        xing_link_up,
  input  logic [34*7-1:0]    link_phase,
  input  logic [33:0]        link_phase_flag,

  // core
  output logic               core_in_start,
  output logic [1151:0]      core_in_towers,
  output logic [479:0]       core_in_tiles,
  output logic [12:0]        core_cluster_threshold,
  output logic [12:0]        core_electron_threshold,
  output logic [9:0]         core_hit_threshold,
  output logic [5:0]         core_ring_count_threshold,
  output logic [5:0]         core_ring_block_threshold,
  input  logic               core_out_start,
  input  logic [15:0]        core_out_valid,
  input  logic [15:0]        core_out_electron,
  input  logic [111:0]       core_out_window,
  input  logic [207:0]       core_out_energy,
  input  logic [159:0]       core_out_hit,
  input  logic [95:0]        core_out_ring,
  input  logic [1:0]         core_out_electron_count,
  input  logic [31:0]        core_config,

  // readout block, processing domain
  output logic               accept,
  output logic [47:0]        accept_seq,
  output logic [42*32-1:0]   accept_header,
  output logic               spy_valid,
  output logic [23:0]        spy_m,
  output logic [11:0]        spy_decision,
  output logic [1:0]         spy_electron_count,
  output logic [16*64-1:0]   spy_candidates,
  input  logic               derand_busy,
  input  logic               builder_busy,
  input  logic               event_written,
  input  logic [31:0]        datagram_count,

  // control block, control domain
  input  logic [3:0]         trigger_enable,
  input  logic [15:0]        cluster_prescale,
  input  logic [15:0]        random_divider,
  input  logic [31:0]        random_seed,
  input  logic [8:0]         random_match,
  input  logic [15:0]        dead_time,
  input  logic [5:0]         rate_cap_n,
  input  logic [23:0]        rate_cap_w,
  input  logic [23:0]        pps_period,
  input  logic [2:0]         read_offset,
  input  logic [33:0]        link_enable,
  input  logic [12:0]        cluster_threshold,
  input  logic [12:0]        electron_threshold,
  input  logic [9:0]         hit_threshold,
  input  logic [5:0]         ring_count_threshold,
  input  logic [5:0]         ring_block_threshold,
  input  logic               run_running,
  input  logic               run_counting,
  input  logic               load_toggle,
  input  logic [1:0]         load_kind,
  input  logic [15:0]        load_pps,
  input  logic [31:0]        load_events,
  input  logic               pps_uncertain,
  input  logic               force_trigger,
  input  logic               rate_cap_clear,
  input  logic               reset_run,
  input  logic               proc_in_reset,
  input  logic               scaler_request_toggle,
  input  logic [5:0]         scaler_index,
  output logic               scaler_response_toggle,
  output logic [31:0]        scaler_response_data,
  output logic               scaler_response_refused,
  output logic               proc_reset_seen,
  output logic               accept_seen,
  output logic               reset_run_seen,
  output logic [4:0]         processing_busy_status,
  output logic [34*7-1:0]    link_phase_seen,
  output logic [33:0]        link_phase_flag_seen,
  output logic [31:0]        core_config_seen
);

  localparam int CONFIG_WIDTH = 232;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
    4'd0, 16'd1000, 16'd1, 32'd1, 9'd1, 16'd5, 6'd32, 24'd4000, 24'd10000000, 3'd1,
    {34{1'b1}}, 13'd64, 13'd128, 10'd8, 6'd2, 6'd6
  };

  logic [3:0]  proc_trigger_enable;
  logic [15:0] proc_cluster_prescale;
  logic [15:0] proc_random_divider;
  logic [31:0] proc_random_seed;
  logic [8:0]  proc_random_match;
  logic [15:0] proc_dead_time;
  logic [5:0]  proc_rate_cap_n;
  logic [23:0] proc_rate_cap_w;
  logic [33:0] proc_link_enable;
  logic        rst_config;
  logic [12:0] proc_cluster_threshold;
  logic [12:0] proc_electron_threshold;
  logic [9:0]  proc_hit_threshold;
  logic [5:0]  proc_ring_count_threshold;
  logic [5:0]  proc_ring_block_threshold;

  logic        proc_running;
  logic        proc_counting;
  logic        proc_load_toggle;
  logic [1:0]  proc_load_kind;
  logic [15:0] proc_load_pps;
  logic [31:0] proc_load_events;
  logic        proc_pps_uncertain;
  logic        load_toggle_seen;
  logic        load;
  logic        load_apply;
  logic        load_restart;
  logic        load_rejoin;

  logic        ctrl_dest_rst;
  logic        proc_force;
  logic        proc_rate_cap_clear;
  logic        proc_reset_run;
  logic        reset_run_done;

  logic        proc_scaler_toggle;
  logic [5:0]  proc_scaler_index;
  logic        scaler_toggle_seen;
  logic        scaler_request;
  logic        scaler_hold;
  logic        scaler_open;
  logic        scaler_done;
  logic [31:0] scaler_data;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_refused;

  logic [1:0]  pps_epoch;
  logic [1:0]  previous_epoch;
  logic [15:0] pps_copy;
  logic [31:0] event_copy;
  logic        captured_late;
  logic [2:0]  veto_any_late;
  logic        vetoed_late;
  logic        vetoed_captured;
  logic [33:0] bad_late;

  logic         result_start;
  logic [15:0]  result_valid;
  logic [15:0]  result_electron;
  logic [111:0] result_window;
  logic [207:0] result_energy;
  logic [159:0] result_hit;
  logic [95:0]  result_ring;
  logic [1:0]   result_electron_count;

  logic [4:0]  busy_status;
  logic        decided;
  logic [3:0]  fired;
  logic [3:0]  accepted_types;
  logic        lost_to_busy;

  // control to processing
  // The configuration copy is reset by the control reset only. Were it reset
  // with the processing domain, the first crossings after a processing reset
  // would be read with the default READ_OFFSET and PPS_PERIOD.
  l1t_sync sync_config_reset (
    .clk (proc_clk),
    .rst (1'b0),
    .d   (rst_ctrl),
    .q   (rst_config)
  );

  l1t_bus_sync #(
    .WIDTH       (CONFIG_WIDTH),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) sync_config (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data ({trigger_enable, cluster_prescale, random_divider, random_seed, random_match,
                   dead_time, rate_cap_n, rate_cap_w, pps_period, read_offset, link_enable,
                   cluster_threshold, electron_threshold, hit_threshold,
                   ring_count_threshold, ring_block_threshold}),
    .dest_clk    (proc_clk),
    .dest_rst    (rst_config),
    .dest_data   ({proc_trigger_enable, proc_cluster_prescale, proc_random_divider,
                   proc_random_seed, proc_random_match, proc_dead_time, proc_rate_cap_n,
                   proc_rate_cap_w, slot_pps_period, slot_read_offset, proc_link_enable,
                   proc_cluster_threshold, proc_electron_threshold, proc_hit_threshold,
                   proc_ring_count_threshold, proc_ring_block_threshold})
  );

  l1t_bus_sync #(.WIDTH(54)) sync_run (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data ({run_running, run_counting, load_toggle, load_kind, load_pps, load_events,
                   pps_uncertain}),
    .dest_clk    (proc_clk),
    .dest_rst    (rst_proc),
    .dest_data   ({proc_running, proc_counting, proc_load_toggle, proc_load_kind,
                   proc_load_pps, proc_load_events, proc_pps_uncertain})
  );

  always_ff @(posedge proc_clk) begin
    if (rst_proc) load_toggle_seen <= 1'b0;
    else          load_toggle_seen <= proc_load_toggle;
  end

  assign load         = proc_load_toggle != load_toggle_seen;
  assign load_restart = proc_load_kind == 2'd1;
  assign load_rejoin  = proc_load_kind == 2'd2;

  // Command pulses are held off at the source while the processing domain is
  // in reset, so that a toggle left at 1 cannot fire again after the release.
  assign ctrl_dest_rst = rst_ctrl | proc_in_reset;

  l1t_pulse_sync sync_force (
    .source_clk   (ctrl_clk),
    .source_hold  (proc_in_reset),
    .source_pulse (force_trigger),
    .dest_clk     (proc_clk),
    .dest_rst     (rst_proc),
    .dest_pulse   (proc_force)
  );

  l1t_pulse_sync sync_rate_cap_clear (
    .source_clk   (ctrl_clk),
    .source_hold  (proc_in_reset),
    .source_pulse (rate_cap_clear),
    .dest_clk     (proc_clk),
    .dest_rst     (rst_proc),
    .dest_pulse   (proc_rate_cap_clear)
  );

  // The run reset pulse is not gated with the processing reset, because every
  // user gives the reset priority, and the gate would put the reset into the
  // write enables of the scaler RAMs.
  l1t_pulse_sync sync_reset_run (
    .source_clk   (ctrl_clk),
    .source_hold  (proc_in_reset),
    .source_pulse (reset_run),
    .dest_clk     (proc_clk),
    .dest_rst     (1'b0),
    .dest_pulse   (proc_reset_run)
  );

  // The scaler handshake is reset with the control domain only, so that a
  // processing reset alone leaves the toggles of the two sides together.
  l1t_bus_sync #(.WIDTH(7)) sync_scaler_request (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data ({scaler_request_toggle, scaler_index}),
    .dest_clk    (proc_clk),
    .dest_rst    (rst_config),
    .dest_data   ({proc_scaler_toggle, proc_scaler_index})
  );

  // processing to control
  l1t_sync #(.RESET_VALUE(1'b1)) sync_proc_reset (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (rst_proc),
    .q   (proc_reset_seen)
  );

  l1t_pulse_sync sync_accept (
    .source_clk   (proc_clk),
    .source_hold  (1'b0),
    .source_pulse (accept),
    .dest_clk     (ctrl_clk),
    .dest_rst     (ctrl_dest_rst),
    .dest_pulse   (accept_seen)
  );

  // The trigger takes no accept from the cycle of the run reset on, and
  // this pulse starts a cycle later, so every accept of the old run crosses
  // ahead of it or beside it.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) reset_run_done <= 1'b0;
    else          reset_run_done <= proc_reset_run;
  end

  l1t_pulse_sync sync_reset_run_done (
    .source_clk   (proc_clk),
    .source_hold  (1'b0),
    .source_pulse (reset_run_done),
    .dest_clk     (ctrl_clk),
    .dest_rst     (ctrl_dest_rst),
    .dest_pulse   (reset_run_seen)
  );

  l1t_sync #(.WIDTH(5), .RESET_VALUE(5'b00001)) sync_busy (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (busy_status),
    .q   (processing_busy_status)
  );

  l1t_bus_sync #(.WIDTH(34)) sync_scaler_response (
    .source_clk  (proc_clk),
    .source_rst  (rst_config),
    .source_data ({response_toggle, response_refused, response_data}),
    .dest_clk    (ctrl_clk),
    .dest_rst    (rst_ctrl),
    .dest_data   ({scaler_response_toggle, scaler_response_refused, scaler_response_data})
  );

  l1t_bus_sync #(.WIDTH(34*8 + 32)) sync_link_phase (
    .source_clk  (proc_clk),
    .source_rst  (rst_proc),
    .source_data ({link_phase, link_phase_flag, core_config}),
    .dest_clk    (ctrl_clk),
    .dest_rst    (rst_ctrl),
    .dest_data   ({link_phase_seen, link_phase_flag_seen, core_config_seen})
  );

  // board timing
  l1t_proc_timing timing (
    .clk             (proc_clk),
    .rst             (rst_proc),
    .pps_in          (pps_in),
    .pps_period      (slot_pps_period),
    .counting        (proc_counting),
    .load            (load),
    .load_events_too (load_restart | load_rejoin),
    .load_pps        (proc_load_pps),
    .load_events     (proc_load_events),
    .accept          (accept),
    .load_apply      (load_apply),
    .pps_sampled     (pps_sampled),
    .crossing_start  (crossing_start),
    .crossing_next   (crossing_next),
    .second_next     (second_next),
    .board_crossing  (board_crossing),
    .crossing_seq    (crossing_seq),
    .pps_epoch       (pps_epoch),
    .previous_epoch  (previous_epoch),
    .pps_copy        (pps_copy),
    .event_copy      (event_copy)
  );

  // core input registers
  // Tower channel ch sits in bits 8ch of the left payloads and tile t in bits
  // 4t of the right payloads, so both map straight onto the core vectors.
  // The core inputs load one cycle after the crossing is captured, from the
  // slot capture, which holds its data for the whole crossing.
  // The slot reader registers the veto as nine group flags and the m = 0
  // flag, at the capture. Every link ORs them into a copy of its own beside
  // its 48 core input flops, through kept LUTs of its own, because synthesis
  // would otherwise share one set of LUTs between all links and put a route
  // across the die behind it. Every core input flop takes the last OR in its
  // own LUT.
  localparam int LINK_BITS = 48;
  localparam logic [15:0] ANY = 16'hFFFE;

  logic [1631:0] core_in_bits;

  assign slot_link_enable = proc_link_enable;

  for (genvar i = 0; i < 34; i++) begin : core_in_link
    logic       loading;
    logic [2:0] veto_next;
    logic [2:0] veto;

    // The load copy takes the processing reset on its own set/reset pin, so
    // no LUT comes before it. Its input is the slot reader's copy of
    // xing_valid beside this link's read.
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep *) TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("LSR_OVER_CE"),
      .REGSET ("RESET")
    ) load_copy (
      .CLK (proc_clk),
      .LSR (rst_proc),
      .CE  (1'b1),
      .DI  (xing_load[i]),
      .M   (),
      .Q   (loading)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    (* keep *) LUT4 #(.INIT(ANY)) veto_left (
      .A (xing_veto[0]),
      .B (xing_veto[1]),
      .C (xing_veto[2]),
      .D (xing_veto[3]),
      .Z (veto_next[0])
    );

    (* keep *) LUT4 #(.INIT(ANY)) veto_middle (
      .A (xing_veto[4]),
      .B (xing_veto[5]),
      .C (xing_veto[6]),
      .D (1'b0),
      .Z (veto_next[1])
    );

    (* keep *) LUT4 #(.INIT(ANY)) veto_right (
      .A (xing_veto[7]),
      .B (xing_veto[8]),
      .C (xing_zero),
      .D (1'b0),
      .Z (veto_next[2])
    );

    l1t_copy_reg #(
      .WIDTH (3)
    ) veto_copy (
      .clk    (proc_clk),
      .enable (1'b1),
      .d      (veto_next),
      .q      (veto)
    );

    always_ff @(posedge proc_clk) begin
      if (rst_proc)     core_in_bits[LINK_BITS*i +: LINK_BITS] <= '0;
      else if (loading) core_in_bits[LINK_BITS*i +: LINK_BITS] <= (|veto)
                                                                 ? '0 : xing_payload[LINK_BITS*i +: LINK_BITS];
    end
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) core_in_start <= 1'b0;
    else          core_in_start <= captured_late;
  end

  assign core_in_towers = core_in_bits[24*48-1:0];
  assign core_in_tiles  = core_in_bits[34*48-1:24*48];

  // late copies of the capture for the trigger and the scalers
  // The bad reads go to the scalers only in the cycle after a capture.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) begin
      captured_late <= 1'b0;
      veto_any_late <= 3'b000;
      bad_late      <= '0;
    end else begin
      captured_late <= xing_valid;
      veto_any_late <= {|xing_veto[8:7] || xing_zero, |xing_veto[6:4], |xing_veto[3:0]};
      bad_late      <= xing_bad & {34{xing_valid}};
    end
  end

  assign vetoed_late = |veto_any_late;

  // The vetoed crossing for the scalers is a kept LUT, as synthesis would
  // share the OR above and put the capture behind it.
  (* keep *) LUT4 #(.INIT(16'hAAA8)) veto_event (
    .A (captured_late),
    .B (veto_any_late[0]),
    .C (veto_any_late[1]),
    .D (veto_any_late[2]),
    .Z (vetoed_captured)
  );

  always_ff @(posedge proc_clk) begin
    core_cluster_threshold    <= proc_cluster_threshold;
    core_electron_threshold   <= proc_electron_threshold;
    core_hit_threshold        <= proc_hit_threshold;
    core_ring_count_threshold <= proc_ring_count_threshold;
    core_ring_block_threshold <= proc_ring_block_threshold;
  end

  // core output registers
  // The core holds its results for a crossing, so these load on every cycle.
  // core_out_start then reaches a single flip-flop of the shell and not the
  // enables of all 611 result flops from the middle of the die.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) result_start <= 1'b0;
    else          result_start <= core_out_start;
    result_valid          <= core_out_valid;
    result_electron       <= core_out_electron;
    result_window         <= core_out_window;
    result_energy         <= core_out_energy;
    result_hit            <= core_out_hit;
    result_ring           <= core_out_ring;
    result_electron_count <= core_out_electron_count;
  end

  // decision
  l1t_trigger trigger (
    .clk                   (proc_clk),
    .rst                   (rst_proc),
    .crossing_start        (crossing_start),
    .board_crossing        (board_crossing),
    .pps_epoch             (pps_epoch),
    .previous_epoch        (previous_epoch),
    .xing_valid            (xing_valid),
    .xing_m                (xing_m),
    .xing_seq              (xing_seq),
    .xing_bad              (xing_bad),
    .xing_link_up          (xing_link_up),
    .xing_vetoed_late      (vetoed_late),
    .read_offset           (slot_read_offset),
    .link_enable           (proc_link_enable),
    .result_start          (result_start),
    .result_valid          (result_valid),
    .result_electron       (result_electron),
    .result_window         (result_window),
    .result_energy         (result_energy),
    .result_hit            (result_hit),
    .result_ring           (result_ring),
    .result_electron_count (result_electron_count),
    .two_electron          (core_config[16]),
    .map_slots             (core_config[13:8]),
    .candidates            (core_config[4:0]),
    .trigger_enable        (proc_trigger_enable),
    .cluster_prescale      (proc_cluster_prescale),
    .random_divider        (proc_random_divider),
    .random_seed           (proc_random_seed),
    .random_match          (proc_random_match),
    .dead_time             (proc_dead_time),
    .rate_cap_n            (proc_rate_cap_n),
    .rate_cap_w            (proc_rate_cap_w),
    .running               (proc_running),
    .load                  (load_apply),
    .load_restart          (load_restart),
    .load_rejoin           (load_rejoin),
    .pps_uncertain         (proc_pps_uncertain),
    .reset_run             (proc_reset_run),
    .force_trigger         (proc_force),
    .rate_cap_clear        (proc_rate_cap_clear),
    .pps_copy              (pps_copy),
    .event_copy            (event_copy),
    .derand_busy           (derand_busy),
    .builder_busy          (builder_busy),
    .accept                (accept),
    .accept_seq            (accept_seq),
    .accept_header         (accept_header),
    .spy_valid             (spy_valid),
    .spy_m                 (spy_m),
    .spy_decision          (spy_decision),
    .spy_electron_count    (spy_electron_count),
    .spy_candidates        (spy_candidates),
    .decision_out          (decision_out),
    .busy_status           (busy_status),
    .decided               (decided),
    .fired                 (fired),
    .accepted_types        (accepted_types),
    .lost_to_busy          (lost_to_busy)
  );

  // scalers
  // Every request is answered once, so the two toggles never drift apart. A
  // request that meets the processing reset, or is still open when the
  // reset begins, is answered with a refusal, taken from a registered copy
  // of the reset.
  assign scaler_request = proc_scaler_toggle != scaler_toggle_seen;

  always_ff @(posedge proc_clk) begin
    if (rst_proc) scaler_hold <= 1'b1;
    else          scaler_hold <= 1'b0;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_config) begin
      scaler_toggle_seen <= 1'b0;
      scaler_open        <= 1'b0;
      response_toggle    <= 1'b0;
      response_data      <= '0;
      response_refused   <= 1'b0;
    end else begin
      scaler_toggle_seen <= proc_scaler_toggle;
      if (scaler_hold && (scaler_open || scaler_request)) begin
        scaler_open      <= 1'b0;
        response_toggle  <= proc_scaler_toggle;
        response_data    <= '0;
        response_refused <= 1'b1;
      end else if (scaler_done && scaler_open) begin
        scaler_open      <= scaler_request;
        response_toggle  <= scaler_toggle_seen;
        response_data    <= scaler_data;
        response_refused <= 1'b0;
      end else if (scaler_request) begin
        scaler_open      <= 1'b1;
      end
    end
  end

  l1t_scalers scalers (
    .clk            (proc_clk),
    .rst            (rst_proc),
    .clear          (proc_reset_run),
    .crossing       (crossing_start),
    .vetoed         (vetoed_captured),
    .bad_reads      (bad_late),
    .decided        (decided),
    .fired          (fired),
    .accepted_types (accepted_types),
    .accepted       (accept),
    .lost_to_busy   (lost_to_busy),
    .event_written  (event_written),
    .datagram_count (datagram_count),
    .request        (scaler_request && !scaler_hold),
    .index          (proc_scaler_index),
    .data           (scaler_data),
    .done           (scaler_done)
  );

endmodule
