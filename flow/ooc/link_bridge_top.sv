// Six left links across banks 7 and 6, for the edge clock bridge placement test
module link_bridge_top (
  input  logic [5:0] link_pin,
  input  logic       link_clock,
  input  logic       ctrl_clk,
  input  logic       reset_request,
  input  logic [1:0] index,
  output logic       folded,
  output logic [5:0] up,
  output logic       alive
);

  logic [6*58-1:0] data;
  logic [6*3-1:0]  gray;
  logic [6*3-1:0]  state;
  logic [6*7-1:0]  tap;
  logic [6*4-1:0]  offset;

  l1t_link_side #(
    .LINKS      (6),
    .FIRST_LINK (0),
    .BRIDGE     (6'b111000)
  ) side (
    .data_pin           (link_pin),
    .clock_pin          (link_clock),
    .reset_request      (reset_request),
    .ctrl_clk           (ctrl_clk),
    .rst_ctrl           (1'b0),
    .scan_dwell         (16'd4096),
    .scan_step          (7'd1),
    .error_limit        (5'd3),
    .pps_period         (24'd10_000_000),
    .link_state         (state),
    .link_tap           (tap),
    .link_offset        (offset),
    .clock_alive        (alive),
    .link_clock_stopped (1'b0),
    .link_up            (up),
    .slot_read_index    (index),
    .slot_read_data     (data),
    .slot_write_gray    (gray)
  );

  // keeps every slot and status bit
  always_ff @(posedge ctrl_clk) folded <= ^{data, gray, state, tap, offset};

endmodule
