// Spy-done interrupt after back-to-back recordings, control and readout joined
`timescale 1ps / 1ps

module tb_spy_done;

  localparam int SCLK_HALF = 62_500;
  localparam int SHIFT     = 27_700;

  localparam logic [15:0] RUN_COMMAND = 16'h0002;
  localparam logic [15:0] IRQ_STATUS  = 16'h0007;
  localparam logic [15:0] IRQ_MASK    = 16'h0008;
  localparam logic [15:0] SPY_CONTROL = 16'h0040;
  localparam logic [15:0] SPY_STATUS  = 16'h0041;

  localparam int RECORDINGS = 8;

  int lengths [RECORDINGS] = '{1, 1, 2, 4, 1, 16, 1, 3};

  // clocks
  logic ctrl_clk = 1'b0;
  logic proc_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic eth_clk90 = 1'b0;

  always #10_000 ctrl_clk = ~ctrl_clk;
  always #4_167 proc_clk = ~proc_clk;
  always #4_000 eth_clk = ~eth_clk;
  initial begin
    #2_000;
    forever #4_000 eth_clk90 = ~eth_clk90;
  end

  // Both blocks are joined by port name, so every port of either one has its
  // net here. A wire that the shell adds between them needs only its
  // declaration below.

  // pins
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_enable;
  logic        host_irq;
  logic        phy_mdc, phy_mdio_out, phy_mdio_enable, phy_reset_n;
  logic        phy_mdio_in = 1'b1;
  logic        busy_out;
  logic        pps_in = 1'b0;
  logic        ref_10mhz = 1'b0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  // domain resets
  logic        proc_pll_locked = 1'b1;
  logic        left_reset_request, right_reset_request, proc_reset_request, eth_reset_request;
  logic        proc_in_reset;
  logic        proc_reset_seen;

  // link sides
  logic [15:0] scan_dwell;
  logic [6:0]  scan_step;
  logic [4:0]  error_limit;
  logic [23:0] pps_period;
  logic        left_clock_stopped, right_clock_stopped;
  logic        left_clock_alive = 1'b0;
  logic        right_clock_alive = 1'b0;
  logic [24*3-1:0] left_link_state = '0;
  logic [24*7-1:0] left_link_tap = '0;
  logic [24*4-1:0] left_link_offset = '0;
  logic [10*3-1:0] right_link_state = '0;
  logic [10*7-1:0] right_link_tap = '0;
  logic [10*4-1:0] right_link_offset = '0;
  logic [33:0]     link_up = '1;

  // processing block, control side
  logic [3:0]  trigger_enable;
  logic [15:0] cluster_prescale, random_divider, dead_time;
  logic [31:0] random_seed;
  logic [8:0]  random_match;
  logic [5:0]  rate_cap_n;
  logic [23:0] rate_cap_w;
  logic [2:0]  read_offset;
  logic [33:0] link_enable;
  logic [12:0] cluster_threshold, electron_threshold;
  logic [9:0]  hit_threshold;
  logic [5:0]  ring_count_threshold, ring_block_threshold;
  logic        run_running, run_counting, load_toggle, pps_uncertain;
  logic [1:0]  load_kind;
  logic [15:0] load_pps;
  logic [31:0] load_events;
  logic        force_trigger, rate_cap_clear;
  logic        scaler_request_toggle;
  logic [5:0]  scaler_index;
  logic        scaler_response_toggle = 1'b0;
  logic [31:0] scaler_response_data = '0;
  logic        scaler_response_refused = 1'b0;
  logic        accept_seen = 1'b0;
  logic        reset_run_seen = 1'b0;
  logic [4:0]  processing_busy_status = '0;
  logic [34*7-1:0] link_phase_seen = '0;
  logic [33:0]     link_phase_flag_seen = '0;
  logic [31:0]     core_config_seen = '0;

  // core host table port
  logic        host_lin_write, host_map_write, host_read, host_read_map;
  logic [14:0] host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data = '0;

  // readout
  logic [47:0] src_mac, dst_mac;
  logic [31:0] src_ip, dst_ip, udp_ports;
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
  logic        derand_busy, builder_busy, event_written;
  logic [31:0] datagram_count;

  // processing stand-in: no crossings or accepts for the readout, and one
  // decided crossing for the spy every 12 cycles
  logic          xing_valid = 1'b0;
  logic [47:0]   xing_seq = '0;
  logic [1631:0] xing_payload = '0;
  logic          accept = 1'b0;
  logic [47:0]   accept_seq = '0;
  logic [1343:0] accept_header = '0;
  logic          spy_valid = 1'b0;
  logic [23:0]   spy_m = '0;
  logic [11:0]   spy_decision = '0;
  logic [1:0]    spy_electron_count = '0;
  logic [1023:0] spy_candidates = '0;

  // resets, built as in the shell
  logic ctrl_reset_request = 1'b1;
  logic rst_ctrl, rst_proc;

  l1t_reset_sync reset_ctrl (.clk(ctrl_clk), .reset_request(ctrl_reset_request), .rst(rst_ctrl));
  l1t_reset_sync reset_proc (.clk(proc_clk), .reset_request(proc_reset_request | rst_ctrl), .rst(rst_proc));

  always #53_300 left_clock_alive = ~left_clock_alive;
  always #53_300 right_clock_alive = ~right_clock_alive;

  l1t_control #(.REFERENCE_HOLD_CYCLES(256)) control (.*);

  l1t_readout readout (.*);

  // processing reset as the processing block reports it
  l1t_sync #(.RESET_VALUE(1'b1)) sync_proc_reset (
    .clk (ctrl_clk), .rst (rst_ctrl), .d (rst_proc), .q (proc_reset_seen)
  );

  int tick = 0;

  always @(posedge proc_clk) begin
    tick <= tick + 1;
    if (tick % 12 == 0) ref_10mhz <= 1'b1;
    if (tick % 12 == 6) ref_10mhz <= 1'b0;
    spy_valid <= !rst_proc && tick % 12 == 11;
    if (!rst_proc && tick % 12 == 11) begin
      spy_m        <= spy_m + 24'd1;
      spy_decision <= 12'(tick / 12);
    end
  end

  // SPI master
  task automatic spi_bits(input int count, input logic [63:0] data_out, output logic [63:0] data_in);
    data_in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = data_out[i];
      #(SCLK_HALF);
      spi_sclk   = 1'b1;
      data_in[i] = spi_miso_enable === 1'b1 ? spi_miso : 1'bx;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] unused_in;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    spi_bits(56, {8'd0, 8'h01, address, data}, unused_in);
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250_000);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits_in;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    spi_bits(32, {32'd0, 8'h02, address, 8'h00}, bits_in);
    spi_bits(32, 64'd0, bits_in);
    data = bits_in[31:0];
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(250_000);
  endtask

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  logic [31:0] status;
  logic [31:0] irq;
  logic        irq_pin;
  int          trials;
  int          finished;
  int          short_finished;

  initial begin
    repeat (4) @(posedge ctrl_clk);
    ctrl_reset_request = 1'b0;
    wait (!proc_in_reset);
    #(1_000_000);

    if (!$value$plusargs("trials=%d", trials)) trials = 16;
    spi_write(IRQ_MASK, 32'h10);

    // Each trial moves every start a further 27.7 ns against the crossings and
    // the status handshake.
    finished = 0;
    short_finished = 0;
    for (int trial = 0; trial < trials; trial++) begin
      for (int r = 0; r < RECORDINGS; r++) begin
        spi_write(IRQ_STATUS, 32'h1F);
        spi_write(SPY_CONTROL, 32'(lengths[r]));
        repeat (trial) #(SHIFT);
        spi_write(RUN_COMMAND, 32'h40);
        #(3_000_000);
        spi_read(SPY_STATUS, status);
        spi_read(IRQ_STATUS, irq);
        irq_pin = host_irq;

        check(status[1:0] == 2'b10, $sformatf("trial %0d recording %0d (SPY_CONTROL %0d): SPY_STATUS 0x%08h, not done",
                                              trial, r, lengths[r], status));
        if (status[1]) begin
          finished++;
          if (lengths[r] == 1) short_finished++;
          check(irq[4], $sformatf("trial %0d recording %0d (SPY_CONTROL %0d): done, but IRQ_STATUS 0x%02h without spy done",
                                  trial, r, lengths[r], irq[7:0]));
          check(irq_pin, $sformatf("trial %0d recording %0d (SPY_CONTROL %0d): done, but host_irq low", trial, r,
                                   lengths[r]));
        end
      end
    end

    check(short_finished == trials * 4, $sformatf("%0d one-crossing recordings finished", short_finished));
    $display("%0d recordings finished, %0d of them one crossing long", finished, short_finished);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20.0e9);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
