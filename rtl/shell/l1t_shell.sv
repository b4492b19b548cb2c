// Shell shared by every variant. It owns every pin, the clocks and resets, the
// link receivers, run control, trigger decision, readout and host port, and
// hands each crossing to the core and takes its results back. The shell does
// not depend on the variant, so one netlist serves them all.
module l1t_shell #(
  parameter int REFERENCE_HOLD_CYCLES = 65536
) (
  input  logic          left_link_clk,
  input  logic [23:0]   left_link,
  input  logic          right_link_clk,
  input  logic [9:0]    right_link,
  output logic          decision_out,
  output logic          busy_out,
  input  logic          ref_10mhz,
  input  logic          pps_in,
  input  logic          osc_25mhz,
  output logic          rgmii_txc,
  output logic          rgmii_tx_ctl,
  output logic [3:0]    rgmii_txd,
  output logic          phy_mdc,
  inout  wire           phy_mdio,
  output logic          phy_reset_n,
  input  logic          spi_sclk,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output wire           spi_miso,
  output logic          host_irq,

  output logic          core_clk,
  output logic          core_rst,
  output logic          core_host_clk,
  output logic          core_host_rst,
  output logic          core_in_start,
  output logic [1151:0] core_in_towers,
  output logic [479:0]  core_in_tiles,
  output logic [12:0]   core_cluster_threshold,
  output logic [12:0]   core_electron_threshold,
  output logic [9:0]    core_hit_threshold,
  output logic [5:0]    core_ring_count_threshold,
  output logic [5:0]    core_ring_block_threshold,
  input  logic          core_out_start,
  input  logic [15:0]   core_out_valid,
  input  logic [15:0]   core_out_electron,
  input  logic [111:0]  core_out_window,
  input  logic [207:0]  core_out_energy,
  input  logic [159:0]  core_out_hit,
  input  logic [95:0]   core_out_ring,
  input  logic [1:0]    core_out_electron_count,
  input  logic [31:0]   core_config,
  output logic          core_host_lin_write,
  output logic          core_host_map_write,
  output logic          core_host_read,
  output logic          core_host_read_map,
  output logic [14:0]   core_host_address,
  output logic [31:0]   core_host_write_data,
  input  logic [31:0]   core_host_read_data
);

  // Left links in bank 6, reached through the edge clock bridge
  localparam logic [23:0] LEFT_BRIDGED = 24'hFFF800;

  logic proc_clk;
  logic ctrl_clk;
  logic eth_clk;
  logic eth_clk90;
  logic proc_pll_locked;
  logic local_pll_locked;
  /* verilator lint_off SYNCASYNCNET */
  logic rst_ctrl;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_proc;

  // Processing clock, 120 MHz from the reference
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "120" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (12),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) reference_pll (
    .CLKI         (ref_10mhz),
    .CLKFB        (proc_clk),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (proc_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (proc_pll_locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Ethernet and control clocks from the local oscillator, VCO at 500 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (1),
    .CLKOS2_FPHASE    (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) local_pll (
    .CLKI         (osc_25mhz),
    .CLKFB        (eth_clk),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_clk),
    .CLKOS        (eth_clk90),
    .CLKOS2       (ctrl_clk),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (local_pll_locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Domain resets
  logic left_reset_request;
  logic right_reset_request;
  logic proc_reset_request;
  logic eth_reset_request;

  l1t_reset_sync reset_ctrl (
    .clk           (ctrl_clk),
    .reset_request (~local_pll_locked),
    .rst           (rst_ctrl)
  );

  logic rst_proc_local;

  l1t_reset_sync reset_proc (
    .clk           (proc_clk),
    .reset_request (proc_reset_request | rst_ctrl),
    .rst           (rst_proc_local)
  );

  // The processing reset reaches some 5,800 set/reset pins over the whole
  // die. It goes through a primary clock buffer onto a global network, whose
  // spread over the die is the same for every load, instead of fabric routes.
  DCCA reset_proc_global (
    .CLKI (rst_proc_local),
    .CE   (1'b1),
    .CLKO (rst_proc)
  );

  assign core_clk      = proc_clk;
  assign core_rst      = rst_proc;
  assign core_host_clk = ctrl_clk;
  assign core_host_rst = rst_ctrl;

  // Link sides
  logic [15:0]    scan_dwell;
  logic [6:0]     scan_step;
  logic [4:0]     error_limit;
  logic [23:0]    pps_period;
  logic           left_clock_alive;
  logic           right_clock_alive;
  logic           left_clock_stopped;
  logic           right_clock_stopped;
  logic [24*3-1:0] left_link_state;
  logic [24*7-1:0] left_link_tap;
  logic [24*4-1:0] left_link_offset;
  logic [10*3-1:0] right_link_state;
  logic [10*7-1:0] right_link_tap;
  logic [10*4-1:0] right_link_offset;
  logic [33:0]    link_up;
  logic [67:0]    slot_read_index;
  logic [34*58-1:0] slot_read_data;
  logic [34*3-1:0]  slot_write_gray;

  l1t_link_side #(
    .LINKS      (24),
    .FIRST_LINK (0),
    .BRIDGE     (LEFT_BRIDGED)
  ) left_side (
    .data_pin           (left_link),
    .clock_pin          (left_link_clk),
    .reset_request      (left_reset_request | rst_ctrl),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (scan_dwell),
    .scan_step          (scan_step),
    .error_limit        (error_limit),
    .pps_period         (pps_period),
    .link_state         (left_link_state),
    .link_tap           (left_link_tap),
    .link_offset        (left_link_offset),
    .clock_alive        (left_clock_alive),
    .link_clock_stopped (left_clock_stopped),
    .link_up            (link_up[23:0]),
    .slot_read_index    (slot_read_index[24*2-1:0]),
    .slot_read_data     (slot_read_data[24*58-1:0]),
    .slot_write_gray    (slot_write_gray[24*3-1:0])
  );

  l1t_link_side #(
    .LINKS      (10),
    .FIRST_LINK (24),
    .BRIDGE     (10'b0)
  ) right_side (
    .data_pin           (right_link),
    .clock_pin          (right_link_clk),
    .reset_request      (right_reset_request | rst_ctrl),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .scan_dwell         (scan_dwell),
    .scan_step          (scan_step),
    .error_limit        (error_limit),
    .pps_period         (pps_period),
    .link_state         (right_link_state),
    .link_tap           (right_link_tap),
    .link_offset        (right_link_offset),
    .clock_alive        (right_clock_alive),
    .link_clock_stopped (right_clock_stopped),
    .link_up            (link_up[33:24]),
    .slot_read_index    (slot_read_index[34*2-1:24*2]),
    .slot_read_data     (slot_read_data[34*58-1:24*58]),
    .slot_write_gray    (slot_write_gray[34*3-1:24*3])
  );

  // Slot read into the processing domain
  logic           crossing_start;
  logic           crossing_next;
  logic           second_next;
  logic           pps_sampled;
  logic [23:0]    board_crossing;
  logic [47:0]    crossing_seq;
  logic [2:0]     slot_read_offset;
  logic [23:0]    slot_pps_period;
  logic           xing_valid;
  logic [33:0]    xing_load;
  logic [23:0]    xing_m;
  logic [47:0]    xing_seq;
  logic [34*48-1:0] xing_payload;
  logic [33:0]    xing_bad;
  logic           xing_zero;
  logic [8:0]     xing_veto;
  logic [33:0]    slot_link_enable;
  logic [33:0]    xing_link_up;
  logic [34*7-1:0] link_phase;
  logic [33:0]    link_phase_flag;

  l1t_slot_reader #(
    .LINKS (34)
  ) slot_reader (
    .proc_clk        (proc_clk),
    .rst_proc        (rst_proc),
    .crossing_start  (crossing_start),
    .crossing_next   (crossing_next),
    .second_next     (second_next),
    .board_crossing  (board_crossing),
    .crossing_seq    (crossing_seq),
    .read_offset     (slot_read_offset),
    .pps_period      (slot_pps_period),
    .slot_read_data  (slot_read_data),
    .slot_write_gray (slot_write_gray),
    .link_up         (link_up),
    .link_enable     (slot_link_enable),
    .clock_stopped   ({right_clock_stopped, left_clock_stopped}),
    .slot_read_index (slot_read_index),
    .xing_valid      (xing_valid),
    .xing_load       (xing_load),
    .xing_m          (xing_m),
    .xing_seq        (xing_seq),
    .xing_payload    (xing_payload),
    .xing_bad        (xing_bad),
    .xing_sync       (),
    .xing_zero       (xing_zero),
    .xing_veto       (xing_veto),
    .xing_link_up    (xing_link_up),
    .link_phase      (link_phase),
    .link_phase_flag (link_phase_flag)
  );

  // Control domain
  logic        spi_miso_data;
  logic        spi_miso_enable;
  logic        phy_mdio_out;
  logic        phy_mdio_enable;
  logic [3:0]  trigger_enable;
  logic [15:0] cluster_prescale;
  logic [15:0] random_divider;
  logic [31:0] random_seed;
  logic [8:0]  random_match;
  logic [15:0] dead_time;
  logic [5:0]  rate_cap_n;
  logic [23:0] rate_cap_w;
  logic [2:0]  read_offset;
  logic [33:0] link_enable;
  logic [12:0] cluster_threshold;
  logic [12:0] electron_threshold;
  logic [9:0]  hit_threshold;
  logic [5:0]  ring_count_threshold;
  logic [5:0]  ring_block_threshold;
  logic        run_running;
  logic        run_counting;
  logic        load_toggle;
  logic [1:0]  load_kind;
  logic [15:0] load_pps;
  logic [31:0] load_events;
  logic        pps_uncertain;
  logic        force_trigger;
  logic        rate_cap_clear;
  logic        scaler_request_toggle;
  logic [5:0]  scaler_index;
  logic        scaler_response_toggle;
  logic [31:0] scaler_response_data;
  logic        scaler_response_refused;
  logic        proc_reset_seen;
  logic        accept_seen;
  logic        reset_run_seen;
  logic [4:0]  processing_busy_status;
  logic [34*7-1:0] link_phase_seen;
  logic [33:0] link_phase_flag_seen;
  // The control block reads the core's constant configuration directly
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] core_config_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] src_mac;
  logic [47:0] dst_mac;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [31:0] udp_ports;
  logic        eth_enable;
  logic [4:0]  derand_busy_events;
  logic        reset_run;
  logic [8:0]  spy_control;
  logic        spy_start;
  logic        spy_read;
  logic [11:0] spy_address;
  logic [31:0] spy_read_data;
  logic [31:0] spy_status;
  logic        spy_finished;
  logic [15:0] lost_events;

  logic proc_in_reset;

  // core table read data, registered before the read mux of the host registers
  logic [31:0] host_read_data;

  always_ff @(posedge ctrl_clk) host_read_data <= core_host_read_data;

  l1t_control #(
    .REFERENCE_HOLD_CYCLES (REFERENCE_HOLD_CYCLES)
  ) control (
    .ctrl_clk               (ctrl_clk),
    .rst_ctrl               (rst_ctrl),
    .spi_sclk               (spi_sclk),
    .spi_cs_n               (spi_cs_n),
    .spi_mosi               (spi_mosi),
    .spi_miso               (spi_miso_data),
    .spi_miso_enable        (spi_miso_enable),
    .host_irq               (host_irq),
    .phy_mdc                (phy_mdc),
    .phy_mdio_out           (phy_mdio_out),
    .phy_mdio_enable        (phy_mdio_enable),
    .phy_mdio_in            (phy_mdio),
    .phy_reset_n            (phy_reset_n),
    .busy_out               (busy_out),
    .pps_in                 (pps_sampled),
    .ref_10mhz              (ref_10mhz),
    .proc_pll_locked        (proc_pll_locked),
    .left_reset_request     (left_reset_request),
    .right_reset_request    (right_reset_request),
    .proc_reset_request     (proc_reset_request),
    .eth_reset_request      (eth_reset_request),
    .proc_in_reset          (proc_in_reset),
    .scan_dwell             (scan_dwell),
    .scan_step              (scan_step),
    .error_limit            (error_limit),
    .pps_period             (pps_period),
    .left_clock_stopped     (left_clock_stopped),
    .right_clock_stopped    (right_clock_stopped),
    .left_clock_alive       (left_clock_alive),
    .right_clock_alive      (right_clock_alive),
    .left_link_state        (left_link_state),
    .left_link_tap          (left_link_tap),
    .left_link_offset       (left_link_offset),
    .right_link_state       (right_link_state),
    .right_link_tap         (right_link_tap),
    .right_link_offset      (right_link_offset),
    .link_up                (link_up),
    .trigger_enable         (trigger_enable),
    .cluster_prescale       (cluster_prescale),
    .random_divider         (random_divider),
    .random_seed            (random_seed),
    .random_match           (random_match),
    .dead_time              (dead_time),
    .rate_cap_n             (rate_cap_n),
    .rate_cap_w             (rate_cap_w),
    .read_offset            (read_offset),
    .link_enable            (link_enable),
    .cluster_threshold      (cluster_threshold),
    .electron_threshold     (electron_threshold),
    .hit_threshold          (hit_threshold),
    .ring_count_threshold   (ring_count_threshold),
    .ring_block_threshold   (ring_block_threshold),
    .run_running            (run_running),
    .run_counting           (run_counting),
    .load_toggle            (load_toggle),
    .load_kind              (load_kind),
    .load_pps               (load_pps),
    .load_events            (load_events),
    .pps_uncertain          (pps_uncertain),
    .force_trigger          (force_trigger),
    .rate_cap_clear         (rate_cap_clear),
    .scaler_request_toggle  (scaler_request_toggle),
    .scaler_index           (scaler_index),
    .scaler_response_toggle (scaler_response_toggle),
    .scaler_response_data   (scaler_response_data),
    .scaler_response_refused (scaler_response_refused),
    .proc_reset_seen        (proc_reset_seen),
    .accept_seen            (accept_seen),
    .reset_run_seen         (reset_run_seen),
    .processing_busy_status (processing_busy_status),
    .link_phase_seen        (link_phase_seen),
    .link_phase_flag_seen   (link_phase_flag_seen),
    .core_config_seen       (core_config),
    .host_lin_write         (core_host_lin_write),
    .host_map_write         (core_host_map_write),
    .host_read              (core_host_read),
    .host_read_map          (core_host_read_map),
    .host_address           (core_host_address),
    .host_write_data        (core_host_write_data),
    .host_read_data         (host_read_data),
    .src_mac                (src_mac),
    .dst_mac                (dst_mac),
    .src_ip                 (src_ip),
    .dst_ip                 (dst_ip),
    .udp_ports              (udp_ports),
    .eth_enable             (eth_enable),
    .derand_busy_events     (derand_busy_events),
    .reset_run              (reset_run),
    .spy_control            (spy_control),
    .spy_start              (spy_start),
    .spy_read               (spy_read),
    .spy_address            (spy_address),
    .spy_read_data          (spy_read_data),
    .spy_status             (spy_status),
    .spy_finished           (spy_finished),
    .lost_events            (lost_events)
  );

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;
  assign phy_mdio = phy_mdio_enable ? phy_mdio_out : 1'bz;

  // Processing domain
  logic              accept;
  logic [47:0]       accept_seq;
  logic [42*32-1:0]  accept_header;
  logic              spy_valid;
  logic [23:0]       spy_m;
  logic [11:0]       spy_decision;
  logic [1:0]        spy_electron_count;
  logic [16*64-1:0]  spy_candidates;
  logic              derand_busy;
  logic              builder_busy;
  logic              event_written;
  logic [31:0]       datagram_count;

  l1t_processing processing (
    .proc_clk                  (proc_clk),
    .rst_proc                  (rst_proc),
    .ctrl_clk                  (ctrl_clk),
    .rst_ctrl                  (rst_ctrl),
    .pps_in                    (pps_in),
    .decision_out              (decision_out),
    .pps_sampled               (pps_sampled),
    .crossing_start            (crossing_start),
    .crossing_next             (crossing_next),
    .second_next               (second_next),
    .board_crossing            (board_crossing),
    .crossing_seq              (crossing_seq),
    .slot_read_offset          (slot_read_offset),
    .slot_pps_period           (slot_pps_period),
    .slot_link_enable          (slot_link_enable),
    .xing_valid                (xing_valid),
    .xing_load                 (xing_load),
    .xing_m                    (xing_m),
    .xing_seq                  (xing_seq),
    .xing_payload              (xing_payload),
    .xing_bad                  (xing_bad),
    .xing_zero                 (xing_zero),
    .xing_veto                 (xing_veto),
    .xing_link_up              (xing_link_up),
    .link_phase                (link_phase),
    .link_phase_flag           (link_phase_flag),
    .core_in_start             (core_in_start),
    .core_in_towers            (core_in_towers),
    .core_in_tiles             (core_in_tiles),
    .core_cluster_threshold    (core_cluster_threshold),
    .core_electron_threshold   (core_electron_threshold),
    .core_hit_threshold        (core_hit_threshold),
    .core_ring_count_threshold (core_ring_count_threshold),
    .core_ring_block_threshold (core_ring_block_threshold),
    .core_out_start            (core_out_start),
    .core_out_valid            (core_out_valid),
    .core_out_electron         (core_out_electron),
    .core_out_window           (core_out_window),
    .core_out_energy           (core_out_energy),
    .core_out_hit              (core_out_hit),
    .core_out_ring             (core_out_ring),
    .core_out_electron_count   (core_out_electron_count),
    .core_config               (core_config),
    .accept                    (accept),
    .accept_seq                (accept_seq),
    .accept_header             (accept_header),
    .spy_valid                 (spy_valid),
    .spy_m                     (spy_m),
    .spy_decision              (spy_decision),
    .spy_electron_count        (spy_electron_count),
    .spy_candidates            (spy_candidates),
    .derand_busy               (derand_busy),
    .builder_busy              (builder_busy),
    .event_written             (event_written),
    .datagram_count            (datagram_count),
    .trigger_enable            (trigger_enable),
    .cluster_prescale          (cluster_prescale),
    .random_divider            (random_divider),
    .random_seed               (random_seed),
    .random_match              (random_match),
    .dead_time                 (dead_time),
    .rate_cap_n                (rate_cap_n),
    .rate_cap_w                (rate_cap_w),
    .pps_period                (pps_period),
    .read_offset               (read_offset),
    .link_enable               (link_enable),
    .cluster_threshold         (cluster_threshold),
    .electron_threshold        (electron_threshold),
    .hit_threshold             (hit_threshold),
    .ring_count_threshold      (ring_count_threshold),
    .ring_block_threshold      (ring_block_threshold),
    .run_running               (run_running),
    .run_counting              (run_counting),
    .load_toggle               (load_toggle),
    .load_kind                 (load_kind),
    .load_pps                  (load_pps),
    .load_events               (load_events),
    .pps_uncertain             (pps_uncertain),
    .force_trigger             (force_trigger),
    .rate_cap_clear            (rate_cap_clear),
    .reset_run                 (reset_run),
    .proc_in_reset             (proc_in_reset),
    .scaler_request_toggle     (scaler_request_toggle),
    .scaler_index              (scaler_index),
    .scaler_response_toggle    (scaler_response_toggle),
    .scaler_response_data      (scaler_response_data),
    .scaler_response_refused   (scaler_response_refused),
    .proc_reset_seen           (proc_reset_seen),
    .accept_seen               (accept_seen),
    .reset_run_seen            (reset_run_seen),
    .processing_busy_status    (processing_busy_status),
    .link_phase_seen           (link_phase_seen),
    .link_phase_flag_seen      (link_phase_flag_seen),
    .core_config_seen          (core_config_seen)
  );

  // Readout
  l1t_readout readout (
    .proc_clk           (proc_clk),
    .rst_proc           (rst_proc),
    .eth_clk            (eth_clk),
    .eth_clk90          (eth_clk90),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (rst_ctrl),
    .eth_reset_request  (eth_reset_request),
    .proc_reset_request (proc_reset_request),
    .xing_valid         (xing_valid),
    .xing_seq           (xing_seq),
    .xing_payload       (xing_payload),
    .accept             (accept),
    .accept_seq         (accept_seq),
    .accept_header      (accept_header),
    .spy_valid          (spy_valid),
    .spy_m              (spy_m),
    .spy_decision       (spy_decision),
    .spy_electron_count (spy_electron_count),
    .spy_candidates     (spy_candidates),
    .derand_busy        (derand_busy),
    .builder_busy       (builder_busy),
    .event_written      (event_written),
    .datagram_count     (datagram_count),
    .src_mac            (src_mac),
    .dst_mac            (dst_mac),
    .src_ip             (src_ip),
    .dst_ip             (dst_ip),
    .udp_ports          (udp_ports),
    .eth_enable         (eth_enable),
    .derand_busy_events (derand_busy_events),
    .reset_run          (reset_run),
    .spy_control        (spy_control),
    .spy_start          (spy_start),
    .spy_read           (spy_read),
    .spy_address        (spy_address),
    .spy_read_data      (spy_read_data),
    .spy_status         (spy_status),
    .spy_finished       (spy_finished),
    .lost_events        (lost_events),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd)
  );

endmodule
