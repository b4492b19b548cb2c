// Control domain of the shell: host port, run control, loss monitors and busy
module l1t_control #(
  parameter int REFERENCE_HOLD_CYCLES = 65536
) (
  input  logic             ctrl_clk,
  input  logic             rst_ctrl,

  // pins
  input  logic             spi_sclk,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             spi_miso_enable,
  output logic             host_irq,
  output logic             phy_mdc,
  output logic             phy_mdio_out,
  output logic             phy_mdio_enable,
  input  logic             phy_mdio_in,
  output logic             phy_reset_n,
  output logic             busy_out,
  input  logic             pps_in,
  input  logic             ref_10mhz,

  // domain resets
  input  logic             proc_pll_locked,
  output logic             left_reset_request,
  output logic             right_reset_request,
  output logic             proc_reset_request,
  output logic             eth_reset_request,

  // link sides
  output logic [15:0]      scan_dwell,
  output logic [6:0]       scan_step,
  output logic [4:0]       error_limit,
  output logic [23:0]      pps_period,
  output logic             left_clock_stopped,
  output logic             right_clock_stopped,
  input  logic             left_clock_alive,
  input  logic             right_clock_alive,
  input  logic [24*3-1:0]  left_link_state,
  input  logic [24*7-1:0]  left_link_tap,
  input  logic [24*4-1:0]  left_link_offset,
  input  logic [10*3-1:0]  right_link_state,
  input  logic [10*7-1:0]  right_link_tap,
  input  logic [10*4-1:0]  right_link_offset,
  input  logic [33:0]      link_up,

  // processing block, control-domain side
  output logic [3:0]       trigger_enable,
  output logic [15:0]      cluster_prescale,
  output logic [15:0]      random_divider,
  output logic [31:0]      random_seed,
  output logic [8:0]       random_match,
  output logic [15:0]      dead_time,
  output logic [5:0]       rate_cap_n,
  output logic [23:0]      rate_cap_w,
  output logic [2:0]       read_offset,
  output logic [33:0]      link_enable,
  output logic [12:0]      cluster_threshold,
  output logic [12:0]      electron_threshold,
  output logic [9:0]       hit_threshold,
  output logic [5:0]       ring_count_threshold,
  output logic [5:0]       ring_block_threshold,
  output logic             run_running,
  output logic             run_counting,
  output logic             load_toggle,
  output logic [1:0]       load_kind,
  output logic [15:0]      load_pps,
  output logic [31:0]      load_events,
  output logic             pps_uncertain,
  output logic             force_trigger,
  output logic             rate_cap_clear,
  output logic             scaler_request_toggle,
  output logic [5:0]       scaler_index,
  input  logic             scaler_response_toggle,
  input  logic [31:0]      scaler_response_data,
  input  logic             scaler_response_refused,
  output logic             proc_in_reset,
  input  logic             proc_reset_seen,
  input  logic             accept_seen,
  input  logic             reset_run_seen,
  input  logic [4:0]       processing_busy_status,
  input  logic [34*7-1:0]  link_phase_seen,
  input  logic [33:0]      link_phase_flag_seen,
  input  logic [31:0]      core_config_seen,

  // core host table port
  output logic             host_lin_write,
  output logic             host_map_write,
  output logic             host_read,
  output logic             host_read_map,
  output logic [14:0]      host_address,
  output logic [31:0]      host_write_data,
  input  logic [31:0]      host_read_data,

  // readout block
  output logic [47:0]      src_mac,
  output logic [47:0]      dst_mac,
  output logic [31:0]      src_ip,
  output logic [31:0]      dst_ip,
  output logic [31:0]      udp_ports,
  output logic             eth_enable,
  output logic [4:0]       derand_busy_events,
  output logic             reset_run,
  output logic [8:0]       spy_control,
  output logic             spy_start,
  output logic             spy_read,
  output logic [11:0]      spy_address,
  input  logic [31:0]      spy_read_data,
  input  logic [31:0]      spy_status,
  input  logic             spy_finished,
  input  logic [15:0]      lost_events
);

  logic        write_strobe;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        read_strobe;
  logic [15:0] read_address;
  logic        read_ready;
  logic [31:0] read_data;
  logic        bad_command;

  logic        command_strobe;
  logic [4:0]  command;
  logic [2:0]  run_state;
  logic [2:0]  run_origin;
  logic        remembered_enable;
  logic        all_healthy;
  logic        rejoin_pending;
  logic        command_ignored;
  logic        entered_holding;
  logic        rejoined;
  logic [31:0] event_counter;
  logic [15:0] pps_counter;
  logic [31:0] pps_measured;
  logic [15:0] pps_holdover;
  logic [3:0]  domain_reset;
  logic [9:0]  busy_status;

  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  logic        reference_lost;
  logic [33:0] link_up_synced;
  logic [33:0] link_stopped;
  logic [33:0] link_stale;
  logic [33:0] link_up_view;
  logic [33:0] link_up_previous;
  logic [34*3-1:0] link_state;
  logic [34*3-1:0] link_state_view;
  logic        link_down;
  logic        link_down_event;
  logic        clock_stopped;

  // host port
  l1t_spi_slave spi (
    .clk             (ctrl_clk),
    .rst             (rst_ctrl),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .write_strobe    (write_strobe),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_strobe     (read_strobe),
    .read_address    (read_address),
    .read_ready      (read_ready),
    .read_data       (read_data),
    .bad_command     (bad_command)
  );

  assign busy_status = {busy_out, clock_stopped, reference_lost, proc_in_reset, link_down,
                        processing_busy_status[4:1], run_state != 3'd4};

  l1t_host_regs registers (
    .clk                    (ctrl_clk),
    .rst                    (rst_ctrl),
    .write_strobe           (write_strobe),
    .write_address          (write_address),
    .write_data             (write_data),
    .read_strobe            (read_strobe),
    .read_address           (read_address),
    .read_ready             (read_ready),
    .read_data              (read_data),
    .bad_command            (bad_command),
    .command_strobe         (command_strobe),
    .command                (command),
    .force_trigger          (force_trigger),
    .spy_start              (spy_start),
    .rate_cap_clear         (rate_cap_clear),
    .run_state              (run_state),
    .run_origin             (run_origin),
    .remembered_enable      (remembered_enable),
    .pps_uncertain          (pps_uncertain),
    .reference_lost         (reference_lost),
    .proc_in_reset          (proc_in_reset),
    .all_healthy            (all_healthy),
    .rejoin_pending         (rejoin_pending),
    .command_ignored        (command_ignored),
    .entered_holding        (entered_holding),
    .rejoined               (rejoined),
    .link_down_event        (link_down_event),
    .event_counter          (event_counter),
    .pps_counter            (pps_counter),
    .pps_measured           (pps_measured),
    .lost_events            (lost_events),
    .busy_status            (busy_status),
    .core_config            (core_config_seen),
    .link_state             (link_state_view),
    .link_tap               ({right_link_tap, left_link_tap}),
    .link_offset            ({right_link_offset, left_link_offset}),
    .link_phase             (link_phase_seen),
    .link_phase_flag        (link_phase_flag_seen),
    .domain_reset           (domain_reset),
    .trigger_enable         (trigger_enable),
    .cluster_prescale       (cluster_prescale),
    .random_divider         (random_divider),
    .random_seed            (random_seed),
    .random_match           (random_match),
    .dead_time              (dead_time),
    .rate_cap_n             (rate_cap_n),
    .rate_cap_w             (rate_cap_w),
    .derand_busy_events     (derand_busy_events),
    .pps_period             (pps_period),
    .pps_holdover           (pps_holdover),
    .read_offset            (read_offset),
    .link_enable            (link_enable),
    .error_limit            (error_limit),
    .scan_dwell             (scan_dwell),
    .scan_step              (scan_step),
    .cluster_threshold      (cluster_threshold),
    .electron_threshold     (electron_threshold),
    .hit_threshold          (hit_threshold),
    .ring_count_threshold   (ring_count_threshold),
    .ring_block_threshold   (ring_block_threshold),
    .src_mac                (src_mac),
    .dst_mac                (dst_mac),
    .src_ip                 (src_ip),
    .dst_ip                 (dst_ip),
    .udp_ports              (udp_ports),
    .eth_enable             (eth_enable),
    .phy_reset_n            (phy_reset_n),
    .spy_control            (spy_control),
    .mdio_start             (mdio_start),
    .mdio_read              (mdio_read),
    .mdio_phy_address       (mdio_phy_address),
    .mdio_register          (mdio_register),
    .mdio_write_data        (mdio_write_data),
    .mdio_busy              (mdio_busy),
    .mdio_read_data         (mdio_read_data),
    .scaler_request_toggle  (scaler_request_toggle),
    .scaler_index           (scaler_index),
    .scaler_response_toggle (scaler_response_toggle),
    .scaler_response_data   (scaler_response_data),
    .scaler_response_refused (scaler_response_refused),
    .spy_read               (spy_read),
    .spy_address            (spy_address),
    .spy_read_data          (spy_read_data),
    .spy_status             (spy_status),
    .spy_finished           (spy_finished),
    .host_lin_write         (host_lin_write),
    .host_map_write         (host_map_write),
    .host_read              (host_read),
    .host_read_map          (host_read_map),
    .host_address           (host_address),
    .host_write_data        (host_write_data),
    .host_read_data         (host_read_data),
    .host_irq               (host_irq)
  );

  // loss monitors
  l1t_loss_monitor monitor_left (
    .clk   (ctrl_clk),
    .rst   (rst_ctrl),
    .level (left_clock_alive),
    .lost  (left_clock_stopped)
  );

  l1t_loss_monitor monitor_right (
    .clk   (ctrl_clk),
    .rst   (rst_ctrl),
    .level (right_clock_alive),
    .lost  (right_clock_stopped)
  );

  l1t_loss_monitor monitor_reference (
    .clk   (ctrl_clk),
    .rst   (rst_ctrl),
    .level (ref_10mhz),
    .lost  (reference_lost)
  );

  assign clock_stopped = left_clock_stopped | right_clock_stopped;

  // link health
  l1t_sync #(.WIDTH(34)) sync_link_up (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (link_up),
    .q   (link_up_synced)
  );

  // A receiver leaves UP only on its own clock, so with that clock stopped
  // its UP flag and status stay frozen. Each link of a stopped side is taken
  // as DOWN here until its receiver has been seen out of UP.
  assign link_stopped = {{10{right_clock_stopped}}, {24{left_clock_stopped}}};
  assign link_state   = {right_link_state, left_link_state};

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      link_stale   <= '0;
      link_up_view <= '0;
    end else begin
      for (int i = 0; i < 34; i++) begin
        link_stale[i] <= link_stopped[i] ||
                         (link_stale[i] && (link_up_synced[i] || link_state[3*i +: 3] == 3'd3));
      end
      link_up_view <= link_up_synced & ~link_stopped & ~link_stale;
    end
  end

  for (genvar i = 0; i < 34; i++) begin : state_view
    assign link_state_view[3*i +: 3] = link_stale[i] ? 3'd4 : link_state[3*i +: 3];
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) link_up_previous <= '0;
    else          link_up_previous <= link_up_view;
  end

  assign link_down       = |(~link_up_view & link_enable);
  assign link_down_event = |(link_up_previous & ~link_up_view & link_enable);
  assign proc_in_reset   = proc_reset_request | proc_reset_seen;

  // run control
  l1t_run_control #(
    .REFERENCE_HOLD_CYCLES (REFERENCE_HOLD_CYCLES)
  ) run (
    .clk                 (ctrl_clk),
    .rst                 (rst_ctrl),
    .command_strobe      (command_strobe),
    .command             (command),
    .pps_holdover        (pps_holdover),
    .domain_reset        (domain_reset),
    .pps_in              (pps_in),
    .reference_lost      (reference_lost),
    .proc_pll_locked     (proc_pll_locked),
    .proc_in_reset       (proc_in_reset),
    .link_down           (link_down),
    .clock_stopped       (clock_stopped),
    .accept              (accept_seen),
    .reset_run_seen      (reset_run_seen),
    .processing_busy     (processing_busy_status[0]),
    .state               (run_state),
    .origin              (run_origin),
    .remembered_enable   (remembered_enable),
    .pps_uncertain       (pps_uncertain),
    .all_healthy         (all_healthy),
    .rejoin_pending      (rejoin_pending),
    .command_ignored     (command_ignored),
    .entered_holding     (entered_holding),
    .rejoined            (rejoined),
    .reset_run           (reset_run),
    .event_counter       (event_counter),
    .pps_counter         (pps_counter),
    .pps_measured        (pps_measured),
    .run_running         (run_running),
    .run_counting        (run_counting),
    .load_toggle         (load_toggle),
    .load_kind           (load_kind),
    .load_pps            (load_pps),
    .load_events         (load_events),
    .busy_out            (busy_out),
    .left_reset_request  (left_reset_request),
    .right_reset_request (right_reset_request),
    .proc_reset_request  (proc_reset_request),
    .eth_reset_request   (eth_reset_request)
  );

  // PHY management
  l1t_mdio mdio (
    .clk              (ctrl_clk),
    .rst              (rst_ctrl),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy_address      (mdio_phy_address),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .phy_mdc          (phy_mdc),
    .phy_mdio_out     (phy_mdio_out),
    .phy_mdio_enable  (phy_mdio_enable),
    .phy_mdio_in      (phy_mdio_in)
  );

endmodule
