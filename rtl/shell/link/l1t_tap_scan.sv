// Delay tap scan shared by the links of one side.
// One requesting link at a time is stepped through taps 0, step, 2 step and
// so on up to 127. At each tap its gearbox output is checked at all ten bit
// offsets for scan_dwell link cycles, and the tap is good when one offset saw
// no invalid code. The middle visited tap of the widest good run, lower run
// on a tie, is loaded at the end, and a link with no good tap is left
// requesting.
module l1t_tap_scan #(
  parameter int LINKS = 24
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0]        scan_dwell,
  input  logic [6:0]         scan_step,

  input  logic [LINKS-1:0]   scan_request,
  input  logic [LINKS*4-1:0] recent_bits,

  output logic [LINKS-1:0]   delay_loadn,
  output logic [LINKS-1:0]   delay_move,
  output logic               delay_direction,

  output logic [LINKS-1:0]   scan_done,
  output logic [6:0]         scan_tap
);

  localparam int INDEX_BITS = (LINKS > 1) ? $clog2(LINKS) : 1;
  localparam int GROUPS = (LINKS + 3) / 4;
  localparam logic [INDEX_BITS-1:0] LAST_LINK = INDEX_BITS'(LINKS - 1);

  localparam int LOAD_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    MOVE,
    SETTLE,
    MEASURE,
    SCORE,
    JUDGE,
    DONE
  } scan_state_t;

  scan_state_t            scan_state;
  logic [INDEX_BITS-1:0]  pointer;
  logic [LINKS-1:0]       pointer_mask;
  logic [INDEX_BITS-1:0]  selected;
  logic [LINKS-1:0]       selected_mask;
  logic                   final_pass;
  logic [4:0]             wait_count;
  logic                   load_waited;
  logic                   settle_waited;
  logic [15:0]            dwell_count;
  logic [6:0]             step;
  logic [6:0]             tap;
  logic                   last_tap;
  logic                   run_beats_best;
  logic [6:0]             moves_left;
  logic                   move_high;

  logic [LINKS-1:0]       requests;
  logic [LINKS-1:0]       request_hits;
  logic [INDEX_BITS-1:0]  looked_at;
  logic [LINKS-1:0]       looked_at_mask;
  logic [INDEX_BITS-1:0]  candidate;
  logic [LINKS-1:0]       candidate_mask;
  logic                   candidate_requesting;
  logic [4*GROUPS-1:0]    group_bits;
  logic [3:0]             selected_bits;
  logic [12:0]            history;
  logic [2:0]             phase;
  logic [39:0]            check_classes;
  logic [3:0]             window_invalid;
  logic [3:0]             check_invalid;
  logic [9:0]             offset_hits;
  logic [9:0]             offset_errors;
  logic                   tap_good;
  logic                   tap_good_q;
  logic                   good_found;

  logic [7:0]             run_length;
  logic [6:0]             run_middle;
  logic [6:0]             middle_stepped;
  logic [7:0]             best_length;
  logic [6:0]             centre;

  assign step = (scan_step == 7'd0) ? 7'd1 : scan_step;
  // These only change in JUDGE, which is entered at least SETTLE_CYCLES
  // apart, so they are registered to keep the adders out of JUDGE.
  always_ff @(posedge clk) begin
    last_tap       <= (8'(tap) + 8'(step)) > 8'd127;
    run_beats_best <= (run_length >= best_length);
    middle_stepped <= run_middle + step;
  end

  // Terminal counts taken one cycle ahead. The count is 0 outside LOAD,
  // SETTLE and DONE and steps by one inside them, so it reaches the next
  // value exactly one cycle after these compares.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_waited   <= 1'b0;
      settle_waited <= 1'b0;
    end else begin
      load_waited   <= (wait_count == 5'(LOAD_CYCLES - 2));
      settle_waited <= (wait_count == 5'(SETTLE_CYCLES - 2));
    end
  end

  // selected link's bits, through two register stages because the links
  // are spread along the whole edge
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[4*g +: 4] <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        if (4*g + k < LINKS && INDEX_BITS'(k) == (selected & INDEX_BITS'(3)))
          group_bits[4*g +: 4] <= recent_bits[4*(4*g + k) +: 4];
      end
    end
    selected_bits <= group_bits[4*(selected >> 2) +: 4];
    history       <= {history[8:0], selected_bits};
  end

  // requests looked at one link per cycle, with a one-hot copy of the
  // pointer that later enables the selected link's delay controls. The
  // masked requests are registered before their OR, because the request
  // registers sit along the whole edge, and the pointer follows them.
  always_ff @(posedge clk) begin
    requests             <= scan_request;
    request_hits         <= requests & pointer_mask;
    looked_at            <= pointer;
    looked_at_mask       <= pointer_mask;
    candidate            <= looked_at;
    candidate_mask       <= looked_at_mask;
    candidate_requesting <= |request_hits && scan_state == IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst)                phase <= 3'd0;
    else if (phase == 3'd4) phase <= 3'd0;
    else                    phase <= phase + 3'd1;
  end

  // ten-offset code check
  for (genvar j = 0; j < 4; j++) begin : window
    logic [7:0] unused_data;
    logic       unused_control;
    logic       unused_disparity_error;
    logic       unused_disparity_out;
    logic       unused_comma;
    logic       unused_match;

    l1t_dec8b10b code_check (
      .clk             (clk),
      .code            (history[12-j -: 10]),
      .disparity_in    (1'b0),
      .data            (unused_data),
      .control         (unused_control),
      .code_error      (window_invalid[j]),
      .disparity_error (unused_disparity_error),
      .disparity_out   (unused_disparity_out),
      .comma           (unused_comma),
      .match           (unused_match)
    );
  end

  // Window j of phase c ends on bit offset (4c + j) mod 10. The offsets are
  // looked up one-hot from a table, so no arithmetic sits in the path.
  function automatic logic [5*40-1:0] class_table();
    class_table = '0;
    for (int c = 0; c < 5; c++) begin
      for (int j = 0; j < 4; j++) class_table[40*c + 10*j + (4*c + j) % 10] = 1'b1;
    end
  endfunction

  localparam logic [5*40-1:0] CLASS_TABLE = class_table();

  always_ff @(posedge clk) begin
    check_invalid <= window_invalid;
    check_classes <= CLASS_TABLE[40*phase +: 40];
  end

  always_comb begin
    offset_hits = 10'd0;
    for (int j = 0; j < 4; j++) begin
      if (check_invalid[j]) offset_hits = offset_hits | check_classes[10*j +: 10];
    end
  end

  // The verdict is registered in SCORE, one cycle after the last sample,
  // so that JUDGE starts from flip-flops only.
  assign tap_good = !(&offset_errors);

  always_ff @(posedge clk) tap_good_q <= tap_good;

  // Whether any tap so far was good, registered alongside the verdict for
  // the final pass decision in JUDGE. best_length only changes in JUDGE and
  // IDLE, so in JUDGE this holds its value from before the current verdict.
  always_ff @(posedge clk) good_found <= (best_length != 8'd0) || tap_good;

  // scan sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_state    <= IDLE;
      pointer       <= '0;
      pointer_mask  <= LINKS'(1);
      selected      <= '0;
      selected_mask <= '0;
      final_pass    <= 1'b0;
      wait_count    <= 5'd0;
      dwell_count   <= 16'd0;
      tap           <= 7'd0;
      moves_left    <= 7'd0;
      move_high     <= 1'b0;
      offset_errors <= 10'd0;
      run_length    <= 8'd0;
      run_middle    <= 7'd0;
      best_length   <= 8'd0;
      centre        <= 7'd0;
    end else begin
      case (scan_state)
        IDLE: begin
          if (candidate_requesting) begin
            selected      <= candidate;
            selected_mask <= candidate_mask;
            final_pass    <= 1'b0;
            run_length    <= 8'd0;
            best_length   <= 8'd0;
            wait_count    <= 5'd0;
            scan_state    <= LOAD;
          end
          pointer      <= (pointer == LAST_LINK) ? '0 : pointer + 1'b1;
          pointer_mask <= (pointer_mask << 1) | (pointer_mask >> (LINKS - 1));
        end

        LOAD: begin
          tap <= 7'd0;
          if (load_waited) begin
            wait_count <= 5'd0;
            moves_left <= final_pass ? centre : 7'd0;
            scan_state <= MOVE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        MOVE: begin
          if (moves_left == 7'd0) begin
            scan_state <= SETTLE;
          end else if (!move_high) begin
            move_high <= 1'b1;
          end else begin
            move_high  <= 1'b0;
            moves_left <= moves_left - 7'd1;
            tap        <= tap + 7'd1;
          end
        end

        SETTLE: begin
          if (settle_waited) begin
            wait_count    <= 5'd0;
            dwell_count   <= scan_dwell;
            offset_errors <= 10'd0;
            if (final_pass) scan_state <= DONE;
            else            scan_state <= MEASURE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        MEASURE: begin
          offset_errors <= offset_errors | offset_hits;
          dwell_count   <= dwell_count - 16'd1;
          if (dwell_count <= 16'd1) scan_state <= SCORE;
        end

        SCORE: scan_state <= JUDGE;

        // The middle of a run moves up one step each time the run grows to
        // an odd count, so it is always a tap that was measured. With a
        // step above 1 the taps between two good ones were never looked at.
        JUDGE: begin
          if (tap_good_q) begin
            run_length <= run_length + 8'd1;
            if (run_length == 8'd0)  run_middle <= tap;
            else if (!run_length[0]) run_middle <= middle_stepped;
            if (run_beats_best) begin
              best_length <= run_length + 8'd1;
              if (run_length == 8'd0)  centre <= tap;
              else if (!run_length[0]) centre <= middle_stepped;
              else                     centre <= run_middle;
            end
          end else begin
            run_length <= 8'd0;
          end

          if (last_tap) begin
            if (good_found) begin
              final_pass <= 1'b1;
              scan_state <= LOAD;
            end else begin
              scan_state <= IDLE;
            end
          end else begin
            moves_left <= step;
            scan_state <= MOVE;
          end
        end

        // held for SETTLE_CYCLES, so the finished link's request has dropped
        // through the receiver's done and request registers and the search
        // registers here before the search resumes
        default: begin
          if (settle_waited) begin
            wait_count <= 5'd0;
            scan_state <= IDLE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end
      endcase
    end
  end

  // Delay controls, registered so every DELAYF sees clean levels. Only the
  // selected link's registers follow, and a link is deselected only in IDLE,
  // when all three levels are inactive, so the others hold inactive values.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_loadn <= '1;
      delay_move  <= '0;
      scan_done   <= '0;
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        if (selected_mask[i]) begin
          delay_loadn[i] <= !(scan_state == LOAD);
          delay_move[i]  <= move_high;
          scan_done[i]   <= scan_state == DONE && wait_count == 5'd0;
        end
      end
    end
  end

  assign delay_direction = 1'b0;
  assign scan_tap = tap;

endmodule
