// Datagram scaler across the wrap and the restart of the sent count
`timescale 1ns / 1ps

module tb_scaler_datagram;

  localparam int STEP_CYCLES = 60;

  logic proc_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_proc = 1'b1;
  logic rst_ctrl = 1'b1;

  logic [31:0] datagram_count = 32'hFFFF_FFFB;
  logic        reset_run = 1'b0;
  logic        scaler_request_toggle = 1'b0;
  logic [5:0]  scaler_index = '0;
  logic        scaler_response_toggle;
  logic [31:0] scaler_response_data;

  int passed = 0;
  int failed = 0;

  l1t_processing dut (
    .proc_clk, .rst_proc, .ctrl_clk, .rst_ctrl, .pps_in (1'b0), .decision_out (),
    .pps_sampled (), .crossing_start (), .crossing_next (), .second_next (), .board_crossing (),
    .crossing_seq (), .slot_read_offset (), .slot_pps_period (),
    .xing_valid (1'b0), .xing_m ('0), .xing_seq ('0), .xing_payload ('0), .xing_bad ('0),
    .xing_zero (1'b0), .xing_veto ('0), .xing_link_up ('1), .link_phase ('0),
    .link_phase_flag ('0),
    .core_in_start (), .core_in_towers (), .core_in_tiles (), .core_cluster_threshold (),
    .core_electron_threshold (), .core_hit_threshold (), .core_ring_count_threshold (),
    .core_ring_block_threshold (), .core_out_start (1'b0), .core_out_valid ('0),
    .core_out_electron ('0), .core_out_window ('0), .core_out_energy ('0),
    .core_out_hit ('0), .core_out_ring ('0), .core_out_electron_count ('0),
    .core_config (32'h4C01_2008),
    .accept (), .accept_seq (), .accept_header (), .spy_valid (), .spy_m (),
    .spy_decision (), .spy_electron_count (), .spy_candidates (),
    .derand_busy (1'b0), .builder_busy (1'b0), .event_written (1'b0), .datagram_count,
    .trigger_enable (4'd0), .cluster_prescale (16'd1000), .random_divider (16'd1),
    .random_seed (32'd1), .random_match (9'd1), .dead_time (16'd5), .rate_cap_n (6'd32),
    .rate_cap_w (24'd4000), .pps_period (24'd1000), .read_offset (3'd1), .link_enable ('1),
    .cluster_threshold (13'd64), .electron_threshold (13'd128), .hit_threshold (10'd8),
    .ring_count_threshold (6'd2), .ring_block_threshold (6'd6),
    .run_running (1'b0), .run_counting (1'b0), .load_toggle (1'b0), .load_kind (2'd0),
    .load_pps (16'd0), .load_events (32'd0), .pps_uncertain (1'b0), .force_trigger (1'b0),
    .rate_cap_clear (1'b0), .reset_run, .proc_in_reset (1'b0), .scaler_request_toggle,
    .scaler_index, .scaler_response_toggle, .scaler_response_data, .scaler_response_refused (),
    .proc_reset_seen (), .accept_seen (), .reset_run_seen (), .processing_busy_status (), .link_phase_seen (),
    .link_phase_flag_seen (), .core_config_seen ()
  );

  always #4.1667 proc_clk = ~proc_clk;
  always #10 ctrl_clk = ~ctrl_clk;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic scaler_read(input logic [5:0] number, output logic [31:0] value);
    int cycles;
    @(posedge ctrl_clk);
    scaler_index          <= number;
    scaler_request_toggle <= ~scaler_request_toggle;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (scaler_response_toggle != scaler_request_toggle && cycles < 200);
    value = cycles < 200 ? scaler_response_data : 32'hXXXX_XXXX;
  endtask

  // SCALER[13] through a fresh snapshot
  task automatic datagram_scaler(output logic [31:0] value);
    logic [31:0] unused;
    scaler_read(6'd0, unused);
    scaler_read(6'd13, value);
  endtask

  // One datagram step (or a restart of the sent count), then a snapshot read
  // against the datagrams sent since the last clear
  int datagrams = 0;
  int step_errors = 0;

  task automatic sent_count(input logic [31:0] count, input bit counted, output logic [31:0] value);
    @(posedge proc_clk);
    datagram_count <= count;
    if (counted) datagrams++;
    repeat (STEP_CYCLES) @(posedge proc_clk);
    datagram_scaler(value);
    if (value !== 32'(datagrams)) begin
      step_errors++;
      $display("  sent count 0x%08h: SCALER[13] 0x%08h, expected %0d", count, value, datagrams);
    end
  endtask

  logic [31:0] value;
  logic [31:0] count;

  // The script is an always process that ends in $finish. Verilator makes a
  // non-blocking assignment in an initial process blocking, and the DUT would
  // then take the stimulus at the clock edge it follows.
  always begin
    repeat (5) @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    repeat (5) @(posedge proc_clk);
    rst_proc <= 1'b0;
    repeat (100) @(posedge proc_clk);

    // base taken at the processing reset
    datagram_scaler(value);
    check("SCALER[13] reads 0 after a processing reset with the sent count at 0xFFFFFFFB",
          value === 32'd0);

    // up to and across the wrap
    step_errors = 0;
    for (count = 32'hFFFF_FFFC; count != 32'h0000_0000; count++) sent_count(count, 1'b1, value);
    sent_count(32'h0000_0000, 1'b1, value);
    check("SCALER[13] counts the wrap of the sent count to 0 as one datagram",
          value === 32'd5);
    for (count = 32'h0000_0001; count <= 32'h0000_0007; count++) sent_count(count, 1'b1, value);
    check($sformatf("SCALER[13] follows %0d steps from 0xFFFFFFFB across the wrap to 7", datagrams),
          step_errors == 0 && value === 32'd12);

    // Ethernet reset alone at an ordinary count
    // A restart from 0xFFFFFFFF is not tried, because it looks like the wrap
    // and adds one.
    step_errors = 0;
    sent_count(32'h0000_0000, 1'b0, value);
    check("SCALER[13] keeps 12 when the sent count restarts at 0", value === 32'd12);
    for (count = 32'h0000_0001; count <= 32'h0000_0004; count++) sent_count(count, 1'b1, value);
    check("SCALER[13] counts on from 12 after the restart", step_errors == 0 && value === 32'd16);

    // base taken at RESET_RUN, close to the wrap
    // We move the sent count straight to 0xFFFFFFFE, which the scaler takes as
    // a burst of datagrams. The clear that follows drops them.
    @(posedge proc_clk) datagram_count <= 32'hFFFF_FFFE;
    repeat (STEP_CYCLES) @(posedge proc_clk);
    @(posedge ctrl_clk) reset_run <= 1'b1;
    @(posedge ctrl_clk) reset_run <= 1'b0;
    repeat (20) @(posedge ctrl_clk);
    datagrams = 0;
    datagram_scaler(value);
    check("RESET_RUN restarts SCALER[13] from 0 with the sent count at 0xFFFFFFFE",
          value === 32'd0);
    step_errors = 0;
    for (count = 32'hFFFF_FFFF; count != 32'h0000_0003; count++) sent_count(count, 1'b1, value);
    check("SCALER[13] counts 4 steps across the wrap after RESET_RUN",
          step_errors == 0 && value === 32'd4);

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL: time limit");
    $display("DONE %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
