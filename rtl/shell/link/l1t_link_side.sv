// One side's link receivers with their clocking, tap scan and crossing slots.
// The forwarded clock becomes the 300 MHz edge clock of every IDDRX2F and,
// divided by two, the side's 150 MHz link clock. Links whose BRIDGE bit is set
// sit in the second bank of the side, so the edge clock is then taken through
// ECLKBRIDGECS, whose synchronizer reaches both banks.
module l1t_link_side #(
  parameter int               LINKS      = 24,
  parameter int               FIRST_LINK = 0,
  parameter logic [LINKS-1:0] BRIDGE     = '0
) (
  input  logic [LINKS-1:0]    data_pin,
  input  logic                clock_pin,

  input  logic                reset_request,
  input  logic                ctrl_clk,
  input  logic                rst_ctrl,

  input  logic [15:0]         scan_dwell,
  input  logic [6:0]          scan_step,
  input  logic [4:0]          error_limit,
  input  logic [23:0]         pps_period,

  output logic [LINKS*3-1:0]  link_state,
  output logic [LINKS*7-1:0]  link_tap,
  output logic [LINKS*4-1:0]  link_offset,

  output logic                clock_alive,
  input  logic                link_clock_stopped,

  output logic [LINKS-1:0]    link_up,

  input  logic [LINKS*2-1:0]  slot_read_index,
  output logic [LINKS*58-1:0] slot_read_data,
  output logic [LINKS*3-1:0]  slot_write_gray
);

  localparam int CONFIG_BITS = 16 + 7 + 5 + 24;
  localparam int STATUS_GROUPS = (LINKS + 3) / 4;
  localparam int SETTING_GROUPS = (LINKS + 5) / 6;

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {16'd4096, 7'd1, 5'd3, 24'd10_000_000};

  logic                     edge_clk;
  logic                     link_clk;
  logic                     request_side;
  logic                     rst_link;
  logic                     rst_side;
  logic                     rst_scan;
  logic                     rst_config;

  logic [CONFIG_BITS-1:0]   config_ctrl;
  logic [CONFIG_BITS-1:0]   config_link;
  logic [15:0]              dwell;
  logic [6:0]               step;
  logic [4:0]               limit;
  logic [23:0]              period;
  logic [23:0]              crossing_last;
  logic [SETTING_GROUPS*29-1:0] settings_group;
  logic [SETTING_GROUPS-1:0] clock_stopped;

  logic [3:0]               alive_count;
  logic [2:0]               side_phase;
  logic [2:0]               next_phase;
  logic [15:0]              start_offsets;

  logic [LINKS-1:0]         delayed_pin;
  logic [LINKS-1:0]         delay_loadn;
  logic [LINKS-1:0]         delay_move;
  logic                     delay_direction;
  logic [LINKS*4-1:0]       gearbox_bits;
  logic [LINKS*4-1:0]       recent_bits;
  logic [LINKS-1:0]         scan_request;
  logic [LINKS-1:0]         scan_done;
  logic [6:0]               scan_tap;

  logic [LINKS*3-1:0]       state_link;
  logic [LINKS*7-1:0]       tap_link;
  logic [LINKS*4-1:0]       offset_link;
  logic                     reset_seen;
  logic                     rst_status;

  // edge clock and link clock
  if (BRIDGE != '0) begin : bridged
    logic bridge_clk;

    // CLK1 stays open. nextpnr reaches the bridge only by dedicated edge
    // clock routing, which a constant cannot use.
    /* verilator lint_off PINCONNECTEMPTY */
    ECLKBRIDGECS bridge (
      .CLK0   (clock_pin),
      .CLK1   (),
      .SEL    (1'b0),
      .ECSOUT (bridge_clk)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ECLKSYNCB edge_sync (
      .ECLKI (bridge_clk),
      .STOP  (1'b0),
      .ECLKO (edge_clk)
    );
  end else begin : direct
    ECLKSYNCB edge_sync (
      .ECLKI (clock_pin),
      .STOP  (1'b0),
      .ECLKO (edge_clk)
    );
  end

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // The request comes from the control logic in the middle of the die, too
  // far for one link cycle, so a copy on the control clock is placed beside
  // the synchronizer and the crossing starts there. The side's reset then
  // starts and ends one control cycle later.
  l1t_copy_reg request_copy (
    .clk    (ctrl_clk),
    .enable (1'b1),
    .d      (reset_request),
    .q      (request_side)
  );

  l1t_reset_sync link_reset (
    .clk           (link_clk),
    .reset_request (request_side),
    .rst           (rst_link)
  );

  // The reset flop drives one copy per receiver, one per group of six for
  // the stopped clock synchronizers, one per status group and one each for
  // the side phase, the tap scan and the configuration synchronizer. Their
  // resets pass a LUT before the flip-flops' reset inputs, so the copy must
  // sit beside its own logic and no reset net may span the whole edge.
  l1t_copy_reg side_reset_copy (
    .clk    (link_clk),
    .enable (1'b1),
    .d      (rst_link),
    .q      (rst_side)
  );

  l1t_copy_reg scan_reset_copy (
    .clk    (link_clk),
    .enable (1'b1),
    .d      (rst_link),
    .q      (rst_scan)
  );

  l1t_copy_reg config_reset_copy (
    .clk    (link_clk),
    .enable (1'b1),
    .d      (rst_link),
    .q      (rst_config)
  );

  // The divider runs through resets, so the loss monitor watches the clock
  // and not the logic. Its start value comes from the bitstream.
  initial alive_count = 4'd0;

  always_ff @(posedge link_clk) alive_count <= alive_count + 4'd1;

  assign clock_alive = alive_count[3];

  // configuration into the link domain
  assign config_ctrl = {scan_dwell, scan_step, error_limit, pps_period};

  l1t_bus_sync #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) config_sync (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data (config_ctrl),
    .dest_clk    (link_clk),
    .dest_rst    (rst_config),
    .dest_data   (config_link)
  );

  assign {dwell, step, limit, period} = config_link;

  always_ff @(posedge link_clk) crossing_last <= period - 24'd1;

  // settings copies, one per six receivers
  // The synchronizer and crossing_last each drive one copy per group, and
  // each group copy drives its receivers' own copies. Both settings are
  // static in operation. A change reaches every receiver's compares at most
  // five link cycles (33 ns) after the synchronizer's output changes.
  // The stopped clock flag is synchronized once per group, with a reset copy
  // of its own, so that it reaches the receiver copies in the same cycle as
  // from a single synchronizer without crossing the whole edge. Groups may
  // see a change one cycle apart, and every receiver acts on it alone. Like
  // the reset request, the flag is copied on the control clock beside each
  // group's synchronizer, because the loss monitor sits too far away for one
  // link cycle.
  for (genvar g = 0; g < SETTING_GROUPS; g++) begin : settings
    logic rst_stopped;
    logic stopped_request;

    l1t_copy_reg #(
      .WIDTH (29)
    ) group_copy (
      .clk    (link_clk),
      .enable (1'b1),
      .d      ({crossing_last, limit}),
      .q      (settings_group[29*g +: 29])
    );

    l1t_copy_reg stopped_reset_copy (
      .clk    (link_clk),
      .enable (1'b1),
      .d      (rst_link),
      .q      (rst_stopped)
    );

    l1t_copy_reg stopped_copy (
      .clk    (ctrl_clk),
      .enable (1'b1),
      .d      (link_clock_stopped),
      .q      (stopped_request)
    );

    l1t_sync stopped_sync (
      .clk (link_clk),
      .rst (rst_stopped),
      .d   (stopped_request),
      .q   (clock_stopped[g])
    );
  end

  // Bit offset labels of the four comma search windows. Five cycles hold 20
  // bits, so the labels repeat with the side phase. Each receiver registers
  // them from the table in its own copy and picks one with its registered
  // search result, two cycles after the side.
  function automatic logic [5*16-1:0] offset_table();
    for (int c = 0; c < 5; c++) begin
      for (int j = 0; j < 4; j++) offset_table[16*c + 4*j +: 4] = 4'((4 * c + j + 1) % 10);
    end
  endfunction

  localparam logic [5*16-1:0] OFFSET_TABLE = offset_table();

  // The labels are registered from the next side phase, so they leave a
  // flip-flop for the copies along the edge and always equal the table entry
  // of the current phase.
  assign next_phase = (side_phase == 3'd4) ? 3'd0 : side_phase + 3'd1;

  always_ff @(posedge link_clk) begin
    if (rst_side) begin
      side_phase    <= 3'd0;
      start_offsets <= OFFSET_TABLE[15:0];
    end else begin
      side_phase    <= next_phase;
      start_offsets <= OFFSET_TABLE[16*next_phase +: 16];
    end
  end

  // receivers
  // The side's reset, offset labels and settings reach receivers spread
  // along the whole edge, so each receiver loads its own copy, one cycle
  // later than the side's. The offset table allows for that cycle, and no
  // other receiver logic depends on it.
  for (genvar i = 0; i < LINKS; i++) begin : link
    logic        unused_flag;
    logic        rst_receiver;
    logic [15:0] offsets_receiver;
    logic [23:0] last_receiver;
    logic [4:0]  limit_receiver;
    logic        stopped_receiver;

    l1t_copy_reg #(
      .WIDTH (47)
    ) side_copy (
      .clk    (link_clk),
      .enable (1'b1),
      .d      ({rst_link, start_offsets, settings_group[29*(i/6) +: 29], clock_stopped[i/6]}),
      .q      ({rst_receiver, offsets_receiver, last_receiver, limit_receiver, stopped_receiver})
    );

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (data_pin[i]),
      .LOADN     (delay_loadn[i]),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction),
      .Z         (delayed_pin[i]),
      .CFLAG     (unused_flag)
    );

    IDDRX2F gearbox (
      .D       (delayed_pin[i]),
      .SCLK    (link_clk),
      .ECLK    (edge_clk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (gearbox_bits[4*i + 3]),
      .Q1      (gearbox_bits[4*i + 2]),
      .Q2      (gearbox_bits[4*i + 1]),
      .Q3      (gearbox_bits[4*i])
    );

    l1t_link_rx #(
      .LINK_NUMBER (FIRST_LINK + i)
    ) receiver (
      .clk           (link_clk),
      .rst           (rst_receiver),
      .gearbox_bits  (gearbox_bits[4*i +: 4]),
      .start_offsets (offsets_receiver),
      .crossing_last (last_receiver),
      .error_limit   (limit_receiver),
      .clock_stopped (stopped_receiver),
      .scan_request  (scan_request[i]),
      .scan_done     (scan_done[i]),
      .scan_tap      (scan_tap),
      .recent_bits   (recent_bits[4*i +: 4]),
      .state         (state_link[3*i +: 3]),
      .tap           (tap_link[7*i +: 7]),
      .offset        (offset_link[4*i +: 4]),
      .up            (link_up[i]),
      .read_index    (slot_read_index[2*i +: 2]),
      .read_data     (slot_read_data[58*i +: 58]),
      .write_gray    (slot_write_gray[3*i +: 3])
    );
  end

  l1t_tap_scan #(
    .LINKS (LINKS)
  ) tap_scan (
    .clk             (link_clk),
    .rst             (rst_scan),
    .scan_dwell      (dwell),
    .scan_step       (step),
    .scan_request    (scan_request),
    .recent_bits     (recent_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .scan_done       (scan_done),
    .scan_tap        (scan_tap)
  );

  // Status into the control domain, cleared while the side is held in
  // reset. It crosses in groups of four links, because one handshake for the
  // whole side puts a load enable on over 300 registers.
  l1t_sync reset_status_sync (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (reset_request),
    .q   (reset_seen)
  );

  assign rst_status = rst_ctrl || reset_seen;

  for (genvar g = 0; g < STATUS_GROUPS; g++) begin : status
    localparam int FIRST = 4 * g;
    localparam int COUNT = (LINKS - FIRST < 4) ? LINKS - FIRST : 4;

    logic rst_group;

    l1t_copy_reg status_reset_copy (
      .clk    (link_clk),
      .enable (1'b1),
      .d      (rst_link),
      .q      (rst_group)
    );

    l1t_bus_sync #(
      .WIDTH (COUNT * 14)
    ) status_sync (
      .source_clk  (link_clk),
      .source_rst  (rst_group),
      .source_data ({state_link[3*FIRST +: 3*COUNT], tap_link[7*FIRST +: 7*COUNT], offset_link[4*FIRST +: 4*COUNT]}),
      .dest_clk    (ctrl_clk),
      .dest_rst    (rst_status),
      .dest_data   ({link_state[3*FIRST +: 3*COUNT], link_tap[7*FIRST +: 7*COUNT], link_offset[4*FIRST +: 4*COUNT]})
    );
  end

endmodule
