// Host register map behind the SPI slave. Register writes apply at once, table
// and map writes are refused in Running and spaced on the core host port, and
// reads of scalers, spy buffer and tables wait for their own fetch before the
// word is handed back during the dummy byte.
module l1t_host_regs (
  input  logic          clk,
  input  logic          rst,

  // SPI slave
  input  logic          write_strobe,
  input  logic [15:0]   write_address,
  input  logic [31:0]   write_data,
  input  logic          read_strobe,
  input  logic [15:0]   read_address,
  output logic          read_ready,
  output logic [31:0]   read_data,
  input  logic          bad_command,

  // run control
  output logic          command_strobe,
  output logic [4:0]    command,
  output logic          force_trigger,
  output logic          spy_start,
  output logic          rate_cap_clear,
  input  logic [2:0]    run_state,
  input  logic [2:0]    run_origin,
  input  logic          remembered_enable,
  input  logic          pps_uncertain,
  input  logic          reference_lost,
  input  logic          proc_in_reset,
  input  logic          all_healthy,
  input  logic          rejoin_pending,
  input  logic          command_ignored,
  input  logic          entered_holding,
  input  logic          rejoined,
  input  logic          link_down_event,
  input  logic [31:0]   event_counter,
  input  logic [15:0]   pps_counter,
  input  logic [31:0]   pps_measured,
  input  logic [15:0]   lost_events,
  input  logic [9:0]    busy_status,
  input  logic [31:0]   core_config,

  // link status
  input  logic [34*3-1:0] link_state,
  input  logic [34*7-1:0] link_tap,
  input  logic [34*4-1:0] link_offset,
  input  logic [34*7-1:0] link_phase,
  input  logic [33:0]     link_phase_flag,

  // configuration
  output logic [3:0]    domain_reset,
  output logic [3:0]    trigger_enable,
  output logic [15:0]   cluster_prescale,
  output logic [15:0]   random_divider,
  output logic [31:0]   random_seed,
  output logic [8:0]    random_match,
  output logic [15:0]   dead_time,
  output logic [5:0]    rate_cap_n,
  output logic [23:0]   rate_cap_w,
  output logic [4:0]    derand_busy_events,
  output logic [23:0]   pps_period,
  output logic [15:0]   pps_holdover,
  output logic [2:0]    read_offset,
  output logic [33:0]   link_enable,
  output logic [4:0]    error_limit,
  output logic [15:0]   scan_dwell,
  output logic [6:0]    scan_step,
  output logic [12:0]   cluster_threshold,
  output logic [12:0]   electron_threshold,
  output logic [9:0]    hit_threshold,
  output logic [5:0]    ring_count_threshold,
  output logic [5:0]    ring_block_threshold,
  output logic [47:0]   src_mac,
  output logic [47:0]   dst_mac,
  output logic [31:0]   src_ip,
  output logic [31:0]   dst_ip,
  output logic [31:0]   udp_ports,
  output logic          eth_enable,
  output logic          phy_reset_n,
  output logic [8:0]    spy_control,

  // MDIO
  output logic          mdio_start,
  output logic          mdio_read,
  output logic [4:0]    mdio_phy_address,
  output logic [4:0]    mdio_register,
  output logic [15:0]   mdio_write_data,
  input  logic          mdio_busy,
  input  logic [15:0]   mdio_read_data,

  // scaler snapshot reads, answered by the processing domain
  output logic          scaler_request_toggle,
  output logic [5:0]    scaler_index,
  input  logic          scaler_response_toggle,
  input  logic [31:0]   scaler_response_data,
  input  logic          scaler_response_refused,

  // spy buffer
  output logic          spy_read,
  output logic [11:0]   spy_address,
  input  logic [31:0]   spy_read_data,
  input  logic [31:0]   spy_status,
  input  logic          spy_finished,

  // core host table port
  output logic          host_lin_write,
  output logic          host_map_write,
  output logic          host_read,
  output logic          host_read_map,
  output logic [14:0]   host_address,
  output logic [31:0]   host_write_data,
  input  logic [31:0]   host_read_data,

  output logic          host_irq
);

  localparam logic [15:0] ID_ADDRESS            = 16'h0000;
  localparam logic [15:0] CORE_CONFIG_ADDRESS   = 16'h0001;
  localparam logic [15:0] RUN_COMMAND_ADDRESS   = 16'h0002;
  localparam logic [15:0] RUN_STATUS_ADDRESS    = 16'h0003;
  localparam logic [15:0] BUSY_STATUS_ADDRESS   = 16'h0004;
  localparam logic [15:0] DOMAIN_RESET_ADDRESS  = 16'h0005;
  localparam logic [15:0] HOST_STATUS_ADDRESS   = 16'h0006;
  localparam logic [15:0] IRQ_STATUS_ADDRESS    = 16'h0007;
  localparam logic [15:0] IRQ_MASK_ADDRESS      = 16'h0008;
  localparam logic [15:0] EVENT_COUNTER_ADDRESS = 16'h0009;
  localparam logic [15:0] PPS_COUNTER_ADDRESS   = 16'h000A;
  localparam logic [15:0] LOST_EVENTS_ADDRESS   = 16'h000B;
  localparam logic [15:0] PPS_MEASURED_ADDRESS  = 16'h000C;
  localparam logic [15:0] TRIGGER_ENABLE_ADDRESS       = 16'h0010;
  localparam logic [15:0] CLUSTER_PRESCALE_ADDRESS     = 16'h0011;
  localparam logic [15:0] RANDOM_DIVIDER_ADDRESS       = 16'h0012;
  localparam logic [15:0] RANDOM_SEED_ADDRESS          = 16'h0013;
  localparam logic [15:0] RANDOM_MATCH_ADDRESS         = 16'h0014;
  localparam logic [15:0] DEAD_TIME_ADDRESS            = 16'h0015;
  localparam logic [15:0] RATE_CAP_N_ADDRESS           = 16'h0016;
  localparam logic [15:0] RATE_CAP_W_ADDRESS           = 16'h0017;
  localparam logic [15:0] DERAND_BUSY_EVENTS_ADDRESS   = 16'h0018;
  localparam logic [15:0] PPS_PERIOD_ADDRESS           = 16'h0019;
  localparam logic [15:0] PPS_HOLDOVER_ADDRESS         = 16'h001A;
  localparam logic [15:0] READ_OFFSET_ADDRESS          = 16'h001B;
  localparam logic [15:0] LINK_ENABLE_LOW_ADDRESS      = 16'h001C;
  localparam logic [15:0] LINK_ENABLE_HIGH_ADDRESS     = 16'h001D;
  localparam logic [15:0] LINK_ERROR_LIMIT_ADDRESS     = 16'h001E;
  localparam logic [15:0] SCAN_CONTROL_ADDRESS         = 16'h001F;
  localparam logic [15:0] CLUSTER_THRESHOLD_ADDRESS    = 16'h0020;
  localparam logic [15:0] ELECTRON_THRESHOLD_ADDRESS   = 16'h0021;
  localparam logic [15:0] HIT_THRESHOLD_ADDRESS        = 16'h0022;
  localparam logic [15:0] RING_COUNT_THRESHOLD_ADDRESS = 16'h0023;
  localparam logic [15:0] RING_BLOCK_THRESHOLD_ADDRESS = 16'h0024;
  localparam logic [15:0] SRC_MAC_HIGH_ADDRESS  = 16'h0030;
  localparam logic [15:0] SRC_MAC_LOW_ADDRESS   = 16'h0031;
  localparam logic [15:0] DST_MAC_HIGH_ADDRESS  = 16'h0032;
  localparam logic [15:0] DST_MAC_LOW_ADDRESS   = 16'h0033;
  localparam logic [15:0] SRC_IP_ADDRESS        = 16'h0034;
  localparam logic [15:0] DST_IP_ADDRESS        = 16'h0035;
  localparam logic [15:0] UDP_PORTS_ADDRESS     = 16'h0036;
  localparam logic [15:0] ETH_ENABLE_ADDRESS    = 16'h0037;
  localparam logic [15:0] PHY_CONTROL_ADDRESS   = 16'h0038;
  localparam logic [15:0] MDIO_COMMAND_ADDRESS  = 16'h0039;
  localparam logic [15:0] MDIO_STATUS_ADDRESS   = 16'h003A;
  localparam logic [15:0] SPY_CONTROL_ADDRESS   = 16'h0040;
  localparam logic [15:0] SPY_STATUS_ADDRESS    = 16'h0041;

  localparam logic [31:0] ID_VALUE = 32'h4C31_5402;
  localparam logic [2:0]  RUNNING  = 3'd4;

  localparam int SPY_LATENCY      = 4;
  localparam int TABLE_LATENCY    = 7;
  localparam int SCALER_TIMEOUT   = 63;
  localparam int TABLE_WRITE_GAP  = 8;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_REGISTER,
    FETCH_GROUP,
    FETCH_SELECT,
    FETCH_PORT,
    FETCH_SCALER
  } fetch_t;

  logic        running;
  logic        in_link_status;
  logic        in_scalers;
  logic        in_spy;
  logic        in_tables;
  logic        in_map;
  logic        write_to_tables;
  logic        write_refused_running;
  logic        write_refused_reset;
  logic        read_refused_reset;
  logic        fetch_timeout;
  logic [3:0]  host_status;
  logic [3:0]  host_status_set;
  logic [4:0]  irq_status;
  logic [4:0]  irq_set;
  logic [4:0]  irq_mask;
  logic [15:0] fetch_address;
  logic [31:0] register_value;
  logic [4:0][31:0] group_value;
  logic [4:0][31:0] group_held;
  logic        group_known;
  logic [31:0] link_value;
  logic [31:0] register_held;
  logic [31:0] link_held;
  logic [5:0]  link_index;
  logic [6:0]  scan_step_register;
  logic [31:0] link_enable_low;
  logic [1:0]  link_enable_high;
  logic [15:0] src_mac_high;
  logic [31:0] src_mac_low;
  logic [15:0] dst_mac_high;
  logic [31:0] dst_mac_low;

  fetch_t      fetch;
  logic [5:0]  fetch_wait;

  logic        table_pending;
  logic        table_pending_map;
  logic [14:0] table_pending_address;
  logic [31:0] table_pending_data;
  logic [3:0]  table_gap;
  logic        table_issue;

  assign running   = run_state == RUNNING;
  assign scan_step = scan_step_register == 0 ? 7'd1 : scan_step_register;

  function automatic logic in_range(input logic [15:0] address, input logic [15:0] low,
                                    input logic [15:0] high);
    return address >= low && address <= high;
  endfunction

  // write decode
  assign in_tables             = in_range(write_address, 16'h4000, 16'h87FF);
  assign in_map                = in_range(write_address, 16'hE000, 16'hE50F);
  assign write_to_tables       = write_strobe && (in_tables || in_map);
  assign write_refused_running = write_strobe && running &&
                                 (in_tables || in_map ||
                                  write_address == RATE_CAP_N_ADDRESS ||
                                  write_address == RATE_CAP_W_ADDRESS ||
                                  write_address == PPS_PERIOD_ADDRESS ||
                                  write_address == READ_OFFSET_ADDRESS);
  assign write_refused_reset   = write_strobe && write_address == RUN_COMMAND_ADDRESS &&
                                 proc_in_reset && (write_data[5] || write_data[6]);

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      domain_reset         <= '0;
      irq_mask             <= '0;
      trigger_enable       <= '0;
      cluster_prescale     <= 16'd1000;
      random_divider       <= 16'd1;
      random_seed          <= 32'd1;
      random_match         <= 9'd1;
      dead_time            <= 16'd5;
      rate_cap_n           <= 6'd32;
      rate_cap_w           <= 24'd4000;
      derand_busy_events   <= 5'd20;
      pps_period           <= 24'd10000000;
      pps_holdover         <= 16'd10000;
      read_offset          <= 3'd1;
      link_enable          <= '1;
      error_limit          <= 5'd3;
      scan_dwell           <= 16'h1000;
      scan_step_register   <= 7'd1;
      cluster_threshold    <= 13'd64;
      electron_threshold   <= 13'd128;
      hit_threshold        <= 10'd8;
      ring_count_threshold <= 6'd2;
      ring_block_threshold <= 6'd6;
      src_mac              <= '0;
      dst_mac              <= '1;
      src_ip               <= '0;
      dst_ip               <= '0;
      udp_ports            <= 32'hC350_C350;
      eth_enable           <= 1'b0;
      phy_reset_n          <= 1'b0;
      mdio_read            <= 1'b0;
      mdio_phy_address     <= '0;
      mdio_register        <= '0;
      mdio_write_data      <= '0;
      spy_control          <= '0;
      command_strobe       <= 1'b0;
      command              <= '0;
      force_trigger        <= 1'b0;
      spy_start            <= 1'b0;
      rate_cap_clear       <= 1'b0;
      mdio_start           <= 1'b0;
    end else begin
      command_strobe <= 1'b0;
      force_trigger  <= 1'b0;
      spy_start      <= 1'b0;
      rate_cap_clear <= 1'b0;
      mdio_start     <= 1'b0;

      if (write_strobe && !write_refused_running) begin
        case (write_address)
          RUN_COMMAND_ADDRESS: begin
            command_strobe <= |write_data[4:0];
            command        <= write_data[4:0];
            force_trigger  <= write_data[5] && !proc_in_reset;
            spy_start      <= write_data[6] && !proc_in_reset;
          end
          DOMAIN_RESET_ADDRESS:         domain_reset         <= write_data[3:0];
          IRQ_MASK_ADDRESS:             irq_mask             <= write_data[4:0];
          TRIGGER_ENABLE_ADDRESS:       trigger_enable       <= write_data[3:0];
          CLUSTER_PRESCALE_ADDRESS:     cluster_prescale     <= write_data[15:0];
          RANDOM_DIVIDER_ADDRESS:       random_divider       <= write_data[15:0];
          RANDOM_SEED_ADDRESS:          random_seed          <= write_data;
          RANDOM_MATCH_ADDRESS:         random_match         <= write_data[8:0];
          DEAD_TIME_ADDRESS:            dead_time            <= write_data[15:0];
          RATE_CAP_N_ADDRESS: begin
            rate_cap_n     <= write_data[5:0];
            rate_cap_clear <= 1'b1;
          end
          RATE_CAP_W_ADDRESS: begin
            rate_cap_w     <= write_data[23:0];
            rate_cap_clear <= 1'b1;
          end
          DERAND_BUSY_EVENTS_ADDRESS:   derand_busy_events   <= write_data[4:0];
          // a multiple of eight and at least eight: bits 2:0 are dropped,
          // and a write below eight sets eight
          PPS_PERIOD_ADDRESS:           pps_period           <= {write_data[23:3] == 21'd0 ? 21'd1
                                                                                            : write_data[23:3],
                                                                 3'b000};
          PPS_HOLDOVER_ADDRESS:         pps_holdover         <= write_data[15:0];
          READ_OFFSET_ADDRESS:          read_offset          <= write_data[2:0];
          LINK_ENABLE_LOW_ADDRESS:      link_enable[31:0]    <= write_data;
          LINK_ENABLE_HIGH_ADDRESS:     link_enable[33:32]   <= write_data[1:0];
          LINK_ERROR_LIMIT_ADDRESS:     error_limit          <= write_data[4:0];
          SCAN_CONTROL_ADDRESS: begin
            scan_dwell         <= write_data[15:0];
            scan_step_register <= write_data[22:16];
          end
          CLUSTER_THRESHOLD_ADDRESS:    cluster_threshold    <= write_data[12:0];
          ELECTRON_THRESHOLD_ADDRESS:   electron_threshold   <= write_data[12:0];
          HIT_THRESHOLD_ADDRESS:        hit_threshold        <= write_data[9:0];
          RING_COUNT_THRESHOLD_ADDRESS: ring_count_threshold <= write_data[5:0];
          RING_BLOCK_THRESHOLD_ADDRESS: ring_block_threshold <= write_data[5:0];
          SRC_MAC_HIGH_ADDRESS:         src_mac[47:32]       <= write_data[15:0];
          SRC_MAC_LOW_ADDRESS:          src_mac[31:0]        <= write_data;
          DST_MAC_HIGH_ADDRESS:         dst_mac[47:32]       <= write_data[15:0];
          DST_MAC_LOW_ADDRESS:          dst_mac[31:0]        <= write_data;
          SRC_IP_ADDRESS:               src_ip               <= write_data;
          DST_IP_ADDRESS:               dst_ip               <= write_data;
          UDP_PORTS_ADDRESS:            udp_ports            <= write_data;
          ETH_ENABLE_ADDRESS:           eth_enable           <= write_data[0];
          PHY_CONTROL_ADDRESS:          phy_reset_n          <= ~write_data[0];
          MDIO_COMMAND_ADDRESS: begin
            mdio_read        <= write_data[28];
            mdio_phy_address <= write_data[25:21];
            mdio_register    <= write_data[20:16];
            mdio_write_data  <= write_data[15:0];
            mdio_start       <= 1'b1;
          end
          SPY_CONTROL_ADDRESS:          spy_control          <= write_data[8:0];
          default: ;
        endcase
      end
    end
  end

  // host and interrupt status
  assign fetch_timeout   = fetch == FETCH_SCALER && fetch_wait == 0;
  assign host_status_set = {bad_command, command_ignored, write_refused_running,
                            write_refused_reset | read_refused_reset | fetch_timeout};
  assign irq_set         = {spy_finished, |host_status_set, rejoined,
                            entered_holding, link_down_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_status       <= '0;
      irq_status        <= '0;
      host_irq          <= 1'b0;
    end else begin
      if (write_strobe && write_address == HOST_STATUS_ADDRESS) begin
        host_status <= (host_status & ~write_data[3:0]) | host_status_set;
      end else begin
        host_status <= host_status | host_status_set;
      end
      if (write_strobe && write_address == IRQ_STATUS_ADDRESS) begin
        irq_status <= (irq_status & ~write_data[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      host_irq <= |(irq_status & irq_mask);
    end
  end

  // table and map writes, one every TABLE_WRITE_GAP cycles
  assign table_issue = table_pending && table_gap == 0 &&
                       fetch == FETCH_IDLE && !read_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending         <= 1'b0;
      table_pending_map     <= 1'b0;
      table_pending_address <= '0;
      table_pending_data    <= '0;
      table_gap             <= '0;
      host_lin_write        <= 1'b0;
      host_map_write        <= 1'b0;
      host_write_data       <= '0;
    end else begin
      host_lin_write <= 1'b0;
      host_map_write <= 1'b0;
      if (table_gap != 0) table_gap <= table_gap - 4'd1;

      if (write_to_tables && !write_refused_running) begin
        table_pending         <= 1'b1;
        table_pending_map     <= in_map;
        table_pending_address <= in_map ? 15'(write_address - 16'hE000)
                                        : 15'(write_address - 16'h4000);
        table_pending_data    <= write_data;
      end else if (table_issue) begin
        table_pending   <= 1'b0;
        host_lin_write  <= !table_pending_map;
        host_map_write  <= table_pending_map;
        host_write_data <= table_pending_data;
        table_gap       <= 4'(TABLE_WRITE_GAP - 1);
      end
    end
  end

  // read decode
  assign link_enable_low  = link_enable[31:0];
  assign link_enable_high = link_enable[33:32];
  assign src_mac_high     = src_mac[47:32];
  assign src_mac_low      = src_mac[31:0];
  assign dst_mac_high     = dst_mac[47:32];
  assign dst_mac_low      = dst_mac[31:0];

  assign link_index         = 6'(fetch_address - 16'h0080);
  assign in_link_status     = in_range(fetch_address, 16'h0080, 16'h00A1);
  assign in_scalers         = in_range(read_address, 16'h0100, 16'h013F);
  assign in_spy             = in_range(read_address, 16'h1000, 16'h1FFF);
  assign read_refused_reset = read_strobe && in_scalers && proc_in_reset;

  // margin a = (12 D - p) mod 96
  logic [7:0] held_difference;
  logic [6:0] held_margin;

  assign held_difference = 8'(read_offset) * 8'd12 - 8'(link_held[10:4]);
  assign held_margin     = held_difference[7] ? 7'(held_difference + 8'd96) : held_difference[6:0];

  // A register read takes three control cycles: the link status of the
  // addressed link and the register groups are each selected into a
  // register, the next cycle picks the group, and the last one picks the
  // link status or the group. The link status comes from both edges of the
  // die, and its margin field is filled in the second cycle from the held
  // phase.
  assign link_value = {3'd0, link_offset[4*link_index +: 4], link_tap[7*link_index +: 7],
                       7'd0, link_phase[7*link_index +: 7],
                       link_phase_flag[link_index], link_state[3*link_index +: 3]};

  // The registers are read in two steps: each group of sixteen addresses
  // (address bits 6 to 4) is selected on the low four bits into a register
  // of its own, and the next cycle picks the group. The narrow selects keep
  // the read multiplexer of each group next to its registers, where one
  // case over the whole address had gathered every register bit of the
  // block into one place on the die.
  always_comb begin
    group_value = '0;
    case (fetch_address[3:0])
      ID_ADDRESS[3:0]:                   group_value[0] = ID_VALUE;
      CORE_CONFIG_ADDRESS[3:0]:          group_value[0] = core_config;
      RUN_STATUS_ADDRESS[3:0]:           group_value[0] = {19'd0, rejoin_pending, all_healthy,
                                                          proc_in_reset, reference_lost,
                                                          pps_uncertain, remembered_enable,
                                                          run_origin, 1'b0, run_state};
      BUSY_STATUS_ADDRESS[3:0]:          group_value[0] = {22'd0, busy_status};
      DOMAIN_RESET_ADDRESS[3:0]:         group_value[0] = {28'd0, domain_reset};
      HOST_STATUS_ADDRESS[3:0]:          group_value[0] = {28'd0, host_status};
      IRQ_STATUS_ADDRESS[3:0]:           group_value[0] = {27'd0, irq_status};
      IRQ_MASK_ADDRESS[3:0]:             group_value[0] = {27'd0, irq_mask};
      EVENT_COUNTER_ADDRESS[3:0]:        group_value[0] = event_counter;
      PPS_COUNTER_ADDRESS[3:0]:          group_value[0] = {16'd0, pps_counter};
      LOST_EVENTS_ADDRESS[3:0]:          group_value[0] = {16'd0, lost_events};
      PPS_MEASURED_ADDRESS[3:0]:         group_value[0] = pps_measured;
      default: ;
    endcase
    case (fetch_address[3:0])
      TRIGGER_ENABLE_ADDRESS[3:0]:       group_value[1] = {28'd0, trigger_enable};
      CLUSTER_PRESCALE_ADDRESS[3:0]:     group_value[1] = {16'd0, cluster_prescale};
      RANDOM_DIVIDER_ADDRESS[3:0]:       group_value[1] = {16'd0, random_divider};
      RANDOM_SEED_ADDRESS[3:0]:          group_value[1] = random_seed;
      RANDOM_MATCH_ADDRESS[3:0]:         group_value[1] = {23'd0, random_match};
      DEAD_TIME_ADDRESS[3:0]:            group_value[1] = {16'd0, dead_time};
      RATE_CAP_N_ADDRESS[3:0]:           group_value[1] = {26'd0, rate_cap_n};
      RATE_CAP_W_ADDRESS[3:0]:           group_value[1] = {8'd0, rate_cap_w};
      DERAND_BUSY_EVENTS_ADDRESS[3:0]:   group_value[1] = {27'd0, derand_busy_events};
      PPS_PERIOD_ADDRESS[3:0]:           group_value[1] = {8'd0, pps_period};
      PPS_HOLDOVER_ADDRESS[3:0]:         group_value[1] = {16'd0, pps_holdover};
      READ_OFFSET_ADDRESS[3:0]:          group_value[1] = {29'd0, read_offset};
      LINK_ENABLE_LOW_ADDRESS[3:0]:      group_value[1] = link_enable_low;
      LINK_ENABLE_HIGH_ADDRESS[3:0]:     group_value[1] = {30'd0, link_enable_high};
      LINK_ERROR_LIMIT_ADDRESS[3:0]:     group_value[1] = {27'd0, error_limit};
      SCAN_CONTROL_ADDRESS[3:0]:         group_value[1] = {9'd0, scan_step_register, scan_dwell};
      default: ;
    endcase
    case (fetch_address[3:0])
      CLUSTER_THRESHOLD_ADDRESS[3:0]:    group_value[2] = {19'd0, cluster_threshold};
      ELECTRON_THRESHOLD_ADDRESS[3:0]:   group_value[2] = {19'd0, electron_threshold};
      HIT_THRESHOLD_ADDRESS[3:0]:        group_value[2] = {22'd0, hit_threshold};
      RING_COUNT_THRESHOLD_ADDRESS[3:0]: group_value[2] = {26'd0, ring_count_threshold};
      RING_BLOCK_THRESHOLD_ADDRESS[3:0]: group_value[2] = {26'd0, ring_block_threshold};
      default: ;
    endcase
    case (fetch_address[3:0])
      SRC_MAC_HIGH_ADDRESS[3:0]:         group_value[3] = {16'd0, src_mac_high};
      SRC_MAC_LOW_ADDRESS[3:0]:          group_value[3] = src_mac_low;
      DST_MAC_HIGH_ADDRESS[3:0]:         group_value[3] = {16'd0, dst_mac_high};
      DST_MAC_LOW_ADDRESS[3:0]:          group_value[3] = dst_mac_low;
      SRC_IP_ADDRESS[3:0]:               group_value[3] = src_ip;
      DST_IP_ADDRESS[3:0]:               group_value[3] = dst_ip;
      UDP_PORTS_ADDRESS[3:0]:            group_value[3] = udp_ports;
      ETH_ENABLE_ADDRESS[3:0]:           group_value[3] = {31'd0, eth_enable};
      PHY_CONTROL_ADDRESS[3:0]:          group_value[3] = {31'd0, ~phy_reset_n};
      MDIO_COMMAND_ADDRESS[3:0]:         group_value[3] = {3'd0, mdio_read, 2'd0, mdio_phy_address,
                                                          mdio_register, mdio_write_data};
      MDIO_STATUS_ADDRESS[3:0]:          group_value[3] = {mdio_busy, 15'd0, mdio_read_data};
      default: ;
    endcase
    case (fetch_address[3:0])
      SPY_CONTROL_ADDRESS[3:0]:          group_value[4] = {23'd0, spy_control};
      SPY_STATUS_ADDRESS[3:0]:           group_value[4] = spy_status;
      default: ;
    endcase
  end

  assign group_known    = fetch_address[15:7] == '0 && fetch_address[6:4] <= 3'd4;
  assign register_value = group_known ? group_held[fetch_address[6:4]] : '0;


  // read fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch                 <= FETCH_IDLE;
      fetch_wait            <= '0;
      fetch_address         <= '0;
      read_ready            <= 1'b0;
      read_data             <= '0;
      scaler_request_toggle <= 1'b0;
      scaler_index          <= '0;
      spy_read              <= 1'b0;
      spy_address           <= '0;
      host_read             <= 1'b0;
      host_read_map         <= 1'b0;
      host_address          <= '0;
    end else begin
      read_ready <= 1'b0;
      spy_read   <= 1'b0;
      host_read  <= 1'b0;
      if (fetch_wait != 0) fetch_wait <= fetch_wait - 6'd1;
      if (table_issue)     host_address <= table_pending_address;

      case (fetch)
        FETCH_IDLE: begin
          if (read_strobe) begin
            fetch_address <= read_address;
            if (in_scalers) begin
              if (proc_in_reset) begin
                read_ready <= 1'b1;
                read_data  <= '0;
              end else begin
                fetch                 <= FETCH_SCALER;
                fetch_wait            <= 6'(SCALER_TIMEOUT);
                scaler_request_toggle <= ~scaler_request_toggle;
                scaler_index          <= read_address[5:0];
              end
            end else if (in_spy) begin
              fetch       <= FETCH_PORT;
              fetch_wait  <= 6'(SPY_LATENCY);
              spy_read    <= 1'b1;
              spy_address <= read_address[11:0];
            end else if (in_range(read_address, 16'h4000, 16'h87FF) ||
                         in_range(read_address, 16'hE000, 16'hE50F)) begin
              fetch         <= FETCH_PORT;
              fetch_wait    <= 6'(TABLE_LATENCY);
              host_read     <= 1'b1;
              host_read_map <= read_address >= 16'hE000;
              host_address  <= read_address >= 16'hE000 ? 15'(read_address - 16'hE000)
                                                        : 15'(read_address - 16'h4000);
            end else begin
              fetch <= FETCH_REGISTER;
            end
          end
        end

        FETCH_REGISTER: fetch <= FETCH_GROUP;
        FETCH_GROUP:    fetch <= FETCH_SELECT;

        FETCH_SELECT: begin
          fetch      <= FETCH_IDLE;
          read_ready <= 1'b1;
          read_data  <= in_link_status ? link_held : register_held;
        end

        FETCH_PORT: begin
          if (fetch_wait == 0) begin
            fetch      <= FETCH_IDLE;
            read_ready <= 1'b1;
            read_data  <= in_range(fetch_address, 16'h1000, 16'h1FFF) ? spy_read_data
                                                                       : host_read_data;
          end
        end

        // The processing domain answers a request that meets its reset with
        // a refusal, and that answer is left to the time-out.
        FETCH_SCALER: begin
          if (scaler_response_toggle == scaler_request_toggle && !scaler_response_refused &&
              !proc_in_reset) begin
            fetch      <= FETCH_IDLE;
            read_ready <= 1'b1;
            read_data  <= scaler_response_data;
          end else if (fetch_wait == 0) begin
            fetch      <= FETCH_IDLE;
            read_ready <= 1'b1;
            read_data  <= '0;
          end
        end

        default: fetch <= FETCH_IDLE;
      endcase
    end
  end

  // read holding registers, kept apart from the reset so that it never
  // reaches their enables
  always_ff @(posedge clk) begin
    if (fetch == FETCH_REGISTER) begin
      link_held  <= link_value;
      group_held <= group_value;
    end

    if (fetch == FETCH_GROUP) begin
      register_held    <= register_value;
      link_held[17:11] <= held_margin;
    end
  end

endmodule
