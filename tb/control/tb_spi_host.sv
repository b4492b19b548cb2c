// SPI host port of l1t_control at 8 MHz, SCLK phase swept against ctrl_clk
`timescale 1ns / 1ps

module tb_spi_host;

  localparam realtime SCLK_HALF = 62.5;

  logic ctrl_clk = 1'b0;
  logic rst_ctrl = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_enable;
  logic host_irq;
  logic phy_mdc;
  logic phy_mdio_out;
  logic phy_mdio_enable;
  logic phy_reset_n;
  logic phy_mdio_in;
  logic busy_out;
  logic pps_in = 1'b0;
  logic ref_10mhz = 1'b0;
  logic ref_running = 1'b1;
  logic proc_pll_locked = 1'b1;
  logic left_reset_request;
  logic right_reset_request;
  logic proc_reset_request;
  logic eth_reset_request;
  logic [15:0] scan_dwell;
  logic [6:0]  scan_step;
  logic [4:0]  error_limit;
  logic [23:0] pps_period;
  logic left_clock_stopped;
  logic right_clock_stopped;
  logic left_clock_alive = 1'b0;
  logic right_clock_alive = 1'b0;
  logic [33:0] link_up = '0;
  logic [2:0]  receiver_state = 3'd0;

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
  logic        scaler_response_toggle = 1'b0;
  logic [31:0] scaler_response_data = '0;
  logic        proc_reset_seen = 1'b0;
  logic        proc_in_reset;

  logic        host_lin_write;
  logic        host_map_write;
  logic        host_read;
  logic        host_read_map;
  logic [14:0] host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data;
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

  int passed = 0;
  int failed = 0;

  l1t_control #(.REFERENCE_HOLD_CYCLES(256)) dut (
    .ctrl_clk, .rst_ctrl, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable,
    .host_irq, .phy_mdc, .phy_mdio_out, .phy_mdio_enable, .phy_mdio_in, .phy_reset_n,
    .busy_out, .pps_in, .ref_10mhz, .proc_pll_locked, .left_reset_request,
    .right_reset_request, .proc_reset_request, .eth_reset_request, .scan_dwell, .scan_step,
    .error_limit, .pps_period, .left_clock_stopped, .right_clock_stopped, .left_clock_alive,
    .right_clock_alive,
    .left_link_state ({24{receiver_state}}), .left_link_tap ({24{7'd64}}), .left_link_offset ({24{4'd5}}),
    .right_link_state ({10{receiver_state}}), .right_link_tap ({10{7'd33}}), .right_link_offset ({10{4'd9}}),
    .link_up, .trigger_enable, .cluster_prescale, .random_divider, .random_seed, .random_match,
    .dead_time, .rate_cap_n, .rate_cap_w, .read_offset, .link_enable, .cluster_threshold,
    .electron_threshold, .hit_threshold, .ring_count_threshold, .ring_block_threshold,
    .run_running, .run_counting, .load_toggle, .load_kind, .load_pps, .load_events,
    .pps_uncertain, .force_trigger, .rate_cap_clear, .scaler_request_toggle, .scaler_index,
    .scaler_response_toggle, .scaler_response_data, .proc_in_reset, .proc_reset_seen,
    .accept_seen (1'b0), .reset_run_seen (1'b0), .scaler_response_refused (1'b0),
    .processing_busy_status (5'b00000),
    .link_phase_seen ({34{7'd77}}),
    .link_phase_flag_seen ('1), .core_config_seen (32'h4C01_2008),
    .host_lin_write, .host_map_write, .host_read, .host_read_map, .host_address,
    .host_write_data, .host_read_data, .src_mac, .dst_mac, .src_ip, .dst_ip, .udp_ports,
    .eth_enable, .derand_busy_events, .reset_run, .spy_control, .spy_start, .spy_read,
    .spy_address, .spy_read_data, .spy_status (32'h0000_2A02), .spy_finished (1'b0), .lost_events (16'd7)
  );

  // clocks and sources
  always #10 ctrl_clk = ~ctrl_clk;
  always #50 if (ref_running) ref_10mhz = ~ref_10mhz;
  always #53.3 left_clock_alive = ~left_clock_alive;
  always #53.3 right_clock_alive = ~right_clock_alive;

  // receivers come UP once both link clocks have been seen
  always @(posedge ctrl_clk) begin
    if (!rst_ctrl && !left_clock_stopped && !right_clock_stopped && receiver_state == 3'd0) begin
      link_up        <= '1;
      receiver_state <= 3'd3;
    end
  end

  // processing-side scaler answer, about 20 ctrl cycles late
  always @(scaler_request_toggle) begin
    if (!rst_ctrl) begin
      repeat (20) @(posedge ctrl_clk);
      scaler_response_data   <= 32'h5CA1_0000 | 32'(scaler_index);
      scaler_response_toggle <= scaler_request_toggle;
    end
  end

  // Spy data comes 4 ctrl cycles after the read pulse. Table data comes 7 cycles
  // after it, 6 in the core and one in the shell's read data register.
  logic [31:0] spy_pipe [4];
  logic [31:0] table_pipe [7];
  logic [31:0] tables [65536];
  int          table_writes = 0;
  int          last_table_write = -100;
  int          closest_table_writes = 1000;
  int          cycle = 0;
  int          force_pulses = 0;

  initial for (int i = 0; i < 65536; i++) tables[i] = '0;

  always @(posedge ctrl_clk) begin
    cycle <= cycle + 1;
    if (force_trigger) force_pulses++;
    spy_pipe[0]   <= spy_read ? 32'h5B00_0000 | 32'(spy_address) : 32'hDEAD_0000;
    table_pipe[0] <= host_read ? tables[{host_read_map, host_address}] : 32'hDEAD_0001;
    for (int i = 1; i < 4; i++) spy_pipe[i] <= spy_pipe[i-1];
    for (int i = 1; i < 7; i++) table_pipe[i] <= table_pipe[i-1];
    if (host_lin_write || host_map_write) begin
      tables[{host_map_write, host_address}] = host_write_data;
      table_writes++;
      if (cycle - last_table_write < closest_table_writes)
        closest_table_writes = cycle - last_table_write;
      last_table_write = cycle;
    end
  end

  assign spy_read_data  = spy_pipe[3];
  assign host_read_data = table_pipe[6];

  // PHY model: records what the master drives and answers reads with 0xBEEF
  logic        phy_driving = 1'b0;
  logic        phy_read = 1'b0;
  logic        phy_bit = 1'b1;
  logic [63:0] phy_seen = '0;
  int          phy_edges = -1;

  assign phy_mdio_in = phy_driving ? phy_bit : (phy_mdio_enable ? phy_mdio_out : 1'b1);

  always @(posedge phy_mdc) begin
    if (phy_edges < 0 && phy_mdio_enable) phy_edges = 0;
    if (phy_edges >= 0 && phy_edges < 64) begin
      phy_seen = {phy_seen[62:0], phy_mdio_in};
      phy_edges++;
      if (phy_edges == 36) phy_read = phy_seen[3:0] == 4'b0110;
      #(20.0);
      phy_driving = phy_read && phy_edges >= 47 && phy_edges <= 63;
      phy_bit     = phy_edges == 47 ? 1'b0 : 1'((16'hBEEF >> (63 - phy_edges)) & 16'd1);
    end
  end

  // SPI master, mode 0, MISO sampled on the rising edge
  task automatic spi_bits(input int count, input logic [63:0] data_out,
                          output logic [63:0] data_in);
    data_in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = data_out[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (spi_miso_enable !== 1'b1) data_in[i] = 1'bx;
      else                          data_in[i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic frame_start(input realtime offset);
    @(posedge ctrl_clk);
    #(offset);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
  endtask

  task automatic frame_end;
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250.0);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data,
                           input realtime offset = 0.0);
    logic [63:0] unused_in;
    frame_start(offset);
    spi_bits(24, {40'd0, 8'h01, address}, unused_in);
    spi_bits(32, {32'd0, data}, unused_in);
    frame_end();
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data,
                          input realtime offset = 0.0);
    logic [63:0] bits_in;
    frame_start(offset);
    spi_bits(32, {32'd0, 8'h02, address, 8'h00}, bits_in);
    spi_bits(32, 64'd0, bits_in);
    data = bits_in[31:0];
    frame_end();
  endtask

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic expect_read(input string name, input logic [15:0] address,
                             input logic [31:0] expected, input realtime offset = 0.0);
    logic [31:0] value;
    spi_read(address, value, offset);
    if (value === expected) begin
      passed++;
      $display("PASS: %s (0x%08h)", name, value);
    end else begin
      failed++;
      $display("FAIL: %s (read 0x%08h, expected 0x%08h)", name, value, expected);
    end
  endtask

  // RW registers: address, used bits, two patterns, reset value. Registers
  // that only hold a range (RATE_CAP_N, DERAND_BUSY_EVENTS, LINK_ERROR_LIMIT)
  // get values inside it, and the others get their unused bits set as well.
  localparam int RW_REGISTERS = 34;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] used;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] reset;
  } rw_register_t;

  function automatic rw_register_t rw_register(input int index);
    case (index)
      0:  return {16'h0005, 32'h0000_000F, 32'hEE06_4C8C, 32'h11F9_B373, 32'h0000_0000};
      1:  return {16'h0008, 32'h0000_001F, 32'h0D99_55C4, 32'hF266_AA3B, 32'h0000_0000};
      2:  return {16'h0010, 32'h0000_000F, 32'hCB48_3BEE, 32'h34B7_C411, 32'h0000_0000};
      3:  return {16'h0011, 32'h0000_FFFF, 32'h35F5_9324, 32'hCA0A_6CDB, 32'h0000_03E8};
      4:  return {16'h0012, 32'h0000_FFFF, 32'h6406_1A44, 32'h9BF9_E5BB, 32'h0000_0001};
      5:  return {16'h0013, 32'hFFFF_FFFF, 32'hBDCD_7F71, 32'h4232_808E, 32'h0000_0001};
      6:  return {16'h0014, 32'h0000_01FF, 32'h78F2_2733, 32'h870D_D8CC, 32'h0000_0001};
      7:  return {16'h0015, 32'h0000_FFFF, 32'h796F_AE99, 32'h8690_5166, 32'h0000_0005};
      8:  return {16'h0016, 32'h0000_003F, 32'h0000_0015, 32'h0000_000A, 32'h0000_0020};
      9:  return {16'h0017, 32'h00FF_FFFF, 32'h9A34_576E, 32'h65CB_A891, 32'h0000_0FA0};
      10: return {16'h0018, 32'h0000_001F, 32'h0000_0015, 32'h0000_000A, 32'h0000_0014};
      11: return {16'h0019, 32'h00FF_FFF8, 32'h74E8_FB00, 32'h8B17_04FF, 32'h0098_9680};
      12: return {16'h001A, 32'h0000_FFFF, 32'h3AD0_E199, 32'hC52F_1E66, 32'h0000_2710};
      13: return {16'h001B, 32'h0000_0007, 32'hA20C_ECC5, 32'h5DF3_133A, 32'h0000_0001};
      14: return {16'h001C, 32'hFFFF_FFFF, 32'h550D_84B5, 32'hAAF2_7B4A, 32'hFFFF_FFFF};
      15: return {16'h001D, 32'h0000_0003, 32'hEA29_D7CE, 32'h15D6_2831, 32'h0000_0003};
      16: return {16'h001E, 32'h0000_001F, 32'h0000_000D, 32'h0000_0006, 32'h0000_0003};
      17: return {16'h001F, 32'h007F_FFFF, 32'h227F_87DE, 32'hDD85_7821, 32'h0001_1000};
      18: return {16'h0020, 32'h0000_1FFF, 32'h0DAA_6E8C, 32'hF255_9173, 32'h0000_0040};
      19: return {16'h0021, 32'h0000_1FFF, 32'h2B73_98AC, 32'hD48C_6753, 32'h0000_0080};
      20: return {16'h0022, 32'h0000_03FF, 32'h4CEC_1253, 32'hB313_EDAC, 32'h0000_0008};
      21: return {16'h0023, 32'h0000_003F, 32'h6BEB_2649, 32'h9414_D9B6, 32'h0000_0002};
      22: return {16'h0024, 32'h0000_003F, 32'h82E5_5B36, 32'h7D1A_A4C9, 32'h0000_0006};
      23: return {16'h0030, 32'h0000_FFFF, 32'h0B12_CC13, 32'hF4ED_33EC, 32'h0000_0000};
      24: return {16'h0031, 32'hFFFF_FFFF, 32'h8F79_97AC, 32'h7086_6853, 32'h0000_0000};
      25: return {16'h0032, 32'h0000_FFFF, 32'hDBA9_1CD5, 32'h2456_E32A, 32'h0000_FFFF};
      26: return {16'h0033, 32'hFFFF_FFFF, 32'h6FC1_FD0B, 32'h903E_02F4, 32'hFFFF_FFFF};
      27: return {16'h0034, 32'hFFFF_FFFF, 32'h37E8_A7EF, 32'hC817_5810, 32'h0000_0000};
      28: return {16'h0035, 32'hFFFF_FFFF, 32'h9060_BBAA, 32'h6F9F_4455, 32'h0000_0000};
      29: return {16'h0036, 32'hFFFF_FFFF, 32'h4040_66F0, 32'hBFBF_990F, 32'hC350_C350};
      30: return {16'h0037, 32'h0000_0001, 32'hC9F9_8C81, 32'h3606_737E, 32'h0000_0000};
      31: return {16'h0038, 32'h0000_0001, 32'h4C1A_4356, 32'hB3E5_BCA9, 32'h0000_0001};
      32: return {16'h0039, 32'h13FF_FFFF, 32'h9B30_FDA2, 32'h64CF_025D, 32'h0000_0000};
      default: return {16'h0040, 32'h0000_01FF, 32'hA5C3_E12A, 32'h5A3C_1015, 32'h0000_0000};
    endcase
  endfunction

  // MDIO_COMMAND starts a frame on every write, so each write waits for its frame
  task automatic wait_mdio_idle;
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      spi_read(16'h003A, status);
      polls++;
    end while (status[31] !== 1'b0 && polls < 20);
    check("MDIO frame of the register test ends", status[31] === 1'b0);
  endtask

  // Every register is written before any is read back, so a write that lands
  // on a second address shows up in that register's read.
  task automatic sweep_rw_registers(input string name, input int which);
    rw_register_t entry;
    logic [31:0] written, value;
    int errors;
    for (int i = 0; i < RW_REGISTERS; i++) begin
      entry = rw_register(i);
      written = which == 0 ? entry.first : which == 1 ? entry.second : entry.reset;
      spi_write(entry.address, written, 0.7 * i);
      if (entry.address == 16'h0039) wait_mdio_idle();
    end
    errors = 0;
    for (int i = 0; i < RW_REGISTERS; i++) begin
      entry = rw_register(i);
      written = which == 0 ? entry.first : which == 1 ? entry.second : entry.reset;
      spi_read(entry.address, value, 0.3 * i);
      if (value !== (written & entry.used)) begin
        errors++;
        $display("  register 0x%04h: wrote 0x%08h, read 0x%08h, expected 0x%08h",
                 entry.address, written, value, written & entry.used);
      end
    end
    check($sformatf("%0d RW registers read back %s", RW_REGISTERS, name), errors == 0);
  endtask

  // PPS_PERIOD write, read back and value at the processing port
  task automatic pps_period_write(input logic [31:0] written, input logic [23:0] expected);
    spi_write(16'h0019, written);
    expect_read($sformatf("PPS_PERIOD write of 0x%08h reads back 0x%06h", written, expected),
                16'h0019, {8'd0, expected});
    check($sformatf("PPS_PERIOD write of 0x%08h gives 0x%06h at the processing port", written, expected),
          pps_period === expected);
  endtask

  // Nothing leaves the control domain while it is in reset: from the first
  // edge that sees the reset, no host strobe, table or spy access, command or
  // MDIO frame, MISO low, busy high and every other domain held in reset.
  int ctrl_quiet_violations = 0;
  int strobes_seen = 0;

  always @(posedge ctrl_clk) begin : ctrl_quiet_watch
    logic rst_before;
    if (rst_before && (dut.spi.write_strobe || dut.spi.read_strobe || dut.spi.bad_command ||
                       host_lin_write || host_map_write || host_read || spy_read || force_trigger ||
                       spy_start || rate_cap_clear || reset_run || phy_mdio_enable || spi_miso ||
                       host_irq || !busy_out ||
                       {left_reset_request, right_reset_request, proc_reset_request, eth_reset_request} != 4'hF))
      ctrl_quiet_violations++;
    if (dut.spi.write_strobe || dut.spi.read_strobe || dut.spi.bad_command) strobes_seen++;
    rst_before = rst_ctrl;
  end

  // A frame whose CS_N is first seen low in the first control cycle after a
  // control reset, with CS_N lowered two cycles before the release
  task automatic first_cycle_frame(input bit write, input logic [31:0] data, output logic [31:0] read_value,
                                   output bit timed);
    logic [63:0] bits_in;
    logic        high_at_release, low_after;
    @(posedge ctrl_clk);
    rst_ctrl <= 1'b1;
    repeat (10) @(posedge ctrl_clk);
    #(1.0);
    spi_cs_n = 1'b0;
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    high_at_release = dut.spi.cs_n_synced;
    rst_ctrl <= 1'b0;
    @(posedge ctrl_clk);
    low_after = !dut.spi.cs_n_synced;
    timed = high_at_release === 1'b1 && low_after === 1'b1 && rst_ctrl === 1'b0;
    #(SCLK_HALF);
    if (write) begin
      spi_bits(24, {40'd0, 8'h01, 16'h0010}, bits_in);
      spi_bits(32, {32'd0, data}, bits_in);
    end else begin
      spi_bits(32, {32'd0, 8'h02, 16'h0000, 8'h00}, bits_in);
      spi_bits(32, 64'd0, bits_in);
    end
    read_value = bits_in[31:0];
    frame_end();
  endtask

  logic [31:0] value;
  logic [63:0] bits_in;
  int          sweep_failures;
  realtime     loss_time;
  realtime     busy_time;

  initial begin
    repeat (10) @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    repeat (10) @(posedge ctrl_clk);

    check("no unknown control output after reset",
          !$isunknown({spi_miso, spi_miso_enable, host_irq, phy_mdc, phy_mdio_out, phy_mdio_enable,
                       phy_reset_n, busy_out, left_reset_request, right_reset_request,
                       proc_reset_request, eth_reset_request, left_clock_stopped,
                       right_clock_stopped, host_lin_write, host_map_write, host_read, spy_read,
                       spy_start, reset_run, force_trigger, rate_cap_clear, run_running,
                       load_toggle}));

    // reset values and identification
    expect_read("ID", 16'h0000, 32'h4C31_5402);
    expect_read("CORE_CONFIG", 16'h0001, 32'h4C01_2008);
    expect_read("TRIGGER_ENABLE reset value", 16'h0010, 32'd0);
    expect_read("CLUSTER_PRESCALE reset value", 16'h0011, 32'd1000);
    expect_read("RANDOM_DIVIDER reset value", 16'h0012, 32'd1);
    expect_read("RANDOM_SEED reset value", 16'h0013, 32'd1);
    expect_read("RANDOM_MATCH reset value", 16'h0014, 32'd1);
    expect_read("DEAD_TIME reset value", 16'h0015, 32'd5);
    expect_read("RATE_CAP_N reset value", 16'h0016, 32'd32);
    expect_read("RATE_CAP_W reset value", 16'h0017, 32'd4000);
    expect_read("DERAND_BUSY_EVENTS reset value", 16'h0018, 32'd20);
    expect_read("PPS_PERIOD reset value", 16'h0019, 32'd10000000);
    expect_read("PPS_HOLDOVER reset value", 16'h001A, 32'd10000);
    expect_read("READ_OFFSET reset value", 16'h001B, 32'd1);
    expect_read("LINK_ENABLE_LOW reset value", 16'h001C, 32'hFFFF_FFFF);
    expect_read("LINK_ENABLE_HIGH reset value", 16'h001D, 32'd3);
    expect_read("LINK_ERROR_LIMIT reset value", 16'h001E, 32'd3);
    expect_read("CLUSTER_THRESHOLD reset value", 16'h0020, 32'd64);
    expect_read("ELECTRON_THRESHOLD reset value", 16'h0021, 32'd128);
    expect_read("HIT_THRESHOLD reset value", 16'h0022, 32'd8);
    expect_read("RING_COUNT_THRESHOLD reset value", 16'h0023, 32'd2);
    expect_read("RING_BLOCK_THRESHOLD reset value", 16'h0024, 32'd6);
    check("trigger reset values at the processing port",
          cluster_prescale == 16'd1000 && random_match == 9'd1 && rate_cap_n == 6'd32 &&
          rate_cap_w == 24'd4000);
    expect_read("SCAN_CONTROL reset value", 16'h001F, 32'h0001_1000);
    expect_read("UDP_PORTS reset value", 16'h0036, 32'hC350_C350);
    expect_read("PHY_CONTROL reset value", 16'h0038, 32'd1);
    check("PHY held in reset", phy_reset_n == 1'b0);
    expect_read("LOST_EVENTS", 16'h000B, 32'd7);
    expect_read("SPY_STATUS", 16'h0041, 32'h0000_2A02);
    expect_read("LINK_STATUS of a tower link", 16'h0080 + 16'd5,
                {3'd0, 4'd5, 7'd64, 7'd31, 7'd77, 1'b1, 3'd3});
    expect_read("LINK_STATUS of a tile link", 16'h0080 + 16'd33,
                {3'd0, 4'd9, 7'd33, 7'd31, 7'd77, 1'b1, 3'd3});
    expect_read("unused address reads 0", 16'h0050, 32'd0);

    // every RW register with two patterns, then back to its reset value
    sweep_rw_registers("with the first pattern", 0);
    sweep_rw_registers("with the inverted pattern", 1);
    sweep_rw_registers("after writing the reset values", 2);

    // PPS_PERIOD rounds down to a multiple of eight, at least eight
    pps_period_write(32'h00FF_FFFF, 24'hFF_FFF8);
    pps_period_write(32'h0000_0000, 24'h00_0008);
    pps_period_write(32'h0000_0017, 24'h00_0010);
    pps_period_write(32'h0000_0005, 24'h00_0008);
    pps_period_write(32'h0000_0007, 24'h00_0008);
    pps_period_write(32'hC30F_4247, 24'h0F_4240);
    pps_period_write(32'h0000_0008, 24'h00_0008);

    // margin (12 D - 77) mod 96 follows D
    spi_write(16'h001B, 32'd7);
    expect_read("READ_OFFSET of 7 reads back 7", 16'h001B, 32'd7);
    check("READ_OFFSET of 7 at the processing port", read_offset == 3'd7);
    expect_read("LINK_STATUS margin 7 with D = 7", 16'h0080 + 16'd5, {3'd0, 4'd5, 7'd64, 7'd7, 7'd77, 1'b1, 3'd3});
    spi_write(16'h001B, 32'hFFFF_FFFC);
    expect_read("READ_OFFSET keeps bits 2:0", 16'h001B, 32'd4);
    check("READ_OFFSET of 4 at the processing port", read_offset == 3'd4);
    expect_read("LINK_STATUS margin 67 with D = 4", 16'h0080 + 16'd33, {3'd0, 4'd9, 7'd33, 7'd67, 7'd77, 1'b1, 3'd3});
    spi_write(16'h001B, 32'd1);
    expect_read("LINK_STATUS margin 31 with D = 1 again", 16'h0080 + 16'd5,
                {3'd0, 4'd5, 7'd64, 7'd31, 7'd77, 1'b1, 3'd3});
    check("register test leaves the PHY in reset", phy_reset_n == 1'b0);

    // write and read back with the SCLK phase swept over one ctrl_clk period
    sweep_failures = 0;
    for (int step = 0; step < 40; step++) begin
      logic [31:0] pattern;
      pattern = 32'hA5C3_0F00 ^ (32'h0101_0101 * step) ^ {step[7:0], 24'h0};
      spi_write(16'h0013, pattern, 0.5 * step);
      spi_read(16'h0013, value, 0.5 * step + 0.25);
      if (value !== pattern) begin
        sweep_failures++;
        $display("  phase %0.2f ns: wrote 0x%08h, read 0x%08h", 0.5 * step, pattern, value);
      end
    end
    check("40 SCLK phases, write and read back at 8 MHz", sweep_failures == 0);
    check("seed reaches the processing port", random_seed == (32'hA5C3_0F00 ^
                                                 (32'h0101_0101 * 39) ^ {8'd39, 24'h0}));

    // burst write with auto-increment
    frame_start(3.0);
    spi_bits(24, {40'd0, 8'h01, 16'h0030}, bits_in);
    spi_bits(32, {32'd0, 32'h0000_0A0B}, bits_in);
    spi_bits(32, {32'd0, 32'h0C0D_0E0F}, bits_in);
    spi_bits(32, {32'd0, 32'h0000_1122}, bits_in);
    spi_bits(32, {32'd0, 32'h3344_5566}, bits_in);
    frame_end();
    check("burst write reaches four registers",
          src_mac == 48'h0A0B_0C0D_0E0F && dst_mac == 48'h1122_3344_5566);
    expect_read("burst word 3 read back", 16'h0032, 32'h0000_1122);

    // frame cut short
    frame_start(7.0);
    spi_bits(24, {40'd0, 8'h01, 16'h0035}, bits_in);
    spi_bits(20, {44'd0, 20'hFFFFF}, bits_in);
    frame_end();
    expect_read("cut write word is dropped", 16'h0035, 32'd0);

    // bad command
    frame_start(11.0);
    spi_bits(24, {40'd0, 8'h5A, 16'h0034}, bits_in);
    spi_bits(32, {32'd0, 32'hFFFF_FFFF}, bits_in);
    frame_end();
    expect_read("bad command writes nothing", 16'h0034, 32'd0);
    expect_read("bad command sets HOST_STATUS bit 3", 16'h0006, 32'h8);
    spi_write(16'h0006, 32'h8);
    expect_read("HOST_STATUS cleared by writing 1", 16'h0006, 32'h0);

    // MISO after the read word and outside frames
    frame_start(5.0);
    spi_bits(32, {32'd0, 8'h02, 16'h0000, 8'h00}, bits_in);
    check("MISO low during the dummy byte", bits_in[7:0] == 8'h00);
    spi_bits(32, 64'd0, bits_in);
    check("read word on MISO", bits_in[31:0] == 32'h4C31_5402);
    spi_bits(8, 64'd0, bits_in);
    check("MISO low after the 32nd bit", bits_in[7:0] == 8'h00);
    frame_end();
    #(100.0);
    check("MISO released while CS_N is high", spi_miso_enable == 1'b0);

    // scaler, spy and table reads
    expect_read("scaler read through the processing domain", 16'h0100 + 16'd14,
                32'h5CA1_000E, 13.0);
    expect_read("spy read, data 4 cycles late", 16'h1000 + 16'h123, 32'h5B00_0123, 17.0);
    spi_write(16'h4000 + 16'h0105, 32'h0123_0045);
    spi_write(16'h4000 + 16'h0106, 32'h0067_0089);
    spi_write(16'hE000 + 16'h0040, 32'h8F8E_8D8C);
    check("table writes go to the core port", table_writes == 3);
    check("table writes spaced by 8 cycles or more", closest_table_writes >= 8);
    expect_read("linearization read back", 16'h4105, 32'h0123_0045);
    expect_read("map read back", 16'hE040, 32'h8F8E_8D8C);

    // scaler read refused while the processing domain is in reset
    proc_reset_seen = 1'b1;
    repeat (3) @(posedge ctrl_clk);
    check("processing reset seen from the processing domain", proc_in_reset == 1'b1);
    expect_read("scaler read in processing reset returns 0", 16'h0100, 32'd0);
    expect_read("scaler read in processing reset sets REFUSED", 16'h0006, 32'h1);
    spi_write(16'h0006, 32'hF);
    spi_write(16'h0002, 32'h20);
    check("FORCE refused in processing reset", force_pulses == 0);
    expect_read("refused FORCE sets REFUSED", 16'h0006, 32'h1);
    spi_write(16'h0006, 32'hF);
    proc_reset_seen = 1'b0;

    // run to Running, then Running-only refusals
    repeat (300) @(posedge ctrl_clk);
    expect_read("all healthy", 16'h0003, 32'h0000_0800);
    spi_write(16'h0002, 32'h3);
    @(posedge ctrl_clk) pps_in = 1'b1;
    repeat (20) @(posedge ctrl_clk);
    pps_in = 1'b0;
    spi_write(16'h0002, 32'h4);
    expect_read("RUN_STATUS shows Running", 16'h0003, 32'h0000_0884);
    check("busy pin low in Running", busy_out == 1'b0);
    spi_write(16'h0016, 32'd7);
    expect_read("RATE_CAP_N write refused in Running", 16'h0016, 32'd32);
    spi_write(16'h0019, 32'd4000);
    expect_read("PPS_PERIOD write refused in Running", 16'h0019, 32'd8);
    check("PPS_PERIOD at the processing port unchanged in Running", pps_period == 24'd8);
    spi_write(16'h4000 + 16'h0105, 32'h0);
    check("table write refused in Running", table_writes == 3);
    expect_read("REFUSED_RUNNING set", 16'h0006, 32'h2);
    spi_write(16'h0002, 32'h2);
    expect_read("ARM in Running sets COMMAND_IGNORED", 16'h0006, 32'h6);
    expect_read("table read allowed in Running", 16'h4106, 32'h0067_0089);
    spi_write(16'h0002, 32'h20);
    check("FORCE taken once the processing domain is out of reset", force_pulses == 1);

    // MDIO write and read
    spi_write(16'h0038, 32'h0);
    check("PHY reset released by PHY_CONTROL", phy_reset_n == 1'b1);
    phy_edges = -1;
    spi_write(16'h0039, {3'd0, 1'b0, 2'd0, 5'd3, 5'd9, 16'hA55A});
    // read data still holds the answer to the register test's read frame
    expect_read("MDIO busy during a frame", 16'h003A, 32'h8000_BEEF);
    wait (phy_edges == 64);
    check("MDIO write frame", phy_seen == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10,
                                           16'hA55A});
    repeat (40) @(posedge ctrl_clk);
    phy_edges = -1;
    spi_write(16'h0039, {3'd0, 1'b1, 2'd0, 5'd1, 5'd2, 16'h0000});
    wait (phy_edges == 64);
    check("MDIO read frame header", phy_seen[63:28] == {32'hFFFF_FFFF, 2'b01, 2'b10} &&
          phy_seen[27:18] == {5'd1, 5'd2});
    repeat (40) @(posedge ctrl_clk);
    expect_read("MDIO read data", 16'h003A, 32'h0000_BEEF);

    // interrupt
    spi_write(16'h0008, 32'h8);
    repeat (3) @(posedge ctrl_clk);
    check("host_irq on host status set", host_irq == 1'b1);
    spi_write(16'h0007, 32'h1F);
    repeat (3) @(posedge ctrl_clk);
    check("host_irq cleared", host_irq == 1'b0);

    // reference loss raises busy within 1 us
    @(posedge ref_10mhz);
    ref_running = 1'b0;
    loss_time = $realtime;
    wait (busy_out == 1'b1);
    busy_time = $realtime;
    $display("  busy %0.1f ns after the last reference edge", busy_time - loss_time);
    check("busy within 1 us of a reference loss", busy_time - loss_time < 1000.0);
    repeat (5) @(posedge ctrl_clk);
    check("reference loss requests a processing reset", proc_reset_request == 1'b1);
    expect_read("reference loss gives Holding", 16'h0003, 32'h0000_06C5);

    // control reset in the middle of a write frame, released while the
    // frame goes on with bits that would read as a write of TRIGGER_ENABLE
    ref_running = 1'b1;
    repeat (100) @(posedge ctrl_clk);
    spi_write(16'h0011, 32'd77);
    ctrl_quiet_violations = 0;
    frame_start(0.0);
    spi_bits(8, 64'h01, bits_in);
    @(posedge ctrl_clk);
    rst_ctrl <= 1'b1;
    spi_bits(8, 64'hFF, bits_in);
    check("MISO low while CS_N is low in a control reset", spi_miso_enable === 1'b1 && spi_miso === 1'b0);
    @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    strobes_seen = 0;
    spi_bits(56, {8'd0, 8'h01, 16'h0010, 32'h0000_000F}, bits_in);
    frame_end();
    check($sformatf("a frame cut by a control reset is ignored after the release (%0d strobes)", strobes_seen),
          strobes_seen == 0);
    check("nothing left the control domain and every domain was held in its reset",
          ctrl_quiet_violations == 0);
    expect_read("TRIGGER_ENABLE untouched by the rest of that frame", 16'h0010, 32'd0);
    expect_read("CLUSTER_PRESCALE back at its reset value after the control reset", 16'h0011, 32'd1000);
    expect_read("HOST_STATUS clear after the control reset", 16'h0006, 32'd0);

    // frames in the first control cycle after a control reset
    begin
      logic [31:0] read_value;
      bit          timed;
      first_cycle_frame(1'b1, 32'h0000_0005, read_value, timed);
      check("write frame started in the first control cycle after a reset", timed);
      expect_read("that write is taken", 16'h0010, 32'h5);
      first_cycle_frame(1'b0, 32'h0, read_value, timed);
      check("read frame started in the first control cycle after a reset", timed);
      check($sformatf("that read returns ID (0x%08h)", read_value), read_value === 32'h4C31_5402);
    end

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
