// Top-level testbench of l1t_top

`timescale 1ps / 1ps

module l1t_tb #(
  parameter int K            = 8,
  parameter int S            = 32,
  parameter int TWO_ELECTRON = 0
);

  import l1t_tb_pkg::*;

  localparam longint CROSSING_PS = 100000;
  localparam longint EPOCH_PS    = 2050000;
  localparam longint US          = 1000000;
  localparam int     MAX_VECTORS = 4096;
  localparam int     LINKS       = 34;
  localparam longint RING        = 256;
  localparam int     QUEUE       = 8192;
  localparam int     MAX_HYP     = 256;
  localparam int     MAX_TRANS   = 512;
  localparam int     MAX_ACCEPTS = 4096;

  // Bit 0 of a write's word is sampled 55.5 SCLK periods into its frame
  localparam longint WRITE_SAMPLE_PS = 6937500;

  // From the start of a read frame to the last rising reference edge before a
  // stop, so that the processing reset begins about 100 ns into the fetch
  localparam longint REFERENCE_LEAD_PS = 2900000;

  // Filled-in PPS count load and decision-time margin
  localparam longint PPS_LOAD_PS        = 300000;
  localparam longint DECISION_MARGIN_PS = 50000;

  // Register map
  localparam logic [15:0] ID                 = 16'h0000;
  localparam logic [15:0] CORE_CONFIG        = 16'h0001;
  localparam logic [15:0] RUN_COMMAND        = 16'h0002;
  localparam logic [15:0] RUN_STATUS         = 16'h0003;
  localparam logic [15:0] BUSY_STATUS        = 16'h0004;
  localparam logic [15:0] DOMAIN_RESET       = 16'h0005;
  localparam logic [15:0] HOST_STATUS        = 16'h0006;
  localparam logic [15:0] IRQ_STATUS         = 16'h0007;
  localparam logic [15:0] IRQ_MASK           = 16'h0008;
  localparam logic [15:0] EVENT_COUNTER      = 16'h0009;
  localparam logic [15:0] PPS_COUNTER        = 16'h000A;
  localparam logic [15:0] LOST_EVENTS        = 16'h000B;
  localparam logic [15:0] PPS_MEASURED       = 16'h000C;
  localparam logic [15:0] TRIGGER_ENABLE     = 16'h0010;
  localparam logic [15:0] CLUSTER_PRESCALE   = 16'h0011;
  localparam logic [15:0] RANDOM_DIVIDER     = 16'h0012;
  localparam logic [15:0] RANDOM_SEED        = 16'h0013;
  localparam logic [15:0] RANDOM_MATCH       = 16'h0014;
  localparam logic [15:0] DEAD_TIME          = 16'h0015;
  localparam logic [15:0] RATE_CAP_N         = 16'h0016;
  localparam logic [15:0] RATE_CAP_W         = 16'h0017;
  localparam logic [15:0] DERAND_BUSY_EVENTS = 16'h0018;
  localparam logic [15:0] PPS_PERIOD         = 16'h0019;
  localparam logic [15:0] PPS_HOLDOVER       = 16'h001A;
  localparam logic [15:0] READ_OFFSET        = 16'h001B;
  localparam logic [15:0] LINK_ENABLE_LOW    = 16'h001C;
  localparam logic [15:0] LINK_ENABLE_HIGH   = 16'h001D;
  localparam logic [15:0] LINK_ERROR_LIMIT   = 16'h001E;
  localparam logic [15:0] SCAN_CONTROL       = 16'h001F;
  localparam logic [15:0] SRC_MAC_HIGH       = 16'h0030;
  localparam logic [15:0] ETH_ENABLE         = 16'h0037;
  localparam logic [15:0] PHY_CONTROL        = 16'h0038;
  localparam logic [15:0] MDIO_COMMAND       = 16'h0039;
  localparam logic [15:0] MDIO_STATUS        = 16'h003A;
  localparam logic [15:0] SPY_CONTROL        = 16'h0040;
  localparam logic [15:0] SPY_STATUS         = 16'h0041;
  localparam logic [15:0] LINK_STATUS        = 16'h0080;
  localparam logic [15:0] SCALER             = 16'h0100;
  localparam logic [15:0] SPY_BUFFER         = 16'h1000;

  // Run commands
  localparam int RESET_RUN = 0;
  localparam int ARM       = 1;
  localparam int ENABLE    = 2;
  localparam int DISABLE   = 3;
  localparam int STOP      = 4;
  localparam int FORCE     = 5;
  localparam int SPY_START = 6;

  // Run states
  localparam int IDLE     = 0;
  localparam int STANDBY  = 1;
  localparam int ARMED    = 2;
  localparam int COUNTING = 3;
  localparam int RUNNING  = 4;
  localparam int HOLDING  = 5;

  // Check kinds
  localparam int C_SELFTEST        = 0;
  localparam int C_REGISTER        = 1;
  localparam int C_LINK            = 2;
  localparam int C_PHASE           = 3;
  localparam int C_CORE_TIMING     = 4;
  // Slot read at R, slot capture, veto register and core input register:
  // in_start at R + 3 (specification, fixed latency)
  localparam int IN_START_DELAY    = 3;
  // in_start to out_start at the core ports, route stages included
  localparam int CORE_LATENCY      = 76;
  localparam int C_CORE_INPUT      = 5;
  localparam int C_CORE_OUTPUT     = 6;
  localparam int C_DECISION_TIMING = 7;
  localparam int C_DECISION_FRAME  = 8;
  localparam int C_DECISION        = 9;
  localparam int C_LATENCY         = 10;
  localparam int C_PIN_LOW         = 11;
  localparam int C_EVENT_HEADER    = 12;
  localparam int C_EVENT_CANDIDATE = 13;
  localparam int C_EVENT_RAW       = 14;
  localparam int C_EVENT_SEQUENCE  = 15;
  localparam int C_SCALER          = 16;
  localparam int C_RUN_STATE       = 17;
  localparam int C_BUSY            = 18;
  localparam int C_HOST_STATUS     = 19;
  localparam int C_FOUR_STATE      = 20;
  localparam int C_PROGRESS        = 21;
  localparam int C_MDIO            = 22;
  localparam int C_SPY             = 23;
  localparam int C_LOAD_COPY       = 24;
  localparam int C_CLOCK_LOSS      = 25;
  localparam int C_CLOCK_VETO      = 26;
  localparam int C_FORCE_KEPT      = 27;
  localparam int C_SCALER_TIMEOUT  = 28;
  localparam int C_RUN_NUMBERING   = 29;
  localparam int C_PPS_OUTAGE      = 30;
  localparam int KINDS             = 31;

  function automatic string kind_name(input int kind);
    /* verilator no_inline_task */
    case (kind)
      C_SELFTEST:        return "testbench self-test";
      C_REGISTER:        return "register value";
      C_LINK:            return "link state";
      C_PHASE:           return "link phase and flag";
      C_CORE_TIMING:     return "core start timing";
      C_CORE_INPUT:      return "core input crossing";
      C_CORE_OUTPUT:     return "core candidates";
      C_DECISION_TIMING: return "decision start bit at R+96";
      C_DECISION_FRAME:  return "decision start, m mod 8, parity";
      C_DECISION:        return "decision word scoreboard";
      C_LATENCY:         return "latency within 1.6 us";
      C_PIN_LOW:         return "decision pin low in reset";
      C_EVENT_HEADER:    return "event header";
      C_EVENT_CANDIDATE: return "event candidates";
      C_EVENT_RAW:       return "event raw crossings";
      C_EVENT_SEQUENCE:  return "event sequence";
      C_SCALER:          return "scaler";
      C_RUN_STATE:       return "run state";
      C_BUSY:            return "busy pin";
      C_HOST_STATUS:     return "host status";
      C_FOUR_STATE:      return "control outputs known";
      C_MDIO:            return "MDIO frame";
      C_SPY:             return "spy buffer";
      C_LOAD_COPY:       return "xing_load copies of xing_valid";
      C_CLOCK_LOSS:      return "stopped clock is a link loss";
      C_CLOCK_VETO:      return "stopped clock vetoes all crossings";
      C_FORCE_KEPT:      return "FORCE kept until an accept";
      C_SCALER_TIMEOUT:  return "scaler read after a reset time-out";
      C_RUN_NUMBERING:   return "event numbering across RESET_RUN";
      C_PPS_OUTAGE:      return "PPS count held in a PPS outage";
      default:           return "progress";
    endcase
  endfunction

  // Board pins
  wire         left_link_clk;
  wire  [23:0] left_link;
  wire         right_link_clk;
  wire  [9:0]  right_link;
  wire         decision_out;
  wire         busy_out;
  logic        ref_10mhz = 1'b0;
  logic        pps_in = 1'b0;
  logic        osc_25mhz = 1'b0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         host_irq;

  pullup (phy_mdio);

  // Never driven, so a planted four-state check has an unknown to find
  wire         floating;

  l1t_top #(
    .K(K),
    .S(S),
    .TWO_ELECTRON(TWO_ELECTRON)
  ) dut (
    .left_link_clk(left_link_clk),
    .left_link(left_link),
    .right_link_clk(right_link_clk),
    .right_link(right_link),
    .decision_out(decision_out),
    .busy_out(busy_out),
    .ref_10mhz(ref_10mhz),
    .pps_in(pps_in),
    .osc_25mhz(osc_25mhz),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .host_irq(host_irq)
  );

  // Observed inside the design, read only
  wire          proc_clk       = dut.u_shell.proc_clk;
  wire          rst_proc       = dut.u_shell.rst_proc;
  wire          ctrl_clk       = dut.u_shell.ctrl_clk;
  wire          crossing_start = dut.u_shell.crossing_start;
  wire [23:0]   board_crossing = dut.u_shell.board_crossing;
  wire          xing_valid     = dut.u_shell.xing_valid;
  wire [33:0]   xing_load      = dut.u_shell.xing_load;
  wire          core_in_start  = dut.u_core.in_start;
  wire [1151:0] core_towers    = dut.u_core.in_towers;
  wire [479:0]  core_tiles     = dut.u_core.in_tiles;
  wire          core_out_start = dut.u_core.out_start;
  wire [15:0]   core_valid     = dut.u_core.out_valid;
  wire [15:0]   core_electron  = dut.u_core.out_electron;
  wire [111:0]  core_window    = dut.u_core.out_window;
  wire [207:0]  core_energy    = dut.u_core.out_energy;
  wire [159:0]  core_hit       = dut.u_core.out_hit;
  wire [95:0]   core_ring      = dut.u_core.out_ring;
  wire [1:0]    core_count     = dut.u_core.out_electron_count;

  l1t_tb_link_side #(
    .FIRST_LINK(0),
    .LINKS(24),
    .MAX_CROSSINGS(MAX_VECTORS),
    .EPOCH_PS(EPOCH_PS)
  ) left_side (
    .clock(left_link_clk),
    .data(left_link)
  );

  l1t_tb_link_side #(
    .FIRST_LINK(24),
    .LINKS(10),
    .MAX_CROSSINGS(MAX_VECTORS),
    .EPOCH_PS(EPOCH_PS)
  ) right_side (
    .clock(right_link_clk),
    .data(right_link)
  );

  l1t_tb_spi_master spi (
    .ctrl_clk(ctrl_clk),
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  logic [47:0] source_mac      = 48'h02_4C_31_54_00_01;
  logic [47:0] destination_mac = 48'h02_4C_31_54_00_FE;
  logic [31:0] source_ip       = 32'hC0A8_0A02;
  logic [31:0] destination_ip  = 32'hC0A8_0A01;
  logic [31:0] udp_ports       = 32'hC351_C352;
  logic        plant_fcs       = 1'b0;

  l1t_tb_rgmii_rx rgmii (
    .txc(rgmii_txc),
    .tx_ctl(rgmii_tx_ctl),
    .txd(rgmii_txd),
    .source_mac(source_mac),
    .destination_mac(destination_mac),
    .source_ip(source_ip),
    .destination_ip(destination_ip),
    .udp_ports(udp_ports),
    .plant_fcs(plant_fcs)
  );

  // MDIO PHY
  // Frames are decoded on the rising MDC edge. A read is answered with
  // phy_register, each bit driven 100 ns after the edge that samples the bit
  // before it.
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  logic [15:0] phy_register = 16'h0000;
  int          mdio_frames = 0;
  logic [1:0]  mdio_op = '0;
  logic [4:0]  mdio_phy = '0;
  logic [4:0]  mdio_register = '0;
  logic [1:0]  mdio_turnaround = '0;
  logic [15:0] mdio_data = '0;

  assign phy_mdio = phy_drive ? phy_bit : 1'bz;

  initial begin
    int          ones;
    logic [11:0] header;
    logic [17:0] rest;
    forever begin
      // preamble and start bits
      ones = 0;
      forever begin
        @(posedge phy_mdc);
        if (phy_mdio === 1'b0 && ones >= 32) break;
        ones = (phy_mdio === 1'b1) ? ones + 1 : 0;
      end
      @(posedge phy_mdc);
      if (phy_mdio === 1'b1) begin
        for (int i = 11; i >= 0; i--) begin
          @(posedge phy_mdc);
          header[i] = phy_mdio;
        end

        // read data from the PHY, or write data from the host
        if (header[11:10] == 2'b10) begin
          @(posedge phy_mdc);
          rest = {phy_mdio, 1'b0, phy_register};
          #(100000);
          phy_drive = 1'b1;
          phy_bit = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge phy_mdc);
            #(100000);
            phy_bit = phy_register[i];
          end
          @(posedge phy_mdc);
          #(100000);
          phy_drive = 1'b0;
        end else begin
          for (int i = 17; i >= 0; i--) begin
            @(posedge phy_mdc);
            rest[i] = phy_mdio;
          end
        end
        mdio_op = header[11:10];
        mdio_phy = header[9:5];
        mdio_register = header[4:0];
        mdio_turnaround = rest[17:16];
        mdio_data = rest[15:0];
        mdio_frames++;
      end
    end
  end

  // Options
  string  test = "basic";
  string  vectors = ".";
  string  plant = "";
  longint pps_period = 200;
  int     timeout_us = 30000;
  real    oscillator_ppm = 0.0;

  // Checks
  int     passed [KINDS];
  int     failed [KINDS];
  bit     planted = 1'b0;

  task automatic check(input int kind, input bit ok, input string message);
    if (ok) passed[kind]++;
    else begin
      failed[kind]++;
      if (failed[kind] <= 10) $display("FAIL %0t ns %s: %s", $time / 1000, kind_name(kind), message);
    end
  endtask

  function automatic bit plant_now(input string name);
    if (plant == name && !planted) begin
      planted = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Vectors
  int          vector_count = 0;
  logic [47:0] vector_payload [0:MAX_VECTORS-1][0:LINKS-1];
  logic [1:0]  expect_count [0:MAX_VECTORS-1];
  int          expect_candidates [0:MAX_VECTORS-1];
  logic [36:0] expect_candidate [0:MAX_VECTORS-1][0:15];
  longint      vector_base = -1;

  // Register and run state as the host sees them
  logic [31:0] shadow [0:255];
  int          run_state = IDLE;
  int          run_origin = IDLE;
  bit          run_enable = 1'b0;
  longint      count_base = 0;
  int          run_epoch = 0;
  longint      epoch_start [0:255];
  int          frame_epoch [0:255];
  int          read_offset = 1;
  int          previous_offset = 1;
  int          offset_next = 1;
  bit          offset_writing = 1'b0;
  longint      offset_write_start = 0;
  longint      offset_change_time = -100 * US;
  longint      loss_time = 0;
  longint      rejoin_time = 0;
  longint      run_reset_time = 0;
  bit          expected_ignored = 1'b0;
  int          lost_total = 0;

  // Reference, PPS and oscillator
  bit          reference_stopped = 1'b0;
  longint      pps_count = 0;
  longint      last_pps_time = 0;
  longint      pps_times [0:4095];
  longint      pps_issued [0:16383];

  // Board PPS outages, edges first to first + edges - 1 held low while the
  // reference and the senders run on
  int          outage_count = 0;
  longint      outage_first [0:7];
  longint      outage_edges [0:7];
  longint      pps_uncertain_time = -1;
  int          uncertain_epoch = -1;
  int          outage_events = 0;
  int          outage_wrap_events = 0;
  int          outage_return_events = 0;
  int          held_last_events = 0;
  int          held_either_events = 0;
  int          held_filled_events = 0;

  function automatic bit pps_held(input longint k);
    for (int i = 0; i < outage_count; i++)
      if (k >= outage_first[i] && k < outage_first[i] + outage_edges[i]) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    real next_edge;
    real half;
    next_edge = 0.0;
    forever begin
      half = 20000.0 / (1.0 + oscillator_ppm * 1.0e-6);
      next_edge = next_edge + half;
      #(longint'(next_edge) - $time);
      osc_25mhz = ~osc_25mhz;
    end
  end

  initial begin
    forever begin
      #50000;
      if (reference_stopped) ref_10mhz = 1'b0;
      else ref_10mhz = ~ref_10mhz;
    end
  end

  initial begin
    longint t;
    for (int i = 0; i < 16384; i++) pps_issued[i] = -1;
    for (longint k = 0; ; k++) begin
      t = pps_time_of(k);
      #(t - $time);
      pps_times[int'(k & 4095)] = t;
      if (!reference_stopped && !pps_held(k)) begin
        pps_issued[int'(k & 16383)] = k;
        pps_in = 1'b1;
        last_pps_time = t;
        pps_count = k;
        pps_edge(k, t);
        #(US);
        pps_in = 1'b0;
      end
    end
  end

  function automatic longint floor_div(input longint value, input longint divisor);
    /* verilator no_inline_task */
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint modulo(input longint value, input longint divisor);
    /* verilator no_inline_task */
    return value - floor_div(value, divisor) * divisor;
  endfunction

  function automatic longint pps_time_of(input longint k);
    return EPOCH_PS + k * pps_period * CROSSING_PS + 5000;
  endfunction

  // Crossing a carries the count of the last PPS seen at or before the start
  // of its own second. Outside a board outage it carries the count of its own
  // second when the board reads it (at a + d) after a driven edge.
  function automatic longint expected_pps(input longint a, input longint base, input int d);
    longint second;
    longint read_second;
    second = floor_div(a, pps_period);
    read_second = floor_div(a + longint'(d), pps_period);
    if (!pps_held(second) && read_second > second && pps_issued[int'(read_second & 16383)] == read_second)
      return second - floor_div(base, pps_period);
    while (second * pps_period > base && pps_issued[int'(second & 16383)] != second) second--;
    return second - floor_div(base, pps_period);
  endfunction

  // Filled-in count of the second of crossing a when that second began with a
  // held edge and the next edge returned, otherwise -1
  function automatic longint filled_pps(input longint a, input longint base);
    longint second;
    second = floor_div(a, pps_period);
    if (!pps_held(second) || pps_issued[int'((second + 1) & 16383)] != second + 1) return -1;
    return second - floor_div(base, pps_period);
  endfunction

  // A crossing of a second begun by a held edge, or read in one
  function automatic bit in_board_outage(input longint a, input int d);
    return pps_held(floor_div(a, pps_period)) || pps_held(floor_div(a + longint'(d), pps_period));
  endfunction

  // Link payloads and expectations by absolute crossing
  function automatic int vector_index(input longint crossing);
    if (vector_base < 0 || crossing < vector_base || vector_count == 0) return -1;
    return int'(modulo(crossing - vector_base, longint'(vector_count)));
  endfunction

  function automatic logic [47:0] link_payload(input longint crossing, input int link);
    int index;
    index = vector_index(crossing);
    if (index < 0) return '0;
    return vector_payload[index][link];
  endfunction

  function automatic logic [1631:0] crossing_bits(input longint crossing);
    logic [1631:0] bits;
    for (int l = 0; l < LINKS; l++) bits[48*l +: 48] = link_payload(crossing, l);
    return bits;
  endfunction

  // Test-registered veto and uncertainty
  int     veto_count = 0;
  longint veto_crossing [0:255];
  int     window_count = 0;
  longint window_start [0:255];
  longint window_end [0:255];
  int     busy_window_count = 0;
  longint busy_window_start [0:255];
  longint busy_window_end [0:255];

  function automatic bit vetoed_by_test(input longint crossing);
    for (int i = 0; i < veto_count; i++) if (veto_crossing[i] == crossing) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit links_uncertain(input longint t);
    for (int i = 0; i < window_count; i++)
      if (t >= window_start[i] && (window_end[i] < 0 || t <= window_end[i])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit busy_uncertain(input longint t);
    for (int i = 0; i < busy_window_count; i++)
      if (t >= busy_window_start[i] && (busy_window_end[i] < 0 || t <= busy_window_end[i])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic open_uncertain(input longint t);
    window_start[window_count] = t;
    window_end[window_count] = -1;
    window_count++;
  endtask

  task automatic close_uncertain(input longint t);
    for (int i = 0; i < window_count; i++) if (window_end[i] < 0) window_end[i] = t;
  endtask

  task automatic open_busy_window(input longint t);
    busy_window_start[busy_window_count] = t;
    busy_window_end[busy_window_count] = -1;
    busy_window_count++;
  endtask

  task automatic close_busy_window(input longint t);
    for (int i = 0; i < busy_window_count; i++) if (busy_window_end[i] < 0) busy_window_end[i] = t;
  endtask

  // ---------------------------------------------------------------------
  // Processing-side observation

  longint cycle = 0;
  longint posedge_time [0:RING-1];
  bit     in_reset = 1'b1;
  longint reset_end_time = 0;
  bit     synced = 1'b0;
  bit     read_valid [0:RING-1];
  logic [23:0] read_n [0:RING-1];
  longint read_time [0:RING-1];
  int     read_d [0:RING-1];
  int     read_d_other [0:RING-1];
  int     read_d_next [0:RING-1];
  longint read_write_start [0:RING-1];
  bit     read_synced [0:RING-1];
  longint read_abs [0:RING-1];
  int     read_vetoed [0:RING-1];
  bit     read_known [0:RING-1];
  logic [1:0] read_count [0:RING-1];
  bit     read_candidate [0:RING-1];
  bit     in_start_seen [0:RING-1];
  logic   decision_bits [0:RING-1];
  longint max_latency = 0;
  longint words_seen = 0;

  // Scoreboard queue
  int          queue_head = 0;
  int          queue_tail = 0;
  longint      queue_abs [0:QUEUE-1];
  logic [23:0] queue_m [0:QUEUE-1];
  logic [11:0] queue_word [0:QUEUE-1];
  int          queue_vetoed [0:QUEUE-1];
  bit          queue_known [0:QUEUE-1];
  logic [1:0]  queue_count [0:QUEUE-1];
  bit          queue_candidate [0:QUEUE-1];
  bit          queue_synced [0:QUEUE-1];
  bit          queue_cut [0:QUEUE-1];
  longint      queue_time [0:QUEUE-1];
  int          queue_d [0:QUEUE-1];

  initial begin
    for (int i = 0; i < int'(RING); i++) begin
      read_valid[i] = 1'b0;
      in_start_seen[i] = 1'b0;
      decision_bits[i] = 1'b0;
      posedge_time[i] = 0;
    end
    for (int i = 0; i < KINDS; i++) begin
      passed[i] = 0;
      failed[i] = 0;
    end
    for (int i = 0; i < 256; i++) shadow[i] = 32'h0;
    for (int i = 0; i < 256; i++) frame_epoch[i] = -1;

    // register reset values
    shadow[8'h11] = 32'd1000;
    shadow[8'h12] = 32'd1;
    shadow[8'h13] = 32'd1;
    shadow[8'h14] = 32'd1;
    shadow[8'h15] = 32'd5;
    shadow[8'h16] = 32'd32;
    shadow[8'h17] = 32'd4000;
    shadow[8'h18] = 32'd20;
    shadow[8'h19] = 32'd10000000;
    shadow[8'h1A] = 32'd10000;
    shadow[8'h1B] = 32'd1;
    shadow[8'h1C] = 32'hFFFF_FFFF;
    shadow[8'h1D] = 32'd3;
    shadow[8'h1E] = 32'd3;
    shadow[8'h1F] = 32'h0001_1000;
    shadow[8'h20] = 32'd64;
    shadow[8'h21] = 32'd128;
    shadow[8'h22] = 32'd8;
    shadow[8'h23] = 32'd2;
    shadow[8'h24] = 32'd6;
    shadow[8'h32] = 32'h0000_FFFF;
    shadow[8'h33] = 32'hFFFF_FFFF;
    shadow[8'h36] = 32'hC350_C350;
    shadow[8'h38] = 32'd1;
  end

  function automatic longint crossing_for_read(input logic [23:0] n, input int d, input longint t);
    longint m;
    longint guess;
    longint a;
    m = modulo(longint'(n) - longint'(d), pps_period);
    guess = floor_div(t - EPOCH_PS, CROSSING_PS) - longint'(d) - 1;
    a = guess - modulo(guess - m, pps_period);
    if (guess - a > pps_period / 2) a = a + pps_period;
    return a;
  endfunction

  always @(posedge proc_clk) begin
    cycle = cycle + 1;
    posedge_time[int'(cycle % RING)] = $time;
  end

  // A READ_OFFSET write reaches the slot reader within 150 ns, and each read
  // is set up in the crossing before it, so a read up to 250 ns after the
  // write may take either D, or be vetoed as a mix of both. The testbench
  // learns the new D only when the SPI frame ends, so a read booked before
  // that is rebooked here once the write time is known. Returns the other D
  // for a read in the window, or -1.
  task automatic rebook_read(input int r);
    if (read_d_next[r] >= 0 && spi.last_write_time >= read_write_start[r] &&
        read_time[r] - spi.last_write_time > 250000) begin
      read_d[r] = read_d_next[r];
      read_abs[r] = crossing_for_read(read_n[r], read_d[r], read_time[r]);
      read_d_next[r] = -1;
    end
  endtask

  function automatic int offset_other(input int r);
    if (offset_writing && spi.last_write_time >= offset_write_start && offset_next != read_d[r] &&
        read_time[r] >= spi.last_write_time && read_time[r] - spi.last_write_time <= 250000)
      return offset_next;
    if (previous_offset != read_offset && read_time[r] >= offset_change_time &&
        read_time[r] - offset_change_time <= 250000)
      return (read_d[r] == read_offset) ? previous_offset : read_offset;
    return -1;
  endfunction

  task automatic observe_in_start(input longint c);
    int            r;
    longint        a;
    logic [1631:0] expected;
    logic [1631:0] seen;
    bit            zero;
    bit            uncertain;
    int            other_d;
    r = int'((c - IN_START_DELAY) % RING);
    in_start_seen[int'(c % RING)] = 1'b1;
    check(C_CORE_TIMING, read_valid[r], $sformatf("in_start not %0d cycles after crossing_start", IN_START_DELAY));
    if (!read_valid[r] || !read_synced[r]) return;

    rebook_read(r);
    other_d = offset_other(r);
    a = read_abs[r];
    expected = crossing_bits(a);
    if (expected != '0 && plant_now("input")) expected[100] = ~expected[100];
    seen = {core_tiles, core_towers};
    zero = (seen == '0);
    uncertain = links_uncertain(read_time[r]);
    read_vetoed[r] = 2;
    read_known[r] = 1'b0;

    if (modulo(a, pps_period) == 0 || vetoed_by_test(a)) begin
      check(C_CORE_INPUT, zero, $sformatf("crossing %0d should be vetoed, core input not zero", a));
      read_vetoed[r] = 1;
    end else if (zero && expected == '0) begin
      read_vetoed[r] = 2;
    end else if (zero && uncertain) begin
      read_vetoed[r] = 1;
    end else if (seen != expected && other_d >= 0 &&
                 (zero || seen == crossing_bits(crossing_for_read(read_n[r], other_d, read_time[r])))) begin
      read_vetoed[r] = zero ? 1 : 2;
    end else begin
      check(C_CORE_INPUT, seen == expected,
            $sformatf("crossing %0d (m %0d) core input differs from the links%s", a,
                      modulo(a, pps_period), zero ? ", vetoed" : ""));
      read_vetoed[r] = (seen == expected) ? 0 : (zero ? 1 : 2);
    end
  endtask

  task automatic observe_out_start(input longint c);
    int     r;
    int     index;
    longint a;
    bit     empty;
    logic [1:0]  expected_count;
    int          expected_candidates;
    logic [36:0] candidate;
    bit          ok;
    bit          corrupt;
    string       detail;

    r = int'((c - IN_START_DELAY - CORE_LATENCY) % RING);
    check(C_CORE_TIMING, in_start_seen[int'((c - CORE_LATENCY) % RING)],
          $sformatf("out_start not %0d cycles after in_start", CORE_LATENCY));
    check(C_CORE_TIMING, read_valid[r],
          $sformatf("out_start without a slot read %0d cycles before its in_start", IN_START_DELAY));
    if (!read_valid[r] || !read_synced[r] || read_vetoed[r] == 2) return;

    a = read_abs[r];
    index = vector_index(a);
    empty = (read_vetoed[r] == 1) || index < 0 || modulo(a, pps_period) == 0;
    expected_count = empty ? 2'd0 : expect_count[index];
    expected_candidates = empty ? 0 : expect_candidates[index];
    corrupt = (expected_candidates > 0) && plant_now("core");

    ok = (core_count == expected_count);
    detail = ok ? "" : $sformatf(" electron count %0d, expected %0d", core_count, expected_count);
    for (int k = 0; k < 16; k++) begin
      if (k < expected_candidates) begin
        candidate = expect_candidate[index][k];
        if (corrupt && k == 0) candidate[29:17] = candidate[29:17] + 13'd1;
        if (!(core_valid[k] && core_window[7*k +: 7] == candidate[36:30] &&
              core_energy[13*k +: 13] == candidate[29:17] && core_hit[10*k +: 10] == candidate[16:7] &&
              core_ring[6*k +: 6] == candidate[6:1] && core_electron[k] == candidate[0])) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" position %0d: got v%0d w%0d E%0d h%0d r%0d e%0d, expected w%0d E%0d h%0d r%0d e%0d",
                    k, core_valid[k], core_window[7*k +: 7], core_energy[13*k +: 13], core_hit[10*k +: 10],
                    core_ring[6*k +: 6], core_electron[k], candidate[36:30], candidate[29:17],
                    candidate[16:7], candidate[6:1], candidate[0])};
        end
      end else if (core_valid[k] || core_electron[k]) begin
        ok = 1'b0;
        detail = {detail, $sformatf(" position %0d valid, expected invalid", k)};
      end
    end
    check(C_CORE_OUTPUT, ok, $sformatf("crossing %0d (vector %0d):%s", a, index, detail));
    read_known[r] = 1'b1;
    read_count[r] = expected_count;
    read_candidate[r] = expected_candidates > 0;
  endtask

  longint last_start_cycle = -1;
  longint last_read_abs = -1;
  longint last_read_time = 0;
  longint cut_read_cycle = -1;
  int     cut_words = 0;
  int     processing_resets = 0;

  task automatic observe_word(input longint c);
    int          r;
    logic [11:0] word;
    longint      m;
    longint      m_other;
    longint      finish;
    longint      link_end;
    longint      a;
    int          index;
    bit          frame_ok;
    bit          cut;
    bit          other;

    r = int'((c - 107) % RING);
    for (int i = 0; i < 12; i++) word[i] = decision_bits[int'((c - 11 + longint'(i)) % RING)];
    m = modulo(longint'(read_n[r]) - longint'(read_d[r]), pps_period);
    m_other = m;
    if (read_time[r] - offset_change_time < 2 * US && offset_change_time - read_time[r] < 2 * US)
      m_other = modulo(longint'(read_n[r]) - longint'(read_offset + previous_offset - read_d[r]), pps_period);
    if (plant_now("frame")) begin
      m = m + 1;
      m_other = m;
    end
    frame_ok = word[0] && word[11] == ^word[10:1] &&
               (word[10:8] == m[2:0] || word[10:8] == m_other[2:0]);
    cut = (c - 107 == cut_read_cycle);
    if (cut) begin
      frame_ok = word[0];
      cut_words++;
      check(C_DECISION_FRAME, cut_words <= processing_resets + 1, "more cut decision words than processing resets");
    end
    check(C_DECISION_FRAME, frame_ok, $sformatf("word %03h for n %0d, m %0d", word, read_n[r], m));
    words_seen++;

    finish = posedge_time[int'(c % RING)] + (posedge_time[int'(c % RING)] - posedge_time[int'((c - 1) % RING)]);
    a = read_abs[r];
    index = int'(a & 255);
    if (read_synced[r] && read_vetoed[r] == 0 &&
        left_side.last_bit_crossing[index] == a && right_side.last_bit_crossing[index] == a) begin
      link_end = left_side.last_bit_end[index];
      if (right_side.last_bit_end[index] > link_end) link_end = right_side.last_bit_end[index];
      if (finish - link_end > max_latency) max_latency = finish - link_end;
      check(C_LATENCY, finish - link_end <= (plant_now("latency") ? 100000 : 1600000),
            $sformatf("crossing %0d: %0d ps from its last link bit to the last decision bit", a, finish - link_end));
    end

    // A read made with the other offset around a READ_OFFSET write goes to the
    // scoreboard as that crossing, with its core results unknown
    other = word[10:8] != m[2:0] && word[10:8] == m_other[2:0] && !cut;
    queue_abs[queue_tail] = other ? a + (m_other - m) - ((m_other - m) > pps_period / 2 ? pps_period : 0)
                                    + ((m - m_other) > pps_period / 2 ? pps_period : 0) : a;
    queue_m[queue_tail] = 24'(other ? m_other : m);
    queue_word[queue_tail] = word;
    queue_vetoed[queue_tail] = other ? 2 : read_vetoed[r];
    queue_known[queue_tail] = other ? 1'b0 : read_known[r];
    queue_count[queue_tail] = read_count[r];
    queue_candidate[queue_tail] = read_candidate[r];
    queue_synced[queue_tail] = read_synced[r];
    queue_cut[queue_tail] = cut;
    queue_time[queue_tail] = finish;
    queue_d[queue_tail] = other ? read_offset + previous_offset - read_d[r] : read_d[r];
    queue_tail = (queue_tail + 1) % QUEUE;
  endtask

  // load copies, every processing cycle, resets included
  always @(negedge proc_clk) begin
    if (xing_load === {34{xing_valid}}) check(C_LOAD_COPY, 1'b1, "");
    else check(C_LOAD_COPY, 1'b0, $sformatf("xing_load %b beside xing_valid %b", xing_load, xing_valid));
  end

  always @(negedge proc_clk) begin
    longint c;
    int     index;
    bit     busy_word;
    c = cycle;
    index = int'(c % RING);

    if (rst_proc !== 1'b0) begin
      last_start_cycle = -1;
      if (!in_reset) begin
        in_reset = 1'b1;
        processing_reset($time);
      end
      synced = 1'b0;
      for (int i = 0; i < int'(RING); i++) begin
        read_valid[i] = 1'b0;
        in_start_seen[i] = 1'b0;
      end
      check(C_PIN_LOW, decision_out === 1'b0, "decision pin not low in a processing reset");
    end else begin
      if (in_reset) reset_end_time = $time;
      in_reset = 1'b0;
      read_valid[index] = (crossing_start === 1'b1);
      in_start_seen[index] = 1'b0;
      if (crossing_start === 1'b1) begin
        // The first PPS after a processing reset may shorten one crossing,
        // which cuts the word of the crossing read before it.
        if (last_start_cycle >= 0 && c - last_start_cycle < 12) cut_read_cycle = last_start_cycle;
        last_start_cycle = c;
        // The counter leaves reset at 0, so only a PPS after the release aligns it
        if (board_crossing == 24'd0 && last_pps_time > reset_end_time) synced = 1'b1;
        read_n[index] = board_crossing;
        read_time[index] = posedge_time[index];
        read_synced[index] = synced;
        read_d[index] = read_offset;
        read_d_other[index] = ($time - offset_change_time < 2 * US) ? previous_offset : read_offset;
        read_d_next[index] = offset_writing ? offset_next : -1;
        read_write_start[index] = offset_write_start;
        read_abs[index] = crossing_for_read(board_crossing, read_offset, $time);
        if (synced) begin
          last_read_abs = read_abs[index];
          last_read_time = posedge_time[index];
        end
        read_vetoed[index] = 2;
        read_known[index] = 1'b0;
      end

      if (core_in_start === 1'b1) observe_in_start(c);
      if (core_out_start === 1'b1) observe_out_start(c);

      decision_bits[index] = decision_out;
      if (read_valid[int'((c - (plant == "timing" ? 95 : 96)) % RING)]) begin
        if (plant == "timing") planted = 1'b1;
        check(C_DECISION_TIMING, decision_out === 1'b1, "no start bit at R+96");
      end
      busy_word = 1'b0;
      for (int i = 0; i < 12; i++) busy_word |= read_valid[int'((c - 96 - longint'(i)) % RING)];
      if (!busy_word) check(C_PIN_LOW, decision_out === 1'b0, "decision pin not low before the first word");
      if (read_valid[int'((c - 107) % RING)]) observe_word(c);
    end
  end

  // ---------------------------------------------------------------------
  // Trigger scoreboard

  typedef struct packed {
    logic          running;
    logic [3:0]    enable;
    logic [15:0]   prescale;
    logic [15:0]   divider;
    logic [31:0]   seed;
    logic [8:0]    match;
    logic [15:0]   dead_time;
    logic [5:0]    cap_n;
    logic [23:0]   cap_w;
    logic [15:0]   prescale_count;
    logic          lfsr_loaded;
    logic [31:0]   lfsr;
    logic [15:0]   divider_count;
    logic          force_pending;
    logic [15:0]   dead_left;
    logic [5:0]    cap_count;
    logic [4:0]    cap_head;
    logic [1023:0] cap_time;
    logic [1:0]    busy_flag;
    logic          rejoin_flag;
    logic [9:0]    applied;
  } state_t;

  localparam int TR_RUNNING     = 0;
  localparam int TR_CONFIG      = 1;
  localparam int TR_FORCE       = 2;
  localparam int TR_RESET_RUN   = 3;
  localparam int TR_LOAD        = 4;
  localparam int TR_PROC_RESET  = 5;

  state_t hypotheses [0:MAX_HYP-1];
  int     hypothesis_count = 1;
  state_t variants [0:MAX_HYP-1];
  state_t successors [0:MAX_HYP-1];
  bit     loaded [0:MAX_HYP-1];

  int          transition_count = 0;
  int          transition_kind [0:MAX_TRANS-1];
  logic [15:0] transition_address [0:MAX_TRANS-1];
  logic [31:0] transition_value [0:MAX_TRANS-1];
  longint      transition_low [0:MAX_TRANS-1];
  longint      transition_high [0:MAX_TRANS-1];

  // Outcome history
  int          accept_count = 0;
  longint      accept_abs [0:MAX_ACCEPTS-1];
  logic [23:0] accept_m [0:MAX_ACCEPTS-1];
  logic [11:0] accept_word [0:MAX_ACCEPTS-1];
  logic [1:0]  accept_busy [0:MAX_ACCEPTS-1];
  logic [1:0]  accept_rejoin [0:MAX_ACCEPTS-1];
  int          accept_epoch [0:MAX_ACCEPTS-1];
  longint      accept_base [0:MAX_ACCEPTS-1];
  int          accept_d [0:MAX_ACCEPTS-1];
  longint      accept_time [0:MAX_ACCEPTS-1];
  int          processed = 0;
  longint      processed_time [0:QUEUE-1];
  logic [11:0] processed_word [0:QUEUE-1];
  int          processed_vetoed [0:QUEUE-1];
  bit          processed_busy [0:QUEUE-1];
  bit          processed_synced [0:QUEUE-1];
  longint      scoreboard_lag = 30 * US;
  int          decision_failures = 0;

  initial begin
    state_t s;
    s = '0;
    s.enable = 4'h0;
    s.prescale = 16'd1000;
    s.divider = 16'd1;
    s.seed = 32'd1;
    s.match = 9'd1;
    s.dead_time = 16'd5;
    s.cap_n = 6'd32;
    s.cap_w = 24'd4000;
    hypotheses[0] = s;
  end

  task automatic do_add_transition(input int kind, input logic [15:0] address, input logic [31:0] value,
                                   input longint low, input longint high);
    int position;
    int most_applied;
    position = transition_count;
    while (position > 0 && transition_low[position - 1] > low) position--;
    most_applied = 0;
    for (int h = 0; h < hypothesis_count; h++) begin
      state_t s;
      s = hypotheses[h];
      if (int'(s.applied) > most_applied) most_applied = int'(s.applied);
    end
    check(C_PROGRESS, position >= most_applied, "transition registered after the scoreboard passed it");
    for (int i = transition_count; i > position; i--) begin
      transition_kind[i] = transition_kind[i - 1];
      transition_address[i] = transition_address[i - 1];
      transition_value[i] = transition_value[i - 1];
      transition_low[i] = transition_low[i - 1];
      transition_high[i] = transition_high[i - 1];
    end
    transition_kind[position] = kind;
    transition_address[position] = address;
    transition_value[position] = value;
    transition_low[position] = low;
    transition_high[position] = high;
    transition_count++;
  endtask

  task automatic apply_transition(inout state_t s, input int i);
    case (transition_kind[i])
      TR_RUNNING: s.running = transition_value[i][0];
      TR_FORCE: s.force_pending = 1'b1;
      TR_RESET_RUN: begin
        s.prescale_count = '0;
        s.force_pending = 1'b0;
        s.cap_count = '0;
        s.cap_head = '0;
        s.busy_flag = 2'd0;
        s.rejoin_flag = 1'b0;
      end
      TR_LOAD: begin
        s.lfsr = (s.seed == 0) ? 32'd1 : s.seed;
        s.lfsr_loaded = 1'b1;
        s.divider_count = '0;
        if (transition_value[i][0]) s.rejoin_flag = 1'b1;
      end
      TR_PROC_RESET: begin
        s.running = 1'b0;
        s.prescale_count = '0;
        s.cap_count = '0;
        s.cap_head = '0;
        s.dead_left = '0;
        s.lfsr_loaded = 1'b0;
        s.force_pending = 1'b0;
        s.busy_flag = 2'd2;
      end
      default: begin
        case (transition_address[i])
          TRIGGER_ENABLE:   s.enable = transition_value[i][3:0];
          CLUSTER_PRESCALE: s.prescale = transition_value[i][15:0];
          RANDOM_DIVIDER:   s.divider = transition_value[i][15:0];
          RANDOM_SEED:      s.seed = transition_value[i];
          RANDOM_MATCH:     s.match = transition_value[i][8:0];
          DEAD_TIME:        s.dead_time = transition_value[i][15:0];
          RATE_CAP_N: begin
            s.cap_n = transition_value[i][5:0];
            s.cap_count = '0;
            s.cap_head = '0;
          end
          RATE_CAP_W: begin
            s.cap_w = transition_value[i][23:0];
            s.cap_count = '0;
            s.cap_head = '0;
          end
          default: ;
        endcase
      end
    endcase
    s.applied = s.applied + 10'd1;
  endtask

  // One crossing for one hypothesis. The outcome can be forced to what the
  // design did, which lets the scoreboard carry on after a mismatch.
  task automatic step(input state_t s, input longint x, input bit vetoed, input bit busy_other,
                      input bit random_choice, input logic [1:0] electrons, input bit candidate,
                      input logic [2:0] crossing_low, input bit follow, input logic [11:0] seen,
                      output state_t next, output logic [11:0] word);
    /* verilator no_inline_task */
    logic [3:0] fired;
    logic [3:0] mask;
    bit         busy;
    bit         cap_busy;
    bit         accept;
    logic [31:0] oldest;
    logic [1023:0] times;
    int          head;
    int          dead;

    next = s;
    fired = '0;
    fired[0] = (electrons != 0);

    if (!vetoed && s.running && candidate) begin
      next.prescale_count = s.prescale_count + 16'd1;
      if (s.prescale != 0 && next.prescale_count == s.prescale) begin
        fired[1] = 1'b1;
        next.prescale_count = '0;
      end
    end

    if (s.lfsr_loaded) begin
      next.divider_count = s.divider_count + 16'd1;
      if (next.divider_count >= ((s.divider == 0) ? 16'd1 : s.divider)) begin
        next.divider_count = '0;
        next.lfsr = lfsr_step(s.lfsr);
        fired[2] = (next.lfsr[8:0] == s.match);
      end
    end else fired[2] = random_choice;

    fired[3] = s.force_pending;
    mask = fired & s.enable;

    times = s.cap_time;
    head = int'(s.cap_head);
    oldest = times[32*head +: 32];
    cap_busy = (s.cap_n != 0) && (s.cap_count >= s.cap_n) && (x - longint'(oldest) < longint'(s.cap_w));
    busy = !s.running || (s.dead_left != 0) || cap_busy || busy_other;
    accept = (mask != 0) && !busy && !vetoed;

    if (follow) begin
      mask = seen[4:1];
      accept = seen[5];
    end

    if (accept) begin
      dead = (s.dead_time < 5) ? 5 : int'(s.dead_time);
      next.dead_left = 16'(dead);
      next.force_pending = 1'b0;
      times[32*head +: 32] = 32'(x);
      next.cap_time = times;
      next.cap_head = (s.cap_n == 0 || int'(s.cap_head) + 1 >= int'(s.cap_n)) ? 5'd0 : s.cap_head + 5'd1;
      if (s.cap_count < s.cap_n) next.cap_count = s.cap_count + 6'd1;
      next.busy_flag = 2'd0;
      next.rejoin_flag = 1'b0;
    end else begin
      if (s.dead_left != 0) next.dead_left = s.dead_left - 16'd1;
      if (mask != 0 && busy && s.running && !vetoed) next.busy_flag = 2'd1;
    end

    word = decision_word(mask, accept, electrons, crossing_low);
  endtask

  function automatic bit busy_possible(input longint x, input longint t);
    int     frames_done;
    longint accept_cycle;
    longint start_cycle;
    longint finish_cycle;

    // The builder writes one event at a time, 149 cycles each, starting 23
    // cycles after its accept at the earliest. An accept taken while the
    // previous event is still written is held, and busy stays high until
    // that event ends (one crossing of margin either side).
    finish_cycle = -1000000;
    for (int i = (accept_count > 32 ? accept_count - 32 : 0); i < accept_count && accept_abs[i] < x; i++) begin
      accept_cycle = 12 * accept_abs[i];
      if (finish_cycle > accept_cycle && 12 * x <= finish_cycle + 12) return 1'b1;
      start_cycle = accept_cycle + 23;
      if (finish_cycle + 2 > start_cycle) start_cycle = finish_cycle + 2;
      finish_cycle = start_cycle + 149;
    end
    frames_done = 0;
    for (int f = 0; f < rgmii.frames && f < 256; f++) if (rgmii.end_time[f] < t) frames_done++;
    if (accept_count - frames_done >= int'(shadow[DERAND_BUSY_EVENTS[7:0]]) - 2) return 1'b1;
    return busy_uncertain(t);
  endfunction

  // Words are scored long after they leave, so an accept takes the run of its
  // own time. One decided before RESET_RUN reached the processing domain ends
  // its word within about a microsecond of the write, and Standby accepts none.
  function automatic int epoch_at(input longint t);
    int e;
    e = run_epoch;
    while (e > 0 && t < epoch_start[e & 255] + 2 * US) e--;
    return e;
  endfunction

  task automatic process_word(input int q);
    int          variant_count;
    int          successor_count;
    state_t      s;
    state_t      next;
    logic [11:0] word;
    logic [11:0] expected;
    bit          veto_options [2];
    int          veto_choices;
    bit          busy_choices;
    bit          duplicate;
    logic [1:0]  busy_flag;
    logic [1:0]  rejoin;
    longint      x;
    longint      t;
    int          p;
    int          i;

    x = queue_abs[q];
    t = queue_time[q];
    word = queue_word[q];
    if (queue_synced[q] && queue_known[q] && plant_now("decision")) word = word ^ 12'h002;
    p = processed % QUEUE;
    processed_time[p] = t;
    processed_word[p] = word;
    processed_vetoed[p] = queue_vetoed[q];
    processed_synced[p] = queue_synced[q];
    processed_busy[p] = 1'b0;
    processed++;

    // Pending transitions
    variant_count = 0;
    for (int h = 0; h < hypothesis_count; h++) begin
      s = hypotheses[h];
      forever begin
        i = int'(s.applied);
        if (i >= transition_count || t < transition_low[i]) begin
          if (variant_count < MAX_HYP) variants[variant_count++] = s;
          break;
        end
        if (t < transition_high[i] && variant_count < MAX_HYP) variants[variant_count++] = s;
        apply_transition(s, i);
      end
    end

    if (queue_cut[q]) begin
      // A cut word holds bits of the next word, and the crossing read before
      // the first PPS after a processing reset is outside every run
      successor_count = 0;
      for (int v = 0; v < variant_count; v++) begin
        step(variants[v], x, 1'b1, 1'b1, 1'b0, 2'd0, 1'b0, queue_m[q][2:0], 1'b1, 12'h000, next, expected);
        successors[successor_count++] = next;
      end
    end else if (!queue_synced[q] || !queue_known[q]) begin
      // No core results to go by, so only the accept can be judged
      if (!queue_synced[q]) check(C_DECISION, word[5] == 1'b0, $sformatf("accept of crossing %0d before the board is synchronized", x));
      successor_count = 0;
      for (int v = 0; v < variant_count; v++) begin
        step(variants[v], x, 1'b1, 1'b1, 1'b0, word[7:6], 1'b0, word[10:8], 1'b1, word, next, expected);
        successors[successor_count++] = next;
      end
    end else begin
      veto_choices = (queue_vetoed[q] == 2) ? 2 : 1;
      veto_options[0] = (queue_vetoed[q] == 1);
      veto_options[1] = 1'b1;
      busy_choices = busy_possible(x, t) || queue_vetoed[q] != 0;
      for (int v = 0; v < variant_count; v++) begin
        s = variants[v];
        loaded[v] = s.lfsr_loaded;
      end
      successor_count = 0;
      for (int v = 0; v < variant_count; v++) begin
        for (int vc = 0; vc < veto_choices; vc++)
          for (int bc = 0; bc <= int'(busy_choices); bc++)
            for (int rc = 0; rc <= int'(!loaded[v]); rc++) begin
              step(variants[v], x, veto_options[vc], bc[0], rc[0], queue_count[q], queue_candidate[q],
                   queue_m[q][2:0], 1'b0, word, next, expected);
              if (expected == word) begin
                duplicate = 1'b0;
                for (int u = 0; u < successor_count; u++) if (successors[u] == next) duplicate = 1'b1;
                if (!duplicate && successor_count < MAX_HYP) successors[successor_count++] = next;
              end
            end
      end

      check(C_DECISION, successor_count > 0, "");
      if (successor_count == 0) begin
        step(variants[0], x, veto_options[0], 1'b0, 1'b0, queue_count[q], queue_candidate[q],
             queue_m[q][2:0], 1'b0, word, next, expected);
        decision_failures++;
        s = variants[0];
        if (decision_failures <= 10)
          $display("FAIL %0t ns decision of crossing %0d (m %0d): word %03h (mask %h accept %0d ecount %0d), expected %03h (mask %h accept %0d ecount %0d), %0d hypotheses, running %0d, dead %0d, cap %0d/%0d, force %0d",
                   $time / 1000, x, queue_m[q], word, word[4:1], word[5], word[7:6], expected, expected[4:1],
                   expected[5], expected[7:6], variant_count, s.running, s.dead_left, s.cap_count, s.cap_n,
                   s.force_pending);
        for (int v = 0; v < variant_count; v++) begin
          step(variants[v], x, veto_options[0], 1'b0, 1'b0, queue_count[q], queue_candidate[q],
               queue_m[q][2:0], 1'b1, word, next, expected);
          duplicate = 1'b0;
          for (int u = 0; u < successor_count; u++) if (successors[u] == next) duplicate = 1'b1;
          if (!duplicate && successor_count < MAX_HYP) successors[successor_count++] = next;
        end
      end
    end

    // Accepted crossings become expected events
    if (word[5] && queue_synced[q] && !queue_cut[q]) begin
      s = variants[0];
      busy_flag = s.busy_flag;
      rejoin = {1'b0, s.rejoin_flag};
      for (int v = 1; v < variant_count; v++) begin
        s = variants[v];
        if (s.busy_flag != busy_flag) busy_flag = 2'd2;
        if ({1'b0, s.rejoin_flag} != rejoin) rejoin = 2'd2;
      end
      if (accept_count < MAX_ACCEPTS) begin
        accept_abs[accept_count] = x;
        accept_m[accept_count] = queue_m[q];
        accept_word[accept_count] = word;
        accept_busy[accept_count] = busy_flag;
        accept_rejoin[accept_count] = rejoin;
        accept_epoch[accept_count] = epoch_at(t);
        accept_base[accept_count] = count_base;
        accept_d[accept_count] = queue_d[q];
        accept_time[accept_count] = t;
        accept_count++;
      end
    end
    s = variants[0];
    processed_busy[p] = (word[4:1] != 0) && !word[5] && processed_vetoed[p] == 0 && s.running;

    hypothesis_count = successor_count;
    for (int h = 0; h < successor_count; h++) hypotheses[h] = successors[h];
  endtask

  initial begin
    forever begin
      #(US);
      while (queue_head != queue_tail && queue_time[queue_head] < $time - scoreboard_lag) begin
        process_word(queue_head);
        queue_head = (queue_head + 1) % QUEUE;
      end
    end
  end

  task automatic flush_scoreboard();
    scoreboard_lag = 0;
    #(3 * US);
    scoreboard_lag = 30 * US;
  endtask

  // ---------------------------------------------------------------------
  // Host access

  task automatic do_reg_write(input logic [15:0] address, input logic [31:0] value);
    bit refused;
    longint t;
    refused = (run_state == RUNNING) &&
              (address == RATE_CAP_N || address == RATE_CAP_W || address == PPS_PERIOD ||
               address == READ_OFFSET || address >= 16'h4000);
    if (address == READ_OFFSET && !refused) begin
      offset_next = int'(value[2:0]);
      offset_write_start = $time;
      offset_writing = 1'b1;
    end
    spi.write(address, value);
    t = spi.last_write_time;
    offset_writing = 1'b0;
    if (refused) return;
    if (address < 16'h0100) shadow[address[7:0]] = value;
    case (address)
      TRIGGER_ENABLE, CLUSTER_PRESCALE, RANDOM_DIVIDER, RANDOM_SEED, RANDOM_MATCH, DEAD_TIME,
      RATE_CAP_N, RATE_CAP_W:
        add_transition(TR_CONFIG, address, value, t - US / 5, t + 3 * US / 2);
      READ_OFFSET: begin
        previous_offset = read_offset;
        read_offset = int'(value[2:0]);
        offset_change_time = t;
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi.read(address, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (address == ID && plant_now("register")) expected = expected ^ 32'h1;
    check(C_REGISTER, (value & mask) == (expected & mask),
          $sformatf("%s (0x%04h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  // Commands and the run state machine as the host expects it. The bits of one
  // write act in bit order, but the processing domain sees FORCE before
  // RESET_RUN, so FORCE is booked first.
  task automatic do_command(input logic [6:0] bits);
    longint t;
    spi.write(RUN_COMMAND, {25'd0, bits});
    t = spi.last_write_time;
    if (bits[FORCE]) command_effect(FORCE, t);
    for (int b = 0; b < 7; b++) if (bits[b] && b != FORCE) command_effect(b, t);
  endtask

  task automatic command_effect(input int bit_number, input longint t);
    bit ignored;
    ignored = 1'b0;
    case (bit_number)
      // In Running the clear reaches the processing domain before its run
      // copy leaves Running, and whether a crossing decided in between is
      // accepted is free
      RESET_RUN: begin
        add_transition(TR_RESET_RUN, 0, 0, t - US / 5, t + 3 * US / 2);
        if (run_state == RUNNING) begin
          add_transition(TR_RUNNING, 0, 0, t - US / 5, t + 3 * US / 2);
          busy_window_start[busy_window_count] = t - US / 5;
          busy_window_end[busy_window_count] = t + 3 * US / 2;
          busy_window_count++;
        end
        run_reset_time = t;
        run_state = STANDBY;
        run_epoch++;
        epoch_start[run_epoch & 255] = t;
      end
      ARM: if (run_state == STANDBY) run_state = ARMED; else ignored = 1'b1;
      ENABLE: begin
        if (run_state == COUNTING) begin
          run_state = RUNNING;
          add_transition(TR_RUNNING, 0, 1, t - US / 5, t + 3 * US / 2);
        end else if (run_state == HOLDING) run_enable = 1'b1;
        else ignored = 1'b1;
      end
      DISABLE: begin
        if (run_state == RUNNING) begin
          run_state = COUNTING;
          add_transition(TR_RUNNING, 0, 0, t - US / 5, t + 3 * US / 2);
        end else if (run_state == HOLDING) run_enable = 1'b0;
        else ignored = 1'b1;
      end
      STOP: begin
        if (run_state == RUNNING) add_transition(TR_RUNNING, 0, 0, t - US / 5, t + 3 * US / 2);
        run_state = IDLE;
      end
      // A FORCE to the processing domain in reset is refused
      FORCE: if (!in_reset) add_transition(TR_FORCE, 0, 0, t - US / 5, t + 3 * US / 2);
      default: ;
    endcase
    if (ignored) expected_ignored = 1'b1;
  endtask

  task automatic pps_edge(input longint k, input longint t);
    if (run_state == ARMED) begin
      run_state = COUNTING;
      count_base = k * pps_period;
      if (vector_base < 0) begin
        vector_base = count_base;
        left_side.vector_base = vector_base;
        right_side.vector_base = vector_base;
      end
      add_transition(TR_LOAD, 0, 0, t - US / 5, t + 3 * US / 2);
    end
  endtask

  task automatic processing_reset(input longint t);
    processing_resets++;
    add_transition(TR_PROC_RESET, 0, 0, t, t);
    if (run_state == COUNTING || run_state == RUNNING) begin
      run_origin = run_state;
      run_enable = (run_state == RUNNING);
      run_state = HOLDING;
    end
  endtask

  // A loss caused by the test, seen by the design some time later
  task automatic loss(input longint t);
    loss_time = t;
    if (run_state == COUNTING || run_state == RUNNING) begin
      if (run_state == RUNNING) add_transition(TR_RUNNING, 0, 0, t - US / 5, t + 3 * US);
      run_origin = run_state;
      run_enable = (run_state == RUNNING);
      run_state = HOLDING;
    end
  endtask

  // Poll the state; a rejoin is placed at the last PPS before the read
  task automatic poll_state(output logic [31:0] status);
    longint fetch;
    longint pps;
    reg_read(RUN_STATUS, status);
    fetch = spi.last_fetch_time;
    pps = last_pps_time;
    if (run_state == HOLDING && (status[2:0] == 3'(COUNTING) || status[2:0] == 3'(RUNNING))) begin
      check(C_RUN_STATE, status[2:0] == (run_enable ? 3'(RUNNING) : 3'(COUNTING)),
            $sformatf("rejoined to state %0d with enable %0d", status[2:0], run_enable));
      add_transition(TR_LOAD, 0, 1, pps - US / 5, pps + 3 * US / 2);
      if (status[2:0] == 3'(RUNNING)) add_transition(TR_RUNNING, 0, 1, pps - US / 5, pps + 3 * US / 2);
      run_state = int'(status[2:0]);
      rejoin_time = pps;
    end
  endtask

  task automatic wait_rejoin(input longint limit, input string label);
    logic [31:0] status;
    longint      deadline;
    deadline = $time + limit;
    status = '0;
    while ($time < deadline && run_state == HOLDING) begin
      poll_state(status);
      #(2 * US);
    end
    check(C_RUN_STATE, run_state != HOLDING, $sformatf("%s: no rejoin, RUN_STATUS %08h", label, status));
  endtask

  task automatic expect_state(input int state, input string label);
    logic [31:0] status;
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(state),
          $sformatf("%s: RUN_STATUS %08h, expected state %0d", label, status, state));
  endtask

  task automatic expect_host_status(input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_read(HOST_STATUS, value);
    check(C_HOST_STATUS, value[3:0] == expected[3:0],
          $sformatf("%s: HOST_STATUS %08h, expected %08h", label, value, expected));
    if (value[3:0] != 0) spi.write(HOST_STATUS, 32'hF);
  endtask

  // Requests are served by one process each, which keeps the simulator's
  // inlined code small
  int          host_operation = 0;
  logic [15:0] host_address;
  logic [31:0] host_value;
  int          transition_request = 0;
  int          request_kind;
  logic [15:0] request_address;
  logic [31:0] request_value;
  longint      request_low;
  longint      request_high;

  initial begin
    forever begin
      wait (host_operation != 0);
      if (host_operation == 1) do_reg_write(host_address, host_value);
      else do_command(host_value[6:0]);
      host_operation = 0;
    end
  end

  initial begin
    forever begin
      wait (transition_request != 0);
      do_add_transition(request_kind, request_address, request_value, request_low, request_high);
      transition_request = 0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    wait (host_operation == 0);
    host_address = address;
    host_value = value;
    host_operation = 1;
    wait (host_operation == 0);
  endtask

  task automatic command(input int bit_number);
    commands(7'(1 << bit_number));
  endtask

  task automatic commands(input logic [6:0] bits);
    wait (host_operation == 0);
    host_value = {25'd0, bits};
    host_operation = 2;
    wait (host_operation == 0);
  endtask

  task automatic add_transition(input int kind, input logic [15:0] address, input logic [31:0] value,
                                input longint low, input longint high);
    wait (transition_request == 0);
    request_kind = kind;
    request_address = address;
    request_value = value;
    request_low = low;
    request_high = high;
    transition_request = 1;
    wait (transition_request == 0);
  endtask

  // ---------------------------------------------------------------------
  // Busy pin watch

  // Samples are kept and judged when the watch ends, because the end of the
  // window (the rejoin PPS) is known only after the run state is polled.
  longint busy_from = -1;
  string  busy_label = "";
  longint busy_sample_time [$];
  logic   busy_sample_level [$];

  initial begin
    forever begin
      #(100000);
      if (busy_from >= 0 && $time >= busy_from) begin
        busy_sample_time.push_back($time);
        busy_sample_level.push_back(busy_out);
      end
    end
  end

  task automatic watch_busy(input longint from, input string label);
    busy_from = from;
    busy_label = label;
    busy_sample_time.delete();
    busy_sample_level.delete();
  endtask

  task automatic end_busy_watch(input longint last);
    busy_from = -1;
    if (plant_now("busy")) last = last + 20 * US;
    check(C_BUSY, busy_sample_time.size() > 0 && busy_sample_time[0] <= last,
          $sformatf("%s: no busy pin sample before %0d ns", busy_label, last / 1000));
    foreach (busy_sample_time[i])
      if (busy_sample_time[i] <= last)
        check(C_BUSY, busy_sample_level[i] === 1'b1,
              $sformatf("%s: busy pin low at %0d ns", busy_label, busy_sample_time[i] / 1000));
    busy_sample_time.delete();
    busy_sample_level.delete();
  endtask

  // ---------------------------------------------------------------------
  // Vector files

  task automatic load_vectors();
    int          fd;
    int          a;
    int          count;
    int          candidates;
    int          window;
    int          energy;
    int          hits;
    int          rings;
    int          electron;
    logic [47:0] value;
    int          status;

    fd = $fopen({vectors, "/crossings.txt"}, "r");
    check(C_PROGRESS, fd != 0, {"cannot open ", vectors, "/crossings.txt"});
    if (fd == 0) return;
    vector_count = 0;
    while (vector_count < MAX_VECTORS) begin
      status = $fscanf(fd, "%d", a);
      if (status != 1) break;
      check(C_PROGRESS, a == vector_count, $sformatf("crossings.txt line %0d holds crossing %0d", vector_count, a));
      for (int l = 0; l < LINKS; l++) begin
        status = $fscanf(fd, "%h", value);
        check(C_PROGRESS, status == 1, $sformatf("crossings.txt crossing %0d link %0d unreadable", a, l));
        vector_payload[vector_count][l] = value;
        if (l < 24) left_side.payload[vector_count][l] = value;
        else right_side.payload[vector_count][l - 24] = value;
      end
      vector_count++;
    end
    $fclose(fd);

    fd = $fopen({vectors, "/expect_core.txt"}, "r");
    check(C_PROGRESS, fd != 0, {"cannot open ", vectors, "/expect_core.txt"});
    if (fd == 0) return;
    for (int v = 0; v < vector_count; v++) begin
      status = $fscanf(fd, "%d %d %d", a, count, candidates);
      check(C_PROGRESS, status == 3 && a == v && candidates <= K,
            $sformatf("expect_core.txt line %0d unreadable or out of order", v));
      expect_count[v] = 2'(count);
      expect_candidates[v] = candidates;
      for (int k = 0; k < candidates && k < 16; k++) begin
        status = $fscanf(fd, "%d %d %d %d %d", window, energy, hits, rings, electron);
        check(C_PROGRESS, status == 5, $sformatf("expect_core.txt crossing %0d candidate %0d unreadable", v, k));
        expect_candidate[v][k] = {7'(window), 13'(energy), 10'(hits), 6'(rings), 1'(electron)};
      end
    end
    $fclose(fd);

    // Loops must keep the sync crossings in place. The model's files hold
    // seconds of 200 crossings, and a test with a shorter second loops over
    // whole seconds of its own.
    if (pps_period != 200) vector_count -= vector_count % int'(pps_period);
    check(C_PROGRESS, vector_count > 0 && longint'(vector_count) % pps_period == 0,
          $sformatf("%0d crossings in the vectors, not a multiple of the PPS period %0d", vector_count, pps_period));
    left_side.vector_count = vector_count;
    right_side.vector_count = vector_count;
    $display("vectors: %0d crossings from %s", vector_count, vectors);
  endtask

  task automatic issue_config();
    int          fd;
    int          status;
    logic [31:0] address;
    logic [31:0] value;
    logic [15:0] first;
    int          count;
    int          lines;

    fd = $fopen({vectors, "/config.txt"}, "r");
    check(C_PROGRESS, fd != 0, {"cannot open ", vectors, "/config.txt"});
    if (fd == 0) return;
    count = 0;
    lines = 0;
    first = '0;
    forever begin
      status = $fscanf(fd, "%h %h", address, value);
      if (status != 2 || (count > 0 && (address[15:0] != first + 16'(count) || count == 1024))) begin
        if (count == 1) do_reg_write(first, spi.burst[0]);
        else if (count > 1) begin
          spi.write_burst(first, count);
          for (int i = 0; i < count; i++)
            if (first + 16'(i) < 16'h0100) shadow[first[7:0] + 8'(i)] = spi.burst[i];
        end
        count = 0;
      end
      if (status != 2) break;
      if (count == 0) first = address[15:0];
      spi.burst[count] = value;
      count++;
      lines++;
    end
    $fclose(fd);
    check(C_PROGRESS, lines > 0, "config.txt holds no writes");
    $display("config: %0d writes issued", lines);
  endtask

  // ---------------------------------------------------------------------
  // Bring-up and run start

  int     scan_control = 32'h0010_0020;
  logic [31:0] trigger_enable = 32'hF;
  logic [31:0] dead_time = 32'd5;
  logic [31:0] prescale = 32'd7;
  logic [31:0] seed = 32'h1357_9BDF;
  logic [31:0] match = 32'h0;

  task automatic choose_offset(input bit must_fit);
    logic [31:0] status;
    int          phase [LINKS];
    int          best;
    int          best_margin;
    int          margin;
    int          a;
    bit          early;
    for (int l = 0; l < LINKS; l++) begin
      reg_read(LINK_STATUS + 16'(l), status);
      phase[l] = int'(status[10:4]);
      check(C_LINK, status[2:0] == 3'd3, $sformatf("link %0d state %0d after bring-up", l, status[2:0]));
      check(C_LINK, status[31:29] == 3'd0 && status[28:25] <= 4'd9,
            $sformatf("link %0d LINK_STATUS %08h, bit offset above 9 or unused bits set", l, status));
      a = int'(modulo(longint'(12 * read_offset - phase[l]), 96));
      check(C_PHASE, int'(status[17:11]) == a,
            $sformatf("link %0d margin %0d, expected (12 D - p) mod 96 = %0d", l, status[17:11], a));
      early = 12 * read_offset < phase[l];
      if (early || a < 4 || a > 40)
        check(C_PHASE, status[3], $sformatf("link %0d p %0d margin %0d without the phase flag", l, phase[l], a));
      if (!early && a >= 6 && a <= 38)
        check(C_PHASE, !status[3], $sformatf("link %0d p %0d margin %0d with the phase flag", l, phase[l], a));
    end
    best = 0;
    best_margin = -100;
    // A slot read before it is written still holds crossing m - 4, so an
    // offset fits a link only when 12 D is at least p
    for (int d = 0; d < 8; d++) begin
      margin = 100;
      for (int l = 0; l < LINKS; l++) begin
        a = 12 * d - phase[l];
        if (a - 6 < margin) margin = a - 6;
        if (38 - a < margin) margin = 38 - a;
      end
      if (margin > best_margin) begin
        best_margin = margin;
        best = d;
      end
    end
    $display("phases: link 0 p %0d, link 24 p %0d, D %0d with margin %0d", phase[0], phase[24], best, best_margin);
    if (must_fit) check(C_PHASE, best_margin >= 0, "no READ_OFFSET keeps every link inside the window");
    if ($value$plusargs("read_offset=%d", best)) $display("info: READ_OFFSET %0d from the command line", best);
    if (best != read_offset) reg_write(READ_OFFSET, 32'(best));
  endtask

  task automatic wait_healthy(input longint limit, input string label);
    logic [31:0] status;
    longint deadline;
    deadline = $time + limit;
    status = '0;
    while ($time < deadline) begin
      reg_read(RUN_STATUS, status);
      if (status[11]) break;
    end
    check(C_LINK, status[11] == 1'b1, $sformatf("%s: RUN_STATUS %08h, not all healthy", label, status));
  endtask

  task automatic bring_up();
    wait_until(3 * US);
    expect_register(ID, 32'hFFFF_FFFF, 32'h4C31_5402, "ID");
    expect_register(CORE_CONFIG, 32'hFF01_3F3F, {8'(CORE_LATENCY), 7'd0, 1'(TWO_ELECTRON), 2'd0, 6'(S), 2'd0, 6'(K)}, "CORE_CONFIG");

    // Links held in reset and their clocks stopped while the tables load
    reg_write(DOMAIN_RESET, 32'h3);
    left_side.halted = 1'b1;
    right_side.halted = 1'b1;
    left_side.pps_period = pps_period;
    right_side.pps_period = pps_period;
    reg_write(PPS_PERIOD, 32'(pps_period));
    reg_write(SCAN_CONTROL, 32'(scan_control));
    reg_write(SRC_MAC_HIGH, {16'h0, source_mac[47:32]});
    reg_write(SRC_MAC_HIGH + 16'd1, source_mac[31:0]);
    reg_write(SRC_MAC_HIGH + 16'd2, {16'h0, destination_mac[47:32]});
    reg_write(SRC_MAC_HIGH + 16'd3, destination_mac[31:0]);
    reg_write(SRC_MAC_HIGH + 16'd4, source_ip);
    reg_write(SRC_MAC_HIGH + 16'd5, destination_ip);
    reg_write(SRC_MAC_HIGH + 16'd6, udp_ports);
    reg_write(PHY_CONTROL, 32'h0);
    reg_write(ETH_ENABLE, 32'h1);

    // The reference is held off while the tables load, so the processing
    // domain waits in reset and the long SPI load costs little simulation
    reference_stopped = 1'b1;
    issue_config();
    if (shadow[PPS_PERIOD[7:0]] != 32'(pps_period)) reg_write(PPS_PERIOD, 32'(pps_period));
    reference_stopped = 1'b0;
    reg_write(TRIGGER_ENABLE, trigger_enable);
    reg_write(CLUSTER_PRESCALE, prescale);
    reg_write(RANDOM_DIVIDER, 32'd1);
    reg_write(RANDOM_SEED, seed);
    reg_write(RANDOM_MATCH, match);
    reg_write(DEAD_TIME, dead_time);

    left_side.idle = 1'b0;
    right_side.idle = 1'b0;
    left_side.halted = 1'b0;
    right_side.halted = 1'b0;
    wait (rst_proc === 1'b0);
    reg_write(DOMAIN_RESET, 32'h0);
    wait_healthy(2000 * US, "bring-up");
    choose_offset(1'b1);
  endtask

  task automatic start_run();
    logic [31:0] status;
    wait (pps_in === 1'b1);
    #(2 * US);
    command(RESET_RUN);
    expect_state(STANDBY, "after RESET_RUN");
    wait (pps_in === 1'b1);
    #(2 * US);
    command(ARM);
    wait (pps_in === 1'b1);
    #(3 * US);
    expect_state(COUNTING, "after the PPS");
    command(ENABLE);
    expect_state(RUNNING, "after ENABLE");
  endtask

  task automatic wait_until(input longint t);
    if ($time < t) #(t - $time);
  endtask

  task automatic run_crossings(input int count);
    #(longint'(count) * CROSSING_PS);
  endtask

  // Pick a match that the generator reaches soon after its load
  function automatic logic [31:0] early_match(input logic [31:0] start, input int steps);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = (start == 0) ? 32'd1 : start;
    for (int i = 0; i < steps; i++) x = lfsr_step(x);
    return {23'd0, x[8:0]};
  endfunction

  // ---------------------------------------------------------------------
  // End of test: drain, events, scalers

  // Wait until every accept has its datagram or the MAC has been quiet for 40 us
  task automatic drain(input longint limit);
    longint deadline;
    longint quiet_since;
    int     frames;
    deadline = $time + limit;
    flush_scoreboard();
    frames = rgmii.frames;
    quiet_since = $time;
    while ($time < deadline && rgmii.frames < accept_count && $time - quiet_since < 40 * US) begin
      #(5 * US);
      flush_scoreboard();
      if (rgmii.frames != frames || rgmii_tx_ctl === 1'b1) begin
        frames = rgmii.frames;
        quiet_since = $time;
      end
    end
  endtask

  task automatic check_events();
    int          j;
    int          last;
    int          epoch_first;
    int          frames_in_epoch;
    int          current_epoch;
    longint      base;
    bit          base_known;
    logic [31:0] w [0:297];
    logic [31:0] expected;
    longint      a;
    int          index;
    int          expected_lost;
    logic [1631:0] raw;
    bit          raw_ok;
    int          first_bad;
    longint      pps_expected;
    longint      pps_other;
    longint      filled;
    longint      returning;
    longint      decided_early;
    longint      decided_late;
    string       pps_class;
    string       alternative;
    string       outage_note;
    string       read_after;
    longint      board;
    logic [1:0]  uncertain;
    bit          outage;

    last = -1;
    base_known = 1'b0;
    base = 0;
    current_epoch = -1;
    frames_in_epoch = 0;
    epoch_first = 0;
    for (int f = 0; f < rgmii.frames && f < 256; f++) begin
      for (int i = 0; i < 298; i++) w[i] = rgmii.words[f][i];

      j = -1;
      for (int i = last + 1; i < accept_count && j < 0; i++)
        if (accept_m[i] == w[3][31:8] && accept_word[i] == w[4][11:0]) j = i;
      check(C_EVENT_SEQUENCE, j >= 0, $sformatf("datagram %0d (crossing %0d, word %03h) matches no accept",
                                                f, w[3][31:8], w[4][11:0]));
      if (j < 0) continue;
      frame_epoch[f] = accept_epoch[j];
      for (int i = last + 1; i < j; i++) lost_total++;
      last = j;

      if (accept_epoch[j] != current_epoch) begin
        current_epoch = accept_epoch[j];
        frames_in_epoch = 0;
        epoch_first = j;
        while (epoch_first > 0 && accept_epoch[epoch_first - 1] == current_epoch) epoch_first--;
      end
      if (!base_known) begin
        base = longint'(w[1]) - longint'(j - epoch_first);
        base_known = 1'b1;
        check(C_EVENT_SEQUENCE, base == 0 || base == 1, $sformatf("first event counter %0d", w[1]));
        $display("events: the first accept of a run carries event counter %0d", base);
      end
      check(C_EVENT_SEQUENCE, longint'(w[1]) == base + longint'(j - epoch_first),
            $sformatf("datagram %0d event counter %0d, expected %0d", f, w[1], base + longint'(j - epoch_first)));
      check(C_EVENT_SEQUENCE, rgmii.identification[f] == w[1][15:0], "IPv4 identification differs from the event counter");
      expected_lost = (j - epoch_first) - frames_in_epoch;
      frames_in_epoch++;

      a = accept_abs[j];
      expected = 32'h4C31_022B;
      if (plant_now("header")) expected = expected ^ 32'h100;
      check(C_EVENT_HEADER, w[0] == expected, $sformatf("datagram %0d word 0 %08h", f, w[0]));
      pps_expected = expected_pps(a, accept_base[j], accept_d[j]);
      pps_other = pps_expected;
      outage = in_board_outage(a, accept_d[j]);

      // The decision falls between the core results at R + 80 and R + 86,
      // 28 to 22 cycles before the word ends. We hold the latest time against
      // the 0.3 us bound and the earliest against the edge, both with a margin.
      filled = filled_pps(a, accept_base[j]);
      if (filled >= 0) begin
        returning = pps_time_of(floor_div(a, pps_period) + 1);
        decided_early = accept_time[j] - 28 * CROSSING_PS / 12;
        decided_late = accept_time[j] - 22 * CROSSING_PS / 12;
        if (decided_late > returning + PPS_LOAD_PS + DECISION_MARGIN_PS) begin
          pps_expected = filled;
          pps_other = filled;
          pps_class = "the filled-in count";
          held_filled_events++;
        end else if (decided_early >= returning - DECISION_MARGIN_PS) begin
          pps_other = filled;
          pps_class = "either count";
          held_either_events++;
        end else begin
          pps_class = "the last count seen";
          held_last_events++;
        end
        if (decided_late >= returning - US)
          $display("info: datagram %0d of crossing %0d (m %0d) decided %0d to %0d ns after the returning PPS, carries PPS counter %0d, %s expected",
                   f, a, modulo(a, pps_period), (decided_early - returning) / 1000, (decided_late - returning) / 1000,
                   w[2][31:16], pps_class);
      end
      alternative = "";
      if (pps_other != pps_expected) alternative = $sformatf(" or %0d", pps_other);
      outage_note = "";
      if (outage) outage_note = ", board PPS outage";
      check(outage ? C_PPS_OUTAGE : C_EVENT_HEADER,
            w[2][31:16] == 16'(pps_expected) || w[2][31:16] == 16'(pps_other),
            $sformatf("datagram %0d PPS counter %0d, expected %0d%s (crossing %0d, m %0d, count from %0d)%s", f,
                      w[2][31:16], pps_expected, alternative, a, modulo(a, pps_period), accept_base[j], outage_note));

      // Crossing counter from the time of the decision word, which ends 108
      // cycles after the read of board crossing a + D
      if (outage) begin
        board = floor_div(accept_time[j] - 900000 - EPOCH_PS, CROSSING_PS);
        check(C_PPS_OUTAGE, w[3][31:8] == 24'(modulo(board - longint'(accept_d[j]), pps_period)),
              $sformatf("datagram %0d crossing counter %0d, the word ended in board crossing %0d, expected m %0d",
                        f, w[3][31:8], board, modulo(board - longint'(accept_d[j]), pps_period)));
        outage_events++;
        if (floor_div(a + longint'(accept_d[j]), pps_period) != floor_div(a, pps_period)) begin
          if (pps_held(floor_div(a, pps_period) + 1)) begin
            read_after = "a free-running wrap";
            outage_wrap_events++;
          end else begin
            read_after = "the returning PPS";
            outage_return_events++;
          end
          $display("info: datagram %0d of crossing %0d (m %0d), read after %s, carries PPS counter %0d", f, a,
                   modulo(a, pps_period), read_after, w[2][31:16]);
        end
      end

      // PPS_UNCERTAIN from the holdover bound until RESET_RUN, either way
      // close to the bound
      uncertain = 2'd0;
      if (pps_uncertain_time >= 0 && accept_epoch[j] == uncertain_epoch) begin
        if (accept_time[j] > pps_uncertain_time + 3 * US) uncertain = 2'd1;
        else if (accept_time[j] >= pps_uncertain_time - 3 * US) uncertain = 2'd2;
      end
      check(C_EVENT_HEADER, w[2][15:4] == 0 && w[2][3] == 1'(TWO_ELECTRON) && (uncertain == 2 || w[2][2] == uncertain[0]),
            $sformatf("datagram %0d flags %04h%s", f, w[2][15:0], uncertain == 1 ? ", PPS_UNCERTAIN expected" : ""));
      if (accept_busy[j] != 2)
        check(C_EVENT_HEADER, w[2][0] == accept_busy[j][0], $sformatf("datagram %0d busy flag %0d", f, w[2][0]));
      if (accept_rejoin[j] != 2)
        check(C_EVENT_HEADER, w[2][1] == accept_rejoin[j][0], $sformatf("datagram %0d rejoin flag %0d", f, w[2][1]));
      check(C_EVENT_HEADER, w[3] == {accept_m[j], 2'b00, accept_word[j][7:6], accept_word[j][4:1]},
            $sformatf("datagram %0d word 3 %08h", f, w[3]));
      check(C_EVENT_HEADER, w[4] == {2'b00, 6'(S), 3'b000, 5'(K), 1'b0, 3'(accept_d[j]), accept_word[j]},
            $sformatf("datagram %0d word 4 %08h", f, w[4]));
      check(C_EVENT_HEADER, w[5] == {16'(expected_lost), 16'h0},
            $sformatf("datagram %0d lost-event count %0d, expected %0d", f, w[5][31:16], expected_lost));
      check(C_EVENT_HEADER, w[6] == 32'hFFFF_FFFF && w[7] == 32'h3 && w[8] == 0 && w[9] == 0 && w[42] == 0,
            $sformatf("datagram %0d link words %08h %08h %08h %08h %08h", f, w[6], w[7], w[8], w[9], w[42]));

      index = vector_index(a);
      for (int k = 0; k < 16; k++) begin
        logic [36:0] c;
        bit valid;
        valid = (index >= 0) && k < expect_candidates[index];
        c = valid ? expect_candidate[index][k] : '0;
        if (valid)
          check(C_EVENT_CANDIDATE, w[10 + 2*k] == {1'b1, c[0], 7'd0, c[36:30], 3'b000, c[29:17]} &&
                                   w[11 + 2*k] == {6'd0, c[16:7], 10'd0, c[6:1]},
                $sformatf("datagram %0d candidate %0d: %08h %08h", f, k, w[10 + 2*k], w[11 + 2*k]));
        else
          check(C_EVENT_CANDIDATE, w[10 + 2*k][31:30] == 2'b00,
                $sformatf("datagram %0d candidate %0d valid, expected invalid", f, k));
      end

      for (int i = 0; i < 5; i++) begin
        longint crossing;
        crossing = a - 2 + longint'(i);
        if (modulo(crossing, pps_period) == 0 || vetoed_by_test(crossing) ||
            links_uncertain(accept_time[j] - longint'(3 - i) * CROSSING_PS - US)) continue;
        raw = crossing_bits(crossing);
        if (plant_now("raw")) raw[0] = ~raw[0];
        raw_ok = 1'b1;
        first_bad = -1;
        for (int word = 0; word < 36; word++) begin
          expected = {raw[8*(4*word) +: 8], raw[8*(4*word + 1) +: 8], raw[8*(4*word + 2) +: 8], raw[8*(4*word + 3) +: 8]};
          if (w[43 + 51*i + word] != expected && first_bad < 0) first_bad = word;
        end
        for (int word = 0; word < 15; word++) begin
          for (int n = 0; n < 8; n++) expected[31 - 4*n -: 4] = raw[1152 + 4*(8*word + n) +: 4];
          if (w[43 + 51*i + 36 + word] != expected && first_bad < 0) first_bad = 36 + word;
        end
        check(C_EVENT_RAW, first_bad < 0,
              $sformatf("datagram %0d crossing %0d of 5, word %0d: %08h", f, i, first_bad,
                        first_bad < 0 ? 32'h0 : w[43 + 51*i + first_bad]));
      end
    end
    for (int i = last + 1; i < accept_count; i++) lost_total++;
  endtask

  // Scaler counts over the processed words
  function automatic longint count_words(input longint from, input longint last, input int what, input int type_bit);
    longint total;
    int     first;
    total = 0;
    first = (processed > QUEUE) ? processed - QUEUE : 0;
    for (int i = first; i < processed; i++) begin
      int p;
      p = i % QUEUE;
      if (processed_time[p] > from && processed_time[p] <= last) begin
        case (what)
          0: total++;
          1: if (processed_vetoed[p] == 1) total++;
          2: if (processed_word[p][1 + type_bit]) total++;
          3: if (processed_word[p][1 + type_bit] && processed_word[p][5]) total++;
          4: if (processed_word[p][5]) total++;
          5: if (processed_busy[p]) total++;
          6: if (processed_vetoed[p] == 2) total++;
          default: ;
        endcase
      end
    end
    return total;
  endfunction

  task automatic check_scaler(input int number, input longint low, input longint high, input logic [31:0] value);
    check(C_SCALER, longint'(value) >= low && longint'(value) <= high,
          $sformatf("SCALER[%0d] = %0d, expected %0d to %0d", number, value, low, high));
  endtask

  task automatic check_scalers(input longint cleared);
    logic [31:0] value;
    longint      copy;
    longint      early;
    longint      late;
    reg_read(SCALER, value);
    copy = spi.last_fetch_time;
    flush_scoreboard();
    early = copy - 3 * US / 2;
    late = copy + 3 * US / 2;
    check_scaler(0, count_words(cleared + 2 * US, early, 0, 0), count_words(cleared - 2 * US, late, 0, 0) + 2, value);
    reg_read(SCALER + 16'd1, value);
    check_scaler(1, count_words(cleared + 2 * US, early, 1, 0),
                 count_words(cleared - 2 * US, late, 1, 0) + count_words(cleared - 2 * US, late, 6, 0), value);
    for (int b = 0; b < 4; b++) begin
      reg_read(SCALER + 16'd2 + 16'(b), value);
      check_scaler(2 + b, count_words(cleared + 2 * US, early, 2, b), count_words(cleared - 2 * US, late, 2, b), value);
      reg_read(SCALER + 16'd6 + 16'(b), value);
      check_scaler(6 + b, count_words(cleared + 2 * US, early, 3, b), count_words(cleared - 2 * US, late, 3, b), value);
    end
    reg_read(SCALER + 16'd10, value);
    check_scaler(10, count_words(cleared + 2 * US, early, 4, 0), count_words(cleared - 2 * US, late, 4, 0), value);
    reg_read(SCALER + 16'd11, value);
    check_scaler(11, count_words(cleared + 2 * US, early, 5, 0), count_words(cleared - 2 * US, late, 5, 0), value);
  endtask

  task automatic finish_test();
    logic [31:0] value;
    int          total_passed;
    int          total_failed;

    if (run_state == RUNNING) command(DISABLE);
    drain(400 * US);
    check_events();
    check(C_EVENT_SEQUENCE, rgmii.frames == accept_count - lost_total,
          $sformatf("%0d datagrams for %0d accepts and %0d lost", rgmii.frames, accept_count, lost_total));
    if (outage_count > 0) begin
      $display("info: %0d datagrams of crossings in board PPS outages, %0d of them read after a free-running wrap, %0d after the returning PPS",
               outage_events, outage_wrap_events, outage_return_events);
      check(C_PPS_OUTAGE, outage_wrap_events > 0,
            "no datagram of the last D crossings of a second read after a free-running wrap");
      check(C_PPS_OUTAGE, outage_return_events > 0,
            "no datagram of the last D crossings of a held second read after the returning PPS");
      $display("info: datagrams of the last held seconds expecting the last count seen %0d, either count %0d, the filled-in count %0d",
               held_last_events, held_either_events, held_filled_events);
    end
    reg_read(LOST_EVENTS, value);
    check(C_EVENT_SEQUENCE, value[15:0] == 16'(lost_events_in_epoch()),
          $sformatf("LOST_EVENTS %0d, expected %0d", value[15:0], lost_events_in_epoch()));
    reg_read(EVENT_COUNTER, value);
    check(C_EVENT_SEQUENCE, value == 32'(accepts_in_epoch()),
          $sformatf("EVENT_COUNTER %0d, expected %0d", value, accepts_in_epoch()));
    reg_read(SCALER, value);
    reg_read(SCALER + 16'd1, value);
    $display("info: SCALER[1] vetoed %0d", value);
    for (int l = 0; l < LINKS; l += 11) begin
      logic [31:0] link;
      reg_read(SCALER + 16'd14 + 16'(l), value);
      reg_read(LINK_STATUS + 16'(l), link);
      $display("info: link %0d bad reads %0d, LINK_STATUS %08h", l, value, link);
    end
    reg_read(BUSY_STATUS, value);
    $display("info: BUSY_STATUS %08h", value);
    check(C_PROGRESS, words_seen > 0 && processed > 0, "no decision words were checked");
    check(C_PROGRESS, hypothesis_count > 0, "scoreboard lost every hypothesis");
    $display("decision words %0d, accepts %0d, datagrams %0d, largest latency %0d ps",
             words_seen, accept_count, rgmii.frames, max_latency);

    total_passed = spi.passed + rgmii.passed;
    total_failed = spi.failed + rgmii.failed;
    $display("check %-34s passed %0d, failed %0d", "SPI frame", spi.passed, spi.failed);
    $display("check %-34s passed %0d, failed %0d", "datagram framing and FCS", rgmii.passed, rgmii.failed);
    for (int k = 0; k < KINDS; k++) begin
      if (passed[k] + failed[k] > 0)
        $display("check %-34s passed %0d, failed %0d", kind_name(k), passed[k], failed[k]);
      total_passed += passed[k];
      total_failed += failed[k];
    end
    if (plant != "" && !planted) begin
      $display("FAIL planted error %s was never reached", plant);
      total_failed++;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  endtask

  function automatic int accepts_in_epoch();
    int total;
    total = 0;
    for (int i = 0; i < accept_count; i++) if (accept_epoch[i] == run_epoch) total++;
    return total;
  endfunction

  function automatic int lost_events_in_epoch();
    int total;
    int frames_in_epoch;
    total = 0;
    frames_in_epoch = 0;
    // Frames go by the accept that the event check matched in order, because
    // the crossing and word of an accept recur in other seconds and runs
    for (int f = 0; f < rgmii.frames && f < 256; f++)
      if (frame_epoch[f] == run_epoch) frames_in_epoch++;
    return accepts_in_epoch() - frames_in_epoch;
  endfunction

  // ---------------------------------------------------------------------
  // Testbench self-test

  task automatic self_test();
    logic        rd;
    logic [9:0]  code;
    logic [9:0]  codes [0:511];
    bit          ok;
    logic [31:0] crc;
    string       text;

    // Known symbols from the code tables
    {rd, code} = encode_data(8'h00, 1'b0);
    check(C_SELFTEST, code == 10'b100111_0100 && rd == 1'b0, "D0.0 from RD-");
    {rd, code} = encode_data(8'hB5, 1'b0);
    check(C_SELFTEST, code == 10'b101010_1010 && rd == 1'b0, "D21.5 from RD-");
    {rd, code} = encode_data(8'hF1, 1'b1);
    check(C_SELFTEST, code == 10'b100011_0001 && rd == 1'b0, "D17.7 from RD+ is P7");
    {rd, code} = encode_data(8'hF1, 1'b0);
    check(C_SELFTEST, code == 10'b100011_0111 && rd == 1'b1, "D17.7 from RD- is A7");
    {rd, code} = encode_comma(1'b0);
    check(C_SELFTEST, code == 10'b001111_1010 && rd == 1'b1, "K28.5 from RD-");

    // Every code balanced or off by two, the disparity rule kept, all distinct
    ok = 1'b1;
    for (int d = 0; d < 2; d++)
      for (int v = 0; v < 256; v++) begin
        int count;
        {rd, code} = encode_data(8'(v), 1'(d));
        count = ones(code, 10);
        if (!(count == 5 || (d == 0 && count == 6 && rd) || (d == 1 && count == 4 && !rd))) ok = 1'b0;
        if (count == 5 && rd != 1'(d)) ok = 1'b0;
        codes[256 * d + v] = code;
      end
    for (int i = 0; i < 512; i++)
      for (int j = i + 1; j < 512; j++)
        if (codes[i] == codes[j] && (i % 256) != (j % 256)) ok = 1'b0;
    check(C_SELFTEST, ok, "8b/10b table disparity or uniqueness");

    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) crc = crc32_byte(crc, text[i]);
    check(C_SELFTEST, ~crc == 32'hCBF43926, $sformatf("CRC-32 check value %08h", ~crc));
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_basic();
    match = early_match(seed, 150);
    bring_up();
    start_run();
    run_crossings(250);
    command(FORCE);
    run_crossings(250);
    check_scalers(run_reset_time);
    finish_test();
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] pattern;

    wait_until(3 * US);
    expect_register(PPS_MEASURED, 32'hFFFF_FFFF, 32'h0, "PPS_MEASURED");
    expect_register(ID, 32'hFFFF_FFFF, 32'h4C31_5402, "ID");
    expect_register(CORE_CONFIG, 32'hFF01_3F3F, {8'(CORE_LATENCY), 7'd0, 1'(TWO_ELECTRON), 2'd0, 6'(S), 2'd0, 6'(K)}, "CORE_CONFIG");
    expect_register(RUN_COMMAND, 32'hFFFF_FFFF, 32'h0, "RUN_COMMAND");
    expect_register(RUN_STATUS, 32'h0000_01F7, 32'h0, "RUN_STATUS");
    expect_register(DOMAIN_RESET, 32'hFFFF_FFFF, 32'h0, "DOMAIN_RESET");
    expect_register(HOST_STATUS, 32'hFFFF_FFFF, 32'h0, "HOST_STATUS");
    expect_register(IRQ_MASK, 32'hFFFF_FFFF, 32'h0, "IRQ_MASK");
    expect_register(EVENT_COUNTER, 32'hFFFF_FFFF, 32'h0, "EVENT_COUNTER");
    expect_register(PPS_COUNTER, 32'hFFFF_FFFF, 32'h0, "PPS_COUNTER");
    expect_register(LOST_EVENTS, 32'hFFFF_FFFF, 32'h0, "LOST_EVENTS");
    expect_register(TRIGGER_ENABLE, 32'hFFFF_FFFF, 32'h0, "TRIGGER_ENABLE");
    expect_register(CLUSTER_PRESCALE, 32'hFFFF_FFFF, 32'd1000, "CLUSTER_PRESCALE");
    expect_register(RANDOM_DIVIDER, 32'hFFFF_FFFF, 32'd1, "RANDOM_DIVIDER");
    expect_register(RANDOM_SEED, 32'hFFFF_FFFF, 32'd1, "RANDOM_SEED");
    expect_register(RANDOM_MATCH, 32'hFFFF_FFFF, 32'd1, "RANDOM_MATCH");
    expect_register(DEAD_TIME, 32'hFFFF_FFFF, 32'd5, "DEAD_TIME");
    expect_register(RATE_CAP_N, 32'hFFFF_FFFF, 32'd32, "RATE_CAP_N");
    expect_register(RATE_CAP_W, 32'hFFFF_FFFF, 32'd4000, "RATE_CAP_W");
    expect_register(DERAND_BUSY_EVENTS, 32'hFFFF_FFFF, 32'd20, "DERAND_BUSY_EVENTS");
    expect_register(PPS_PERIOD, 32'hFFFF_FFFF, 32'd10000000, "PPS_PERIOD");
    expect_register(16'h001A, 32'hFFFF_FFFF, 32'd10000, "PPS_HOLDOVER");
    expect_register(READ_OFFSET, 32'hFFFF_FFFF, 32'd1, "READ_OFFSET");
    expect_register(16'h001C, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "LINK_ENABLE_LOW");
    expect_register(16'h001D, 32'hFFFF_FFFF, 32'd3, "LINK_ENABLE_HIGH");
    expect_register(16'h001E, 32'hFFFF_FFFF, 32'd3, "LINK_ERROR_LIMIT");
    expect_register(SCAN_CONTROL, 32'hFFFF_FFFF, 32'h0001_1000, "SCAN_CONTROL");
    expect_register(16'h0020, 32'hFFFF_FFFF, 32'd64, "CLUSTER_THRESHOLD");
    expect_register(16'h0021, 32'hFFFF_FFFF, 32'd128, "ELECTRON_THRESHOLD");
    expect_register(16'h0022, 32'hFFFF_FFFF, 32'd8, "HIT_THRESHOLD");
    expect_register(16'h0023, 32'hFFFF_FFFF, 32'd2, "RING_COUNT_THRESHOLD");
    expect_register(16'h0024, 32'hFFFF_FFFF, 32'd6, "RING_BLOCK_THRESHOLD");
    expect_register(16'h0030, 32'hFFFF_FFFF, 32'h0, "SRC_MAC_HIGH");
    expect_register(16'h0031, 32'hFFFF_FFFF, 32'h0, "SRC_MAC_LOW");
    expect_register(16'h0032, 32'hFFFF_FFFF, 32'hFFFF, "DST_MAC_HIGH");
    expect_register(16'h0033, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "DST_MAC_LOW");
    expect_register(16'h0034, 32'hFFFF_FFFF, 32'h0, "SRC_IP");
    expect_register(16'h0035, 32'hFFFF_FFFF, 32'h0, "DST_IP");
    expect_register(16'h0036, 32'hFFFF_FFFF, 32'hC350_C350, "UDP_PORTS");
    expect_register(ETH_ENABLE, 32'hFFFF_FFFF, 32'h0, "ETH_ENABLE");
    expect_register(PHY_CONTROL, 32'hFFFF_FFFF, 32'h1, "PHY_CONTROL");
    expect_register(16'h0039, 32'hFFFF_FFFF, 32'h0, "MDIO_COMMAND");
    expect_register(16'h0040, 32'hFFFF_FFFF, 32'h0, "SPY_CONTROL");
    expect_register(16'h000D, 32'hFFFF_FFFF, 32'h0, "unused 0x000D");
    expect_register(16'h0025, 32'hFFFF_FFFF, 32'h0, "unused 0x0025");
    expect_register(16'h00FF, 32'hFFFF_FFFF, 32'h0, "unused 0x00FF");
    expect_register(16'h4000, 32'h01FF_01FF, 32'h0001_0000, "linearization channel 0 codes 0 and 1");
    expect_register(16'h4000 + 16'd128 * 16'd143 + 16'd127, 32'h01FF_01FF, 32'h00FF_00FE,
                    "linearization channel 143 codes 254 and 255");
    expect_register(16'hE000 + 16'd16 * 16'd80 + 16'(S / 4 + 1), 32'hFFFF_FFFF, 32'h0, "map slots above S");

    // READ_OFFSET keeps bits 2:0
    spi.write(READ_OFFSET, 32'hFFFF_FFFF);
    expect_register(READ_OFFSET, 32'hFFFF_FFFF, 32'd7, "READ_OFFSET after writing all ones");
    spi.write(READ_OFFSET, 32'd4);
    expect_register(READ_OFFSET, 32'hFFFF_FFFF, 32'd4, "READ_OFFSET after writing 4");
    spi.write(READ_OFFSET, 32'd1);

    // Reads with the SCLK phase swept against ctrl_clk
    for (int sweep = 0; sweep < 40; sweep++) begin
      pattern = {8'(sweep), 8'hA5, 8'(~sweep), 8'h3C} ^ (32'h1 << sweep % 32);
      spi.phase_ps = longint'(sweep) * 500;
      spi.write(SRC_MAC_HIGH + 16'd4, pattern);
      reg_read(SRC_MAC_HIGH + 16'd4, value);
      check(C_REGISTER, value == pattern, $sformatf("SRC_IP at phase %0d ps reads %08h, wrote %08h", sweep * 500, value, pattern));
      reg_read(ID, value);
      check(C_REGISTER, value == 32'h4C31_5402, $sformatf("ID at phase %0d ps reads %08h", sweep * 500, value));
    end
    spi.phase_ps = -1;
    spi.write(SRC_MAC_HIGH + 16'd4, 32'h0);

    // Burst write, cut frame, bad command
    spi.burst[0] = 32'd100;
    spi.burst[1] = 32'd200;
    spi.burst[2] = 32'd30;
    spi.write_burst(16'h0020, 3);
    expect_register(16'h0020, 32'hFFFF_FFFF, 32'd100, "burst word 0");
    expect_register(16'h0021, 32'hFFFF_FFFF, 32'd200, "burst word 1");
    expect_register(16'h0022, 32'hFFFF_FFFF, 32'd30, "burst word 2");
    spi.cut_write(16'h0020, 32'd5, 20);
    expect_register(16'h0020, 32'hFFFF_FFFF, 32'd100, "word of a cut frame dropped");
    spi.bad_command(8'h03);
    expect_host_status(32'h8, "bad command");
    expect_host_status(32'h0, "after clearing");
    command(ENABLE);
    expect_host_status(32'h4, "ENABLE in Idle");

    check(C_PROGRESS, !spi.miso_unknown, "MISO unknown while selected");
    finish_spi_only();
  endtask

  task automatic finish_spi_only();
    int total_passed;
    int total_failed;
    total_passed = spi.passed;
    total_failed = spi.failed;
    $display("check %-34s passed %0d, failed %0d", "SPI frame", spi.passed, spi.failed);
    for (int k = 0; k < KINDS; k++) begin
      if (passed[k] + failed[k] > 0)
        $display("check %-34s passed %0d, failed %0d", kind_name(k), passed[k], failed[k]);
      total_passed += passed[k];
      total_failed += failed[k];
    end
    if (plant != "" && !planted) begin
      $display("FAIL planted error %s was never reached", plant);
      total_failed++;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  endtask

  task automatic inject(input int link, input longint crossing, input int symbol, input int kind);
    if (link < 24) begin
      left_side.error_link[left_side.error_count] = link;
      left_side.error_crossing[left_side.error_count] = crossing;
      left_side.error_symbol[left_side.error_count] = symbol;
      left_side.error_kind[left_side.error_count] = kind;
      left_side.error_count++;
    end else begin
      right_side.error_link[right_side.error_count] = link - 24;
      right_side.error_crossing[right_side.error_count] = crossing;
      right_side.error_symbol[right_side.error_count] = symbol;
      right_side.error_kind[right_side.error_count] = kind;
      right_side.error_count++;
    end
    veto_crossing[veto_count++] = crossing;
  endtask

  function automatic longint sender_crossing();
    return floor_div($time - EPOCH_PS, CROSSING_PS);
  endfunction

  // Crossing with payload, clear of the sync crossing
  function automatic longint quiet_crossing(input longint from);
    longint c;
    c = from;
    while (modulo(c, pps_period) < 3 || modulo(c, pps_period) > pps_period - 20) c++;
    return c;
  endfunction

  task automatic read_scaler(input int number, output logic [31:0] value);
    logic [31:0] unused;
    reg_read(SCALER, unused);
    if (number != 0) reg_read(SCALER + 16'(number), value);
    else value = unused;
  endtask

  task automatic test_linkerr();
    longint      x;
    longint      t;
    logic [31:0] before_5;
    logic [31:0] before_27;
    logic [31:0] after;
    logic [31:0] status;

    bring_up();
    start_run();
    run_crossings(40);

    // Single errors
    read_scaler(14 + 5, before_5);
    reg_read(SCALER + 16'd14 + 16'd27, before_27);
    x = quiet_crossing(sender_crossing() + 10);
    inject(5, x, 2, 0);
    inject(27, x + 7, 1, 1);
    run_crossings(30);
    reg_read(LINK_STATUS + 16'd5, status);
    check(C_LINK, status[2:0] == 3'd3, $sformatf("link 5 state %0d after one code violation", status[2:0]));
    reg_read(LINK_STATUS + 16'd27, status);
    check(C_LINK, status[2:0] == 3'd3, $sformatf("link 27 state %0d after one disparity error", status[2:0]));
    read_scaler(14 + 5, after);
    check(C_SCALER, after - before_5 == 1, $sformatf("link 5 bad reads rose by %0d", after - before_5));
    reg_read(SCALER + 16'd14 + 16'd27, after);
    check(C_SCALER, after - before_27 == 1, $sformatf("link 27 bad reads rose by %0d", after - before_27));

    // Three bad crossings in 16 take link 10 down
    x = quiet_crossing(sender_crossing() + 10);
    inject(10, x, 0, 0);
    inject(10, x + 5, 3, 0);
    inject(10, x + 9, 4, 1);
    t = EPOCH_PS + (x + 10) * CROSSING_PS;
    wait_until(t);
    open_uncertain(t - 2 * US);
    loss(t);
    watch_busy(t + US, "after the third bad crossing");
    #(5 * US);
    reg_read(LINK_STATUS + 16'd10, status);
    check(C_LINK, status[2:0] != 3'd3, "link 10 still UP after three bad crossings");
    expect_state(HOLDING, "after link 10 went down");
    wait_rejoin(200 * US, "link 10");
    end_busy_watch(rejoin_time - US);
    close_uncertain(rejoin_time);
    run_crossings(100);

    // Stopped forwarded clock
    t = $time;
    right_side.clock_stopped = 1'b1;
    open_uncertain(t - US);
    loss(t);
    watch_busy(t + US, "after the right clock stopped");
    #(3 * US);
    right_side.clock_stopped = 1'b0;
    wait_rejoin(200 * US, "right clock");
    end_busy_watch(rejoin_time - US);
    close_uncertain(rejoin_time);
    run_crossings(150);
    finish_test();
  endtask

  task automatic test_runstate();
    logic [31:0] status;
    logic [31:0] value;

    bring_up();
    expect_state(IDLE, "after configuration");
    command(ENABLE);
    expect_host_status(32'h4, "ENABLE in Idle");
    command(ARM);
    expect_host_status(32'h4, "ARM in Idle");
    start_run();
    command(DISABLE);
    expect_state(COUNTING, "after DISABLE");
    command(ENABLE);
    expect_state(RUNNING, "after ENABLE again");
    command(ARM);
    expect_host_status(32'h4, "ARM in Running");

    // Writes refused in Running
    reg_read(16'h4000, value);
    spi.write(16'h4000, value ^ 32'h0001_0001);
    expect_host_status(32'h2, "table write in Running");
    expect_register(16'h4000, 32'hFFFF_FFFF, value, "table word after a refused write");
    spi.write(RATE_CAP_N, 32'd3);
    expect_host_status(32'h2, "RATE_CAP_N write in Running");
    expect_register(RATE_CAP_N, 32'hFFFF_FFFF, shadow[RATE_CAP_N[7:0]], "RATE_CAP_N after a refused write");
    run_crossings(100);

    // Loss in Running, disable kept in Holding
    open_uncertain($time);
    reg_write(DOMAIN_RESET, 32'h2);
    loss(spi.last_write_time);
    #(3 * US);
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(HOLDING) && status[6:4] == 3'(RUNNING) && status[7],
          $sformatf("loss in Running: RUN_STATUS %08h", status));
    command(DISABLE);
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(HOLDING) && !status[7], $sformatf("DISABLE in Holding: RUN_STATUS %08h", status));
    reg_write(DOMAIN_RESET, 32'h0);
    wait_rejoin(300 * US, "after the right links returned");
    close_uncertain(rejoin_time);
    expect_state(COUNTING, "rejoin with triggers disabled");
    command(ENABLE);
    expect_state(RUNNING, "ENABLE after the rejoin");
    run_crossings(100);
    command(STOP);
    expect_state(IDLE, "after STOP");

    // Loss in Counting, enable given in Holding
    command(RESET_RUN);
    expect_state(STANDBY, "after RESET_RUN");
    wait (pps_in === 1'b1);
    #(2 * US);
    command(ARM);
    expect_state(ARMED, "after ARM");
    wait (pps_in === 1'b1);
    #(3 * US);
    expect_state(COUNTING, "after the PPS");
    open_uncertain($time);
    reg_write(DOMAIN_RESET, 32'h2);
    loss(spi.last_write_time);
    #(3 * US);
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(HOLDING) && status[6:4] == 3'(COUNTING) && !status[7],
          $sformatf("loss in Counting: RUN_STATUS %08h", status));
    command(ENABLE);
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(HOLDING) && status[7], $sformatf("ENABLE in Holding: RUN_STATUS %08h", status));
    reg_write(DOMAIN_RESET, 32'h0);
    wait_rejoin(300 * US, "after the right links returned");
    close_uncertain(rejoin_time);
    expect_state(RUNNING, "rejoin with triggers enabled");
    run_crossings(150);
    finish_test();
  endtask

  task automatic test_ratecap();
    logic [31:0] value;
    trigger_enable = 32'h8;
    bring_up();
    reg_write(RATE_CAP_N, 32'd3);
    reg_write(RATE_CAP_W, 32'd400);
    start_run();
    for (int i = 0; i < 4; i++) begin
      command(FORCE);
      run_crossings(20);
    end
    reg_read(BUSY_STATUS, value);
    check(C_BUSY, value[2] == 1'b1, $sformatf("BUSY_STATUS %08h without the rate cap with a fourth request", value));
    run_crossings(400);

    // A processing reset clears the cap
    command(FORCE);
    run_crossings(20);
    reg_write(DOMAIN_RESET, 32'h4);
    #(2 * US);
    reg_write(DOMAIN_RESET, 32'h0);
    wait_rejoin(400 * US, "after the processing reset");
    run_crossings(20);
    for (int i = 0; i < 4; i++) begin
      command(FORCE);
      run_crossings(20);
    end
    reg_read(BUSY_STATUS, value);
    check(C_BUSY, value[2] == 1'b1, $sformatf("BUSY_STATUS %08h after the reset, fourth request", value));
    run_crossings(400);
    finish_test();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint      t;
    longint      release_time;
    bring_up();
    start_run();
    run_crossings(100);

    for (int b = 0; b < 4; b++) begin
      if (b >= 2) wait (rgmii_tx_ctl === 1'b1);
      // Reads are judged while the frame is sent, so their window opens before it
      open_uncertain($time);
      reg_write(DOMAIN_RESET, 32'(1) << b);
      t = spi.last_write_time;
      open_busy_window(t - US);
      if (b < 3) loss(t);
      watch_busy(t + US, $sformatf("DOMAIN_RESET bit %0d", b));
      #(4 * US);
      if (b == 2) begin
        command(FORCE);
        expect_host_status(32'h1, "FORCE to the processing domain in reset");
        reg_read(SCALER, value);
        check(C_SCALER, value == 0, $sformatf("scaler read in a processing reset returns %08h", value));
        expect_host_status(32'h1, "scaler read in a processing reset");
      end
      if (b < 3) expect_state(HOLDING, $sformatf("DOMAIN_RESET bit %0d", b));
      reg_write(DOMAIN_RESET, 32'h0);
      release_time = spi.last_write_time;

      // Access right after the release
      if (b == 2) begin
        command(FORCE);
        expect_host_status(32'h0, "FORCE after the processing reset");
      end
      if (b < 3) begin
        wait_rejoin(400 * US, $sformatf("DOMAIN_RESET bit %0d", b));
        end_busy_watch(rejoin_time - US);
      end else begin
        end_busy_watch(release_time);
        #(20 * US);
      end
      close_uncertain($time);
      close_busy_window($time + 20 * US);
      run_crossings(200);
    end
    finish_test();
  endtask

  task automatic test_outage();
    logic [31:0] value;
    longint      t;
    longint      measured;
    oscillator_ppm = 100.0;
    bring_up();
    reg_read(PPS_MEASURED, value);
    measured = longint'(real'(pps_period) * 5.0 * (1.0 + oscillator_ppm * 1.0e-6) + 0.5);
    check(C_REGISTER, value >= 32'(measured - 1) && value <= 32'(measured + 1),
          $sformatf("PPS_MEASURED %0d, expected %0d", value, measured));
    start_run();
    run_crossings(300);

    wait (pps_in === 1'b1);
    #(7 * US);
    t = $time;
    reference_stopped = 1'b1;
    open_uncertain(t - US);
    loss(t);
    watch_busy(t + US, "reference outage");
    #(3 * US);
    reg_read(RUN_STATUS, value);
    check(C_RUN_STATE, value[9] && value[2:0] == 3'(HOLDING), $sformatf("RUN_STATUS %08h in the outage", value));
    #(longint'(pps_period) * CROSSING_PS * 3);
    reference_stopped = 1'b0;
    wait_rejoin(1800 * US, "after the outage");
    end_busy_watch(rejoin_time - US);
    close_uncertain(rejoin_time);
    #(5 * US);
    reg_read(PPS_COUNTER, value);
    check(C_REGISTER, longint'(value[15:0]) == floor_div(sender_crossing() - count_base, pps_period),
          $sformatf("PPS_COUNTER %0d after the outage, expected %0d", value[15:0],
                    floor_div(sender_crossing() - count_base, pps_period)));
    run_crossings(300);
    finish_test();
  endtask

  // One MDIO command, polled to its end and compared with what the PHY saw
  task automatic mdio_transfer(input logic [31:0] command_word, input string label);
    logic [31:0] status;
    logic [15:0] sent;
    longint      deadline;
    int          frames;
    frames = mdio_frames;
    reg_write(MDIO_COMMAND, command_word);
    deadline = $time + 100 * US;
    do reg_read(MDIO_STATUS, status); while (status[31] && $time < deadline);
    check(C_MDIO, !status[31], $sformatf("%s: MDIO_STATUS %08h, still busy", label, status));
    check(C_MDIO, mdio_frames == frames + 1, $sformatf("%s: %0d frames seen", label, mdio_frames - frames));
    check(C_MDIO, mdio_op == (command_word[28] ? 2'b10 : 2'b01) && mdio_phy == command_word[25:21] &&
                  mdio_register == command_word[20:16] && mdio_turnaround == 2'b10,
          $sformatf("%s: op %b PHY %0d register %0d turnaround %b", label, mdio_op, mdio_phy, mdio_register,
                    mdio_turnaround));
    if (command_word[28])
      check(C_MDIO, status[15:0] == phy_register,
            $sformatf("%s: read %04h, PHY register %04h", label, status[15:0], phy_register));
    else begin
      sent = command_word[15:0];
      if (plant_now("mdio")) sent[0] = ~sent[0];
      check(C_MDIO, mdio_data == sent, $sformatf("%s: PHY received %04h, sent %04h", label, mdio_data, sent));
    end
  endtask

  task automatic wait_spy(output logic [31:0] status, input string label);
    longint deadline;
    deadline = $time + 100 * US;
    do reg_read(SPY_STATUS, status); while ((status[0] || !status[1]) && $time < deadline);
    check(C_SPY, !status[0] && status[1], $sformatf("%s: SPY_STATUS %08h, not done", label, status));
  endtask

  // First decision word of crossing m observed after a time, an accepted
  // one if asked
  function automatic int queued_word(input logic [19:0] m, input longint after, input bit accepted);
    int q;
    int found;
    found = -1;
    for (int back = 1; back < QUEUE; back++) begin
      q = (queue_tail - back + QUEUE) % QUEUE;
      if (queue_time[q] < after) break;
      if (queue_m[q][19:0] == m && !queue_cut[q] && (!accepted || queue_word[q][5])) found = q;
    end
    return found;
  endfunction

  // Spy entries against the decision words and the core results of the
  // vectors. The entries are consecutive crossings from the first one.
  task automatic check_spy(input logic [31:0] status, input int entries, input int full, input longint after,
                           input bit from_accept);
    logic [31:0] word;
    logic [31:0] low;
    logic [19:0] m;
    logic [36:0] c;
    logic [11:0] expected;
    int          first;
    int          q;
    int          index;
    bit          empty;
    bit          valid;
    first = queued_word(status[27:8], after, from_accept);
    check(C_SPY, first >= 0, $sformatf("no %sdecision word of m %0d, the first spy entry, was seen",
                                       from_accept ? "accepted " : "", status[27:8]));
    if (first < 0) return;
    for (int i = 0; i < entries; i++) begin
      reg_read(SPY_BUFFER + 16'(64 * i), word);
      m = 20'(modulo(longint'(status[31:8]) + longint'(i), pps_period));
      q = (first + i) % QUEUE;
      check(C_SPY, word[31:12] == m && queue_m[q][19:0] == m,
            $sformatf("spy entry %0d holds m %0d, expected %0d, decision word of m %0d", i, word[31:12], m,
                      queue_m[q][19:0]));
      expected = queue_word[q];
      if (plant_now("spy")) expected[5] = ~expected[5];
      check(C_SPY, word[11:0] == expected,
            $sformatf("spy entry %0d decision word %03h, the pin carried %03h", i, word[11:0], expected));
      if (!queue_known[q] || !queue_synced[q]) continue;
      reg_read(SPY_BUFFER + 16'(64 * i + 1), word);
      check(C_SPY, word == {30'd0, queue_count[q]},
            $sformatf("spy entry %0d electron count word %08h, expected %0d", i, word, queue_count[q]));
      if (i >= full) continue;

      index = vector_index(queue_abs[q]);
      empty = queue_vetoed[q] == 1 || index < 0 || modulo(queue_abs[q], pps_period) == 0;
      for (int k = 0; k < 16; k++) begin
        valid = !empty && k < expect_candidates[index];
        c = valid ? expect_candidate[index][k] : '0;
        reg_read(SPY_BUFFER + 16'(64 * i + 2 + 2 * k), word);
        reg_read(SPY_BUFFER + 16'(64 * i + 3 + 2 * k), low);
        if (valid)
          check(C_SPY, word == {1'b1, c[0], 7'd0, c[36:30], 3'b000, c[29:17]} && low == {6'd0, c[16:7], 10'd0, c[6:1]},
                $sformatf("spy entry %0d candidate %0d: %08h %08h", i, k, word, low));
        else
          check(C_SPY, word[31:30] == 2'b00, $sformatf("spy entry %0d candidate %0d valid, expected invalid", i, k));
      end
      reg_read(SPY_BUFFER + 16'(64 * i + 34), word);
      reg_read(SPY_BUFFER + 16'(64 * i + 63), low);
      check(C_SPY, word == 0 && low == 0, $sformatf("spy entry %0d words 34 and 63: %08h %08h", i, word, low));
    end
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] status;
    longint      start;
    int          frames;

    bring_up();

    // Registers read back, then restored
    reg_write(PPS_HOLDOVER, 32'd5000);
    expect_register(PPS_HOLDOVER, 32'hFFFF_FFFF, 32'd5000, "PPS_HOLDOVER");
    reg_write(LINK_ENABLE_LOW, 32'hFFFF_FF7F);
    reg_write(LINK_ENABLE_HIGH, 32'h1);
    expect_register(LINK_ENABLE_LOW, 32'hFFFF_FFFF, 32'hFFFF_FF7F, "LINK_ENABLE_LOW");
    expect_register(LINK_ENABLE_HIGH, 32'hFFFF_FFFF, 32'h1, "LINK_ENABLE_HIGH");
    reg_write(LINK_ENABLE_LOW, 32'hFFFF_FFFF);
    reg_write(LINK_ENABLE_HIGH, 32'h3);
    reg_write(DERAND_BUSY_EVENTS, 32'd12);
    reg_write(LINK_ERROR_LIMIT, 32'd5);
    expect_register(DERAND_BUSY_EVENTS, 32'hFFFF_FFFF, 32'd12, "DERAND_BUSY_EVENTS");
    expect_register(LINK_ERROR_LIMIT, 32'hFFFF_FFFF, 32'd5, "LINK_ERROR_LIMIT");
    reg_write(DERAND_BUSY_EVENTS, 32'd20);
    reg_write(LINK_ERROR_LIMIT, 32'd3);
    command(DISABLE);
    expect_host_status(32'h4, "DISABLE in Idle");

    // MDIO write and read
    phy_register = 16'h7949;
    mdio_transfer(32'h0124_BEEF, "MDIO write of PHY 9 register 4");
    mdio_transfer(32'h1122_0000, "MDIO read of PHY 9 register 2");

    // A command written while a frame runs is dropped
    frames = mdio_frames;
    reg_write(MDIO_COMMAND, 32'h0041_1111);
    reg_write(MDIO_COMMAND, 32'h1083_2222);
    reg_read(MDIO_STATUS, status);
    check(C_MDIO, status[31], $sformatf("MDIO_STATUS %08h during a frame", status));
    expect_register(MDIO_COMMAND, 32'hFFFF_FFFF, 32'h1083_2222, "MDIO_COMMAND after a command dropped while busy");
    #(60 * US);
    reg_read(MDIO_STATUS, status);
    check(C_MDIO, !status[31] && mdio_frames == frames + 1 && mdio_op == 2'b01 && mdio_phy == 5'd2 &&
                  mdio_register == 5'd1 && mdio_data == 16'h1111,
          $sformatf("command dropped while busy: MDIO_STATUS %08h, %0d frames, last op %b PHY %0d register %0d data %04h",
                    status, mdio_frames - frames, mdio_op, mdio_phy, mdio_register, mdio_data));

    // The random type steps on every third crossing
    reg_write(RANDOM_DIVIDER, 32'd3);
    start_run();
    run_crossings(50);

    // Spy of the next six crossings, with its done interrupt on the pin
    reg_write(IRQ_MASK, 32'h10);
    expect_register(IRQ_MASK, 32'hFFFF_FFFF, 32'h10, "IRQ_MASK");
    reg_write(SPY_CONTROL, 32'd6);
    start = $time;
    command(SPY_START);
    wait_spy(status, "spy of six crossings");
    check(C_SPY, host_irq === 1'b1, "host_irq low after the spy finished, with IRQ_MASK bit 4 set");
    reg_read(IRQ_STATUS, value);
    check(C_SPY, value[4], $sformatf("IRQ_STATUS %08h after the spy finished", value));
    reg_write(IRQ_STATUS, 32'h10);
    reg_read(IRQ_STATUS, value);
    check(C_SPY, !value[4] && host_irq === 1'b0, $sformatf("IRQ_STATUS %08h, host_irq %b after the clear", value, host_irq));
    check_spy(status, 6, 2, start - 2 * US, 1'b0);

    // Spy from the next accept
    reg_write(SPY_CONTROL, 32'h103);
    start = $time;
    command(FORCE);
    wait_spy(status, "spy from the next accept");
    reg_read(SPY_BUFFER, value);
    check(C_SPY, value[5], $sformatf("first entry %08h of a spy started by an accept", value));
    check_spy(status, 3, 1, start - 2 * US, 1'b1);
    reg_write(SPY_CONTROL, 32'h0);
    reg_write(IRQ_MASK, 32'h0);

    run_crossings(100);
    finish_test();
  endtask

  // Links brought up against a stuck input and a clock that stops while they align
  task automatic test_linkup();
    logic [31:0] status;

    bring_up();

    // No good tap while the right data is stuck, so the scan repeats
    open_uncertain($time);
    reg_write(DOMAIN_RESET, 32'h2);
    right_side.stuck = 1'b1;
    #(2 * US);
    reg_write(DOMAIN_RESET, 32'h0);
    #(60 * US);
    reg_read(LINK_STATUS + 16'd24, status);
    if (plant_now("linkup")) status[2:0] = ~status[2:0];
    check(C_LINK, status[2:0] == 3'd0, $sformatf("link 24 state %0d with its data stuck, expected SCAN", status[2:0]));
    reg_read(RUN_STATUS, status);
    check(C_LINK, !status[11], $sformatf("RUN_STATUS %08h all healthy with the right data stuck", status));
    right_side.stuck = 1'b0;
    wait_healthy(400 * US, "after the stuck data");
    close_uncertain($time);

    // Right clock stopped in ALIGN, held there without commas, then in
    // WAIT_SYNC, held there by idle commas without a sync crossing. The link
    // clock stops with the forwarded clock, so the receiver sees the stop
    // only in its first cycles after the restart, and LINK_STATUS reads DOWN
    // for every link of the side while the loss monitor flags the stop.
    for (int target = 1; target <= 2; target++) begin
      open_uncertain($time);
      reg_write(DOMAIN_RESET, 32'h2);
      if (target == 1) right_side.commas_off = 1'b1;
      else right_side.idle = 1'b1;
      #(2 * US);
      reg_write(DOMAIN_RESET, 32'h0);
      #(60 * US);
      reg_read(LINK_STATUS + 16'd24, status);
      check(C_LINK, status[2:0] == 3'(target), $sformatf("link 24 state %0d, expected %0d", status[2:0], target));
      right_side.clock_stopped = 1'b1;
      #(3 * US);
      reg_read(LINK_STATUS + 16'd24, status);
      check(C_LINK, status[2:0] == 3'd4,
            $sformatf("link 24 state %0d with its clock stopped in state %0d, expected DOWN", status[2:0],
                      target));
      right_side.clock_stopped = 1'b0;
      right_side.commas_off = 1'b0;
      right_side.idle = 1'b0;
      wait_healthy(400 * US, $sformatf("after the clock stop in state %0d", target));
      close_uncertain($time);
    end

    start_run();
    run_crossings(300);
    finish_test();
  endtask

  task automatic test_skew();
    int  tile_cycles [5];
    int  tower_cycles [5];
    logic [31:0] status;
    int  a;
    bit  flagged;
    bit  early;
    int  polls;
    tower_cycles = '{0, 0, 0, 10, 0};
    tile_cycles = '{0, 6, 13, 14, 10};
    bring_up();
    for (int i = 0; i < 5; i++) begin
      if (run_state == RUNNING) command(STOP);
      open_uncertain($time);
      reg_write(DOMAIN_RESET, 32'h3);
      left_side.offset_ps = real'(tower_cycles[i]) * 100000.0 / 12.0;
      right_side.offset_ps = real'(tile_cycles[i]) * 100000.0 / 12.0;
      #(2 * US);
      reg_write(DOMAIN_RESET, 32'h0);
      wait_healthy(400 * US, $sformatf("skew case %0d", i));
      close_uncertain($time);
      $display("skew case %0d: towers %0d cycles, tiles %0d cycles", i, tower_cycles[i], tile_cycles[i]);
      choose_offset(1'b1);
      start_run();
      run_crossings(150);
    end

    // Tiles drift later until their margin leaves the window
    right_side.drift_ps_per_us = 2500.0;
    flagged = 1'b0;
    polls = 0;
    while (!flagged && polls < 40) begin
      reg_read(LINK_STATUS + 16'd24, status);
      a = int'(status[17:11]);
      check(C_PHASE, a == int'(modulo(longint'(12 * read_offset - int'(status[10:4])), 96)),
            $sformatf("margin %0d at p %0d", a, status[10:4]));
      early = 12 * int'(read_offset) < int'(status[10:4]);
      if (early || a < 4 || a > 40) check(C_PHASE, status[3], $sformatf("margin %0d without the phase flag", a));
      if (!early && a >= 6 && a <= 38) check(C_PHASE, !status[3], $sformatf("margin %0d with the phase flag", a));
      if (a < 8 && !links_uncertain($time)) open_uncertain($time);
      flagged = status[3];
      polls++;
    end
    check(C_PHASE, flagged, "phase flag never set while the tiles drifted");
    right_side.drift_ps_per_us = 0.0;
    finish_test();
  endtask

  // ---------------------------------------------------------------------
  // Decision words looked up after the fact

  function automatic int word_of(input longint a);
    int q;
    for (int back = 1; back < 2000; back++) begin
      q = (queue_tail - back + QUEUE) % QUEUE;
      if (queue_abs[q] == a && queue_synced[q] && !queue_cut[q]) return q;
    end
    return -1;
  endfunction

  function automatic int accepts_between(input longint from, input longint last, input bit forced_only);
    int q;
    int total;
    total = 0;
    for (int back = 1; back < QUEUE; back++) begin
      q = (queue_tail - back + QUEUE) % QUEUE;
      if (queue_time[q] < from) break;
      if (queue_time[q] <= last && queue_word[q][5] && (!forced_only || queue_word[q][4])) total++;
    end
    return total;
  endfunction

  task automatic test_clockstop();
    logic [31:0] value;
    logic [31:0] crossings [2];
    logic [31:0] vetoed [2];
    longint      t;
    longint      restart;
    int          accepted;

    trigger_enable = 32'h8;
    bring_up();
    reg_write(READ_OFFSET, 32'd4);
    start_run();
    run_crossings(100);
    reg_write(IRQ_STATUS, 32'h1F);

    // Left clock stopped, then a FORCE
    t = $time;
    left_side.clock_stopped = 1'b1;
    open_uncertain(t - US);
    loss(t);
    watch_busy(t + US, "left clock stopped");
    #(3 * US);
    command(FORCE);

    // Status while it stays stopped
    reg_read(SCALER, crossings[0]);
    reg_read(SCALER + 16'd1, vetoed[0]);
    reg_read(RUN_STATUS, value);
    check(C_CLOCK_LOSS, value[2:0] == 3'(HOLDING) && !value[11],
          $sformatf("RUN_STATUS %08h with the left clock stopped, expected Holding without all healthy", value));
    reg_read(BUSY_STATUS, value);
    check(C_CLOCK_LOSS, value[5] && value[8],
          $sformatf("BUSY_STATUS %08h with the left clock stopped, expected link down (5) and clock stopped (8)", value));
    reg_read(IRQ_STATUS, value);
    check(C_CLOCK_LOSS, value[0] && value[1],
          $sformatf("IRQ_STATUS %08h with the left clock stopped, expected link down (0) and Holding (1)", value));
    for (int l = 0; l < 24; l += 23) begin
      reg_read(LINK_STATUS + 16'(l), value);
      check(C_CLOCK_LOSS, value[2:0] == 3'd4,
            $sformatf("link %0d LINK_STATUS %08h with its clock stopped, expected DOWN", l, value));
    end
    reg_read(SCALER, crossings[1]);
    reg_read(SCALER + 16'd1, vetoed[1]);
    check(C_CLOCK_VETO, crossings[1] - crossings[0] > 200 && vetoed[1] - vetoed[0] == crossings[1] - crossings[0],
          $sformatf("%0d crossings and %0d vetoed while the left clock was stopped", crossings[1] - crossings[0],
                    vetoed[1] - vetoed[0]));
    restart = $time;
    left_side.clock_stopped = 1'b0;

    // The last reads of the stop leave their words within a microsecond
    #(2 * US);
    accepted = accepts_between(t + US, restart + US, 1'b0);
    check(C_CLOCK_VETO, accepted == 0, $sformatf("%0d crossings accepted while the left clock was stopped", accepted));

    wait_rejoin(300 * US, "left clock");
    end_busy_watch(rejoin_time - US);
    close_uncertain(rejoin_time);
    reg_read(LINK_STATUS, value);
    check(C_CLOCK_LOSS, value[2:0] == 3'd3, $sformatf("link 0 LINK_STATUS %08h after the clock returned, expected UP", value));

    // The request written in the stop is still pending at the rejoin
    run_crossings(100);
    accepted = accepts_between(rejoin_time, $time, 1'b1);
    check(C_CLOCK_VETO, accepted == 1, $sformatf("%0d forced accepts after the rejoin, expected 1", accepted));
    finish_test();
  endtask

  // Crossings without a candidate, but for those holding one tower of 100 at
  // (5, 5), which makes window 30 a candidate with E = 100, below the electron
  // threshold. The others carry one hit on tile 0, because the testbench
  // cannot tell a vetoed crossing from an all-zero one.
  task automatic tower_vectors(input int every, input int first);
    for (int v = 0; v < vector_count; v++) begin
      for (int l = 0; l < LINKS; l++) begin
        vector_payload[v][l] = '0;
        if (l < 24) left_side.payload[v][l] = '0;
        else right_side.payload[v][l - 24] = '0;
      end
      expect_count[v] = 2'd0;
      expect_candidates[v] = 0;
      if (v % every == first) begin
        vector_payload[v][10] = 48'd100 << 40;
        left_side.payload[v][10] = 48'd100 << 40;
        expect_candidates[v] = 1;
        expect_candidate[v][0] = {7'd30, 13'd100, 10'd0, 6'd0, 1'b0};
      end else begin
        vector_payload[v][24] = 48'd1;
        right_side.payload[v][0] = 48'd1;
      end
    end
  endtask

  // Crossings 48 to 91 of seconds 1 to 4 of the vector loop carry one hit on
  // tile 0 and no candidate, so that the event builder and the derandomizer
  // are mostly free to take the last crossings of those seconds.
  // Second 4 is the last held second of both outages. It is kept quiet from
  // crossing 48 of second 3 on, longer than one datagram takes to send, so
  // that crossing 93 or 95 of it is accepted after the returning PPS.
  task automatic quiet_before_wrap();
    int m;
    int second;
    for (int v = 0; v < vector_count; v++) begin
      m = v % int'(pps_period);
      second = v / int'(pps_period);
      if (!(second >= 1 && second <= 4 && m >= 48 && m <= 91) &&
          !(v >= 3 * int'(pps_period) + 48 && v < 4 * int'(pps_period) + 92)) continue;
      for (int l = 0; l < LINKS; l++) begin
        vector_payload[v][l] = '0;
        if (l < 24) left_side.payload[v][l] = '0;
        else right_side.payload[v][l - 24] = '0;
      end
      vector_payload[v][24] = 48'd1;
      right_side.payload[v][0] = 48'd1;
      expect_count[v] = 2'd0;
      expect_candidates[v] = 0;
    end
  endtask

  task automatic tower_settings();
    reg_write(16'h0020, 32'd64);
    reg_write(16'h0021, 32'd128);
    reg_write(16'h4000 + 16'd128 * 16'd65 + 16'd50, 32'h0065_0064);
  endtask

  // Slot read of a crossing, predicted from the last one
  function automatic longint read_time_of(input longint a);
    return last_read_time + (a - last_read_abs) * CROSSING_PS;
  endfunction

  // Next crossing of a tower whose read is at least a time away
  function automatic longint next_tower(input int every, input int first, input longint ahead);
    longint a;
    a = last_read_abs + ($time + ahead - last_read_time) / CROSSING_PS;
    return a + modulo(vector_base + longint'(first) - a, longint'(every));
  endfunction

  task automatic test_forcewindow();
    localparam int TOWER_EVERY = 200;
    localparam int TOWER_FIRST = 100;
    longint x;
    longint start_bit;
    longint sample;
    int     q;
    int     forced;

    trigger_enable = 32'hA;
    prescale = 32'd1;
    dead_time = 32'd5;
    tower_vectors(TOWER_EVERY, TOWER_FIRST);
    bring_up();
    tower_settings();
    reg_write(RATE_CAP_W, 32'd1);
    start_run();
    run_crossings(50);

    // Bit 0 of the FORCE write sampled 38 down to 22 processing cycles before
    // the start bit of the tower crossing's word, one trial each
    for (int k = 38; k >= 22; k--) begin
      x = next_tower(TOWER_EVERY, TOWER_FIRST, 8 * US);
      start_bit = read_time_of(x) + 96 * CROSSING_PS / 12;
      sample = start_bit - longint'(k) * CROSSING_PS / 12;
      wait_until(sample - WRITE_SAMPLE_PS);
      command(FORCE);
      check(C_PROGRESS, spi.last_write_time >= sample - 1000 && spi.last_write_time <= sample + 1000,
            $sformatf("FORCE bit 0 sampled at %0d ps, planned %0d ps", spi.last_write_time, sample));

      wait_until(start_bit + 20 * CROSSING_PS);
      q = word_of(x);
      check(C_PROGRESS, q >= 0 && queue_word[q][2],
            $sformatf("crossing %0d with the tower has no decision word with the cluster type", x));
      forced = 0;
      for (longint a = x - 3; a <= x + 12; a++) begin
        int r;
        r = word_of(a);
        if (r >= 0 && queue_word[r][5] && queue_word[r][4]) forced++;
      end
      $display("info: FORCE %0d cycles before the word of crossing %0d, word %03h, %0d forced accepts", k, x,
               q >= 0 ? queue_word[q] : 12'h0, forced);
      check(C_FORCE_KEPT, forced == 1,
            $sformatf("FORCE sampled %0d cycles before the start bit of crossing %0d (word %03h): %0d forced accepts, expected 1",
                      k, x, q >= 0 ? queue_word[q] : 12'h0, forced));
    end
    run_crossings(50);
    finish_test();
  endtask

  task automatic test_scalerreset();
    logic [31:0] old_count;
    logic [31:0] value;
    longint      reference_edge;
    longint      fetch;
    longint      reset_start;
    longint      release_time;
    longint      since;

    bring_up();
    run_crossings(50);
    reg_read(SCALER, old_count);

    // The reference stops after a rising edge timed so that the processing
    // reset begins about 100 ns into the fetch of the next read
    reference_edge = floor_div($time + 5 * US, CROSSING_PS) * CROSSING_PS + CROSSING_PS / 2;
    wait_until(reference_edge - REFERENCE_LEAD_PS);
    open_uncertain($time);
    reset_start = -1;
    fork
      reg_read(SCALER, value);
      begin
        wait_until(reference_edge + 10000);
        reference_stopped = 1'b1;
        wait (rst_proc === 1'b1);
        reset_start = $time;
      end
    join
    fetch = spi.last_fetch_time;
    $display("info: processing reset %0d ps after the fetch of SCALER[0]", reset_start - fetch);
    check(C_PROGRESS, reset_start > fetch && reset_start < fetch + 400000,
          $sformatf("processing reset %0d ps after the fetch, not inside it", reset_start - fetch));
    check(C_SCALER_TIMEOUT, value == 0, $sformatf("SCALER[0] in flight at the reset reads %0d, expected 0", value));
    reg_read(HOST_STATUS, value);
    check(C_SCALER_TIMEOUT, value[3:0] == 4'h1,
          $sformatf("HOST_STATUS %08h after the read timed out, expected REFUSED", value));
    spi.write(HOST_STATUS, 32'hF);

    // First read after the reference hold
    #(2 * US);
    reference_stopped = 1'b0;
    wait (rst_proc === 1'b0);
    release_time = $time;
    reg_read(SCALER, value);
    since = floor_div(spi.last_fetch_time - release_time, CROSSING_PS);
    check(C_SCALER_TIMEOUT, longint'(value) <= since + 3 && longint'(value) + 5 >= since,
          $sformatf("first SCALER[0] after the reset reads %0d, expected the %0d crossings since it (%0d before the reset)",
                    value, since, old_count));
    reg_read(HOST_STATUS, value);
    check(C_SCALER_TIMEOUT, value[3:0] == 4'h0, $sformatf("HOST_STATUS %08h after the first read, expected 0", value));
    close_uncertain($time);
    run_crossings(50);
    finish_test();
  endtask

  task automatic check_numbering();
    logic [31:0] w [0:5];
    logic [31:0] value;
    int          j;
    int          last;
    int          first_new;
    int          frames_new;

    first_new = -1;
    for (int i = 0; i < accept_count && first_new < 0; i++) if (accept_epoch[i] == run_epoch) first_new = i;
    last = -1;
    frames_new = 0;
    for (int f = 0; f < rgmii.frames && f < 256; f++) begin
      for (int i = 0; i < 6; i++) w[i] = rgmii.words[f][i];
      j = -1;
      for (int i = last + 1; i < accept_count && j < 0; i++)
        if (accept_m[i] == w[3][31:8] && accept_word[i] == w[4][11:0]) j = i;
      if (j < 0) continue;
      last = j;
      if (accept_epoch[j] != run_epoch) continue;
      check(C_RUN_NUMBERING, w[1] == 32'(j - first_new + 1),
            $sformatf("event %0d of the new run carries event counter %0d", j - first_new + 1, w[1]));
      frames_new++;
    end
    check(C_RUN_NUMBERING, frames_new > 0, "no datagram of the new run");
    reg_read(EVENT_COUNTER, value);
    check(C_RUN_NUMBERING, value == 32'(accepts_in_epoch()),
          $sformatf("EVENT_COUNTER %0d after the new run, which accepted %0d", value, accepts_in_epoch()));
  endtask

  task automatic test_resetrun();
    localparam int TOWER_EVERY = 200;
    localparam int TOWER_FIRST = 100;
    logic [31:0] value;
    longint      x;
    longint      sample;
    int          q;

    trigger_enable = 32'hF;
    prescale = 32'd1;
    tower_vectors(TOWER_EVERY, TOWER_FIRST);
    bring_up();
    tower_settings();

    // The random type steps once in 65,535 crossings, so it stays quiet
    reg_write(RANDOM_DIVIDER, 32'hFFFF);
    start_run();
    run_crossings(1000);

    // FORCE and RESET_RUN in one write, sampled 77 cycles after the read of
    // a tower crossing, so that crossing is decided while the clear is on
    // its way to the processing domain
    x = next_tower(TOWER_EVERY, TOWER_FIRST, 8 * US);
    sample = read_time_of(x) + 77 * CROSSING_PS / 12;
    wait_until(sample - WRITE_SAMPLE_PS);
    commands(7'h21);
    check(C_PROGRESS, spi.last_write_time >= sample - 1000 && spi.last_write_time <= sample + 1000,
          $sformatf("RUN_COMMAND bit 0 sampled at %0d ps, planned %0d ps", spi.last_write_time, sample));
    #(2 * US);
    reg_read(EVENT_COUNTER, value);
    check(C_RUN_NUMBERING, value == 0, $sformatf("EVENT_COUNTER %0d after RESET_RUN, expected 0", value));
    expect_state(STANDBY, "after FORCE and RESET_RUN");
    q = word_of(x);
    $display("info: tower crossing %0d decided with RESET_RUN on its way, word %03h", x,
             q >= 0 ? queue_word[q] : 12'h0);

    // New run
    wait (pps_in === 1'b1);
    #(2 * US);
    command(ARM);
    wait (pps_in === 1'b1);
    #(3 * US);
    expect_state(COUNTING, "after the PPS");
    reg_read(EVENT_COUNTER, value);
    check(C_RUN_NUMBERING, value == 0, $sformatf("EVENT_COUNTER %0d in Counting after RESET_RUN, expected 0", value));
    command(ENABLE);
    expect_state(RUNNING, "after ENABLE");
    run_crossings(800);
    command(DISABLE);
    drain(400 * US);
    check_numbering();
    finish_test();
  endtask

  // Board PPS outage from edge first on, with PPS_UNCERTAIN expected from the
  // holdover bound when the outage reaches it
  task automatic schedule_outage(input longint first, input longint edges);
    longint bound;
    outage_first[outage_count] = first;
    outage_edges[outage_count] = edges;
    outage_count++;
    bound = longint'(shadow[PPS_HOLDOVER[7:0]]) + 1;
    if (pps_uncertain_time < 0 && edges >= bound) begin
      pps_uncertain_time = pps_time_of(first - 1) + bound * pps_period * CROSSING_PS;
      uncertain_epoch = run_epoch;
    end
  endtask

  // PPS_COUNTER against the last PPS before the fetch, or the one before it
  // within a microsecond of an edge
  task automatic expect_pps_counter(input string label);
    logic [31:0] value;
    longint      edge_index;
    longint      expected;
    longint      earlier;
    reg_read(PPS_COUNTER, value);
    edge_index = floor_div(spi.last_fetch_time - pps_time_of(0), pps_period * CROSSING_PS);
    expected = expected_pps(edge_index * pps_period, count_base, 0);
    earlier = expected;
    if (spi.last_fetch_time - pps_time_of(edge_index) < US)
      earlier = expected_pps((edge_index - 1) * pps_period, count_base, 0);
    check(C_PPS_OUTAGE, value[15:0] == 16'(expected) || value[15:0] == 16'(earlier),
          $sformatf("%s: PPS_COUNTER %0d, expected %0d", label, value[15:0], expected));
  endtask

  task automatic expect_uncertain(input string label);
    logic [31:0] status;
    bit          expected;
    reg_read(RUN_STATUS, status);
    check(C_RUN_STATE, status[2:0] == 3'(RUNNING), $sformatf("%s: RUN_STATUS %08h, expected Running", label, status));
    if (pps_uncertain_time < 0 || spi.last_fetch_time < pps_uncertain_time - US) expected = 1'b0;
    else if (spi.last_fetch_time > pps_uncertain_time + US) expected = 1'b1;
    else return;
    check(C_PPS_OUTAGE, status[8] == expected,
          $sformatf("%s: RUN_STATUS %08h, PPS_UNCERTAIN expected %0d", label, status, expected));
  endtask

  task automatic test_ppsoutage();
    localparam int FIRST_EDGES  = 3;
    localparam int SECOND_EDGES = 100;
    longint first;
    longint second;

    trigger_enable = 32'h3;
    prescale = 32'd2;
    quiet_before_wrap();
    bring_up();
    reg_write(READ_OFFSET, 32'd4);
    reg_write(PPS_HOLDOVER, 32'd2);
    reg_write(RATE_CAP_W, 32'd1);

    // RESET_RUN and ARM, each a microsecond after a PPS
    @(posedge pps_in);
    #(US);
    command(RESET_RUN);
    @(posedge pps_in);
    #(US);
    command(ARM);

    // Counting from the next PPS, Running about 70 crossings later
    @(posedge pps_in);
    first = pps_count;
    check(C_PROGRESS, run_state == COUNTING, "ARM not taken before the PPS");
    schedule_outage(first + 2, FIRST_EDGES);
    command(ENABLE);
    expect_state(RUNNING, "after ENABLE");

    // Three edges held after PPS counter 1
    wait_until(pps_time_of(first + 2) + US);
    expect_pps_counter("first outage");
    expect_uncertain("first outage, before the holdover bound");
    wait_until(pps_uncertain_time + 2 * US);
    expect_uncertain("first outage, past the holdover bound");
    wait_until(pps_time_of(first + 2 + FIRST_EDGES) + 2 * US);
    expect_pps_counter("after the first outage");

    // A long outage, so that many seconds end in free-running wraps
    second = first + 2 + FIRST_EDGES + 4;
    schedule_outage(second, SECOND_EDGES);
    wait_until(pps_time_of(second) + US);
    expect_pps_counter("second outage");
    wait_until(pps_time_of(second + SECOND_EDGES / 2) + US);
    expect_pps_counter("second outage, half way");
    expect_uncertain("second outage, half way");
    wait_until(pps_time_of(second + SECOND_EDGES) + 2 * US);
    expect_pps_counter("after the second outage");
    expect_uncertain("after the second outage");
    wait_until(pps_time_of(second + SECOND_EDGES + 5));
    finish_test();
  endtask

  // Four-state check of the control outputs. Each output is sampled every
  // nanosecond once the reset of its own domain has been asserted and has
  // ended. The processing reset ends within a short run only in the Icarus
  // build, which shortens the reference hold (tb/fourstate/reference_hold.sv).
  task automatic test_fourstate();
    logic [10:0] unknown_now;
    logic [10:0] level;
    logic [10:0] previous;
    bit   [10:0] active;
    int          unknown [11];
    longint      first_unknown [11];
    int          changes [11];
    bit   [2:0]  asserted;
    bit          ctrl_up;
    bit          eth_up;
    bit          proc_up;
    bit          watch_floating;
    bit          done;
    longint      start;
    string       name;

    spi.four_state = 1'b1;
    watch_floating = plant_now("fourstate");
    for (int i = 0; i < 11; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      changes[i] = 0;
    end
    asserted = '0;
    ctrl_up = 1'b0;
    eth_up = 1'b0;
    proc_up = 1'b0;
    done = 1'b0;
    previous = 'x;

    fork
      begin
        while (!done) begin
          #(1000);

          // Reset releases, ignoring the unknown start before a reset is asserted
          asserted |= {rst_proc === 1'b1, dut.u_shell.readout.rst_eth === 1'b1, dut.u_shell.rst_ctrl === 1'b1};
          ctrl_up = ctrl_up || (asserted[0] && dut.u_shell.rst_ctrl === 1'b0);
          eth_up = eth_up || (asserted[1] && dut.u_shell.readout.rst_eth === 1'b0);
          proc_up = proc_up || (asserted[2] && rst_proc === 1'b0);

          active = {watch_floating && ctrl_up, {5{ctrl_up}}, {3{eth_up}}, ctrl_up, proc_up};
          level = {floating, spi_miso, host_irq, phy_reset_n, phy_mdio, phy_mdc, ^rgmii_txd, rgmii_tx_ctl,
                   rgmii_txc, busy_out, decision_out};
          // MISO floats while the port is deselected, so only x counts there
          for (int i = 0; i < 11; i++)
            unknown_now[i] = (i == 9) ? (level[i] === 1'bx) : (level[i] !== 1'b0 && level[i] !== 1'b1);
          for (int i = 0; i < 11; i++) begin
            if (active[i] && unknown_now[i]) begin
              if (unknown[i] == 0) first_unknown[i] = $time;
              unknown[i]++;
            end
            if (active[i] && level[i] !== previous[i]) changes[i]++;
          end
          previous = level;

          // No vectors are loaded, so decision words are dropped unscored
          queue_head = queue_tail;
        end
      end
      begin
        for (int i = 0; i < 20000 && !ctrl_up; i++) #(1000);
        start = $time;

        // MDIO read of PHY 1 register 2, one 25.6 us frame with a turnaround
        reg_write(16'h0039, 32'h1022_0000);

        // The link clocks have reset their domains by now and stop, to save time
        left_side.halted = 1'b1;
        right_side.halted = 1'b1;

        // A bad command sets host status bit 3, which raises the interrupt
        reg_write(IRQ_MASK, 32'h8);
        spi.bad_command(8'h03);
        reg_write(PHY_CONTROL, 32'h0);
        expect_register(ID, 32'hFFFF_FFFF, 32'h4C31_5402, "ID");
        check(C_FOUR_STATE, spi_miso === 1'bz, "MISO driven while deselected");

        for (int i = 0; i < 50000 && !proc_up; i++) #(1000);
        wait_until(start + 30 * US);
        done = 1'b1;
      end
    join

    check(C_FOUR_STATE, ctrl_up, "control reset never ended");
    check(C_FOUR_STATE, eth_up, "Ethernet reset never ended");
    check(C_FOUR_STATE, proc_up, "processing reset never ended");
    for (int i = 0; i < 11; i++) begin
      case (i)
        0: name = "decision_out";
        1: name = "busy_out";
        2: name = "rgmii_txc";
        3: name = "rgmii_tx_ctl";
        4: name = "rgmii_txd";
        5: name = "phy_mdc";
        6: name = "phy_mdio";
        7: name = "phy_reset_n";
        8: name = "host_irq";
        9: name = "spi_miso";
        default: name = "floating";
      endcase
      if (i < 10 || watch_floating)
        check(C_FOUR_STATE, unknown[i] == 0, $sformatf("%s unknown in %0d samples after its domain reset ended, first at %0d ns",
                                                       name, unknown[i], first_unknown[i] / 1000));
      if (i < 10) $display("info: %s changed %0d times", name, changes[i]);
    end
    check(C_FOUR_STATE, changes[0] > 0, "decision_out never changed after the processing reset");
    check(C_FOUR_STATE, changes[5] > 0 && changes[6] > 0, "MDC or MDIO never changed");
    check(C_FOUR_STATE, changes[8] > 0, "host_irq never changed");
    check(C_FOUR_STATE, !spi.miso_unknown, "MISO unknown while selected");
    finish_spi_only();
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("vectors=%s", vectors)) ;
    if ($value$plusargs("plant=%s", plant)) ;
    if ($value$plusargs("timeout_us=%d", timeout_us)) ;
    plant_fcs = (plant == "fcs");
    if (plant_fcs) planted = 1'b1;
    $display("test %s, variant K=%0d S=%0d TWO_ELECTRON=%0d", test, K, S, TWO_ELECTRON);
    self_test();
    if (test == "clockstop" || test == "scalerreset" || test == "ppsoutage") pps_period = 96;
    if (test != "spi" && test != "fourstate") load_vectors();
    if (test == "basic") test_basic();
    else if (test == "spi") test_spi();
    else if (test == "linkerr") test_linkerr();
    else if (test == "runstate") test_runstate();
    else if (test == "ratecap") test_ratecap();
    else if (test == "resets") test_resets();
    else if (test == "outage") test_outage();
    else if (test == "skew") test_skew();
    else if (test == "host") test_host();
    else if (test == "linkup") test_linkup();
    else if (test == "clockstop") test_clockstop();
    else if (test == "forcewindow") test_forcewindow();
    else if (test == "scalerreset") test_scalerreset();
    else if (test == "resetrun") test_resetrun();
    else if (test == "ppsoutage") test_ppsoutage();
    else if (test == "fourstate") test_fourstate();
    else begin
      $display("FAIL unknown test %s", test);
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  initial begin
    forever begin
      #(100 * US);
      $display("at %0d us: %0d decision words, %0d accepts, %0d datagrams", $time / US, words_seen,
               accept_count, rgmii.frames);
      $fflush();
    end
  end

  initial begin
    #(longint'(timeout_us) * US);
    $display("FAIL time-out after %0d us in test %s", timeout_us, test);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
