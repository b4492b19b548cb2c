// One link receiver behind its IDDRX2F, on the side's link clock.
// A 13-bit history of the gearbox output gives every 10-bit window that ends
// in the current link cycle, so the comma search covers all ten bit offsets
// and the locked offset needs only a bit count to the next symbol end.
// Symbols are decoded, framed into crossings from the sync crossing on and
// written into four LUT-RAM slots that the processing domain reads.
module l1t_link_rx #(
  parameter int LINK_NUMBER = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  gearbox_bits,
  input  logic [15:0] start_offsets,
  input  logic [23:0] crossing_last,
  input  logic [4:0]  error_limit,
  input  logic        clock_stopped,

  output logic        scan_request,
  input  logic        scan_done,
  input  logic [6:0]  scan_tap,
  output logic [3:0]  recent_bits,

  output logic [2:0]  state,
  output logic [6:0]  tap,
  output logic [3:0]  offset,
  output logic        up,

  input  logic [1:0]  read_index,
  output logic [57:0] read_data,
  output logic [2:0]  write_gray
);

  localparam logic [2:0] SCAN      = 3'd0;
  localparam logic [2:0] ALIGN     = 3'd1;
  localparam logic [2:0] WAIT_SYNC = 3'd2;
  localparam logic [2:0] UP        = 3'd3;
  localparam logic [2:0] DOWN      = 3'd4;

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

  logic [12:0] history;
  logic [12:0] history_late;
  logic [3:0]  comma_hits_late;
  logic [3:0]  negative_hits_late;
  logic [3:0]  bits_to_end;
  logic [3:0]  comma_hits;
  logic [3:0]  negative_hits;
  logic [1:0]  comma_position;
  logic        comma_found;
  logic [1:0]  comma_end;
  logic [3:0]  comma_offset;
  logic        comma_negative;
  logic        symbol_ends;
  logic [9:0]  symbol_window;

  logic [9:0]  symbol;
  logic        symbol_strobe;
  logic        lookup_strobe;
  logic        decode_strobe;
  logic        disparity;

  logic        next_disparity;

  logic [7:0]  byte_data;
  logic        byte_control;
  logic        byte_code_error;
  logic        byte_error;
  logic        byte_comma;
  logic        byte_match;
  logic        byte_strobe;
  logic        byte_strobe_next;
  logic [2:0]  byte_strobes;
  logic [2:0]  payload_strobes;
  logic [7:0]  byte_late;

  logic        after_comma;
  logic [2:0]  symbol_index;
  logic [23:0] crossing_count;
  logic        count_zero;
  logic        count_at_last;
  logic [11:0] count_matches;
  logic        sync_found;
  logic        sync_locked;
  logic        count_clear;
  logic        count_step;
  logic        sync_start;
  logic        sync_seen;
  logic        data_start;
  logic        crossing_bad;
  logic [47:0] payload;
  logic [47:0] payload_next;
  logic        symbol_bad;
  logic        is_comma;
  logic        is_link_number;
  logic        crossing_end;
  logic        wrong_sync;
  logic        ended;
  logic        ended_bad;
  logic        ended_sync;
  logic        ended_wrong_sync;

  logic [15:0] bad_history;
  logic [4:0]  bad_count;
  logic [4:0]  limit;
  logic [4:0]  limit_less;
  logic        bad_high_above;
  logic        bad_high_equal;
  logic        bad_middle_above;
  logic        bad_middle_equal;
  logic        bad_low_reached;
  logic        good_high_above;
  logic        good_high_equal;
  logic        good_middle_above;
  logic        good_middle_equal;
  logic        good_low_reached;
  logic        full_if_oldest_bad;
  logic        full_if_oldest_good;
  logic        error_burst;
  logic        drop;
  logic        realign;
  logic        up_next;
  logic        window_clear;
  logic        scan_finished;
  logic        leave_scan;
  logic        in_scan;
  logic        in_align;
  logic        in_wait_sync;
  logic        in_up;
  logic        in_down;
  logic        scan_next;
  logic        align_next;
  logic        wait_sync_next;
  logic        down_next;

  logic        write_crossing;
  logic [2:0]  write_address;
  logic [7:0]  write_tag;
  logic [1:0]  write_flags;
  logic [1:0]  flush_count;
  logic        slot_write_next;
  logic [1:0]  slot_address_next;

  // gearbox history, earliest bit highest
  // The history flops sit at the pins, and the receiver logic may sit further
  // in, so the history is copied once more. Everything behind the comma
  // search works on the copy, one cycle later, which keeps the comma's place
  // in the copy the same as the search's place in the history.
  always_ff @(posedge clk) begin
    history      <= {history[8:0], gearbox_bits};
    history_late <= history;
  end

  assign recent_bits = history[3:0];

  // comma search over the four windows ending in this cycle, compares
  // registered first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negative_hits[j] = (history[12-j -: 10] == COMMA_NEGATIVE);
      comma_hits[j]    = negative_hits[j] || (history[12-j -: 10] == COMMA_POSITIVE);
    end
  end

  always_ff @(posedge clk) begin
    comma_hits_late    <= comma_hits;
    negative_hits_late <= negative_hits;
  end

  always_comb begin
    comma_position = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (comma_hits_late[j]) comma_position = 2'(j);
    end
  end

  // The search result is registered, so the lock acts one cycle after the
  // comma reaches the copy and the next symbol ends comma_end + 2 bits into
  // the cycle after. The offset label is picked by the registered position,
  // because the side delivers its labels one cycle later for that.
  always_ff @(posedge clk) begin
    if (rst) begin
      comma_found    <= 1'b0;
      comma_end      <= 2'd0;
      comma_negative <= 1'b0;
    end else begin
      comma_found    <= |comma_hits_late;
      comma_end      <= comma_position;
      comma_negative <= |negative_hits_late;
    end
  end

  assign comma_offset = start_offsets[4*comma_end +: 4];

  // window at the locked offset
  assign symbol_ends = (bits_to_end < 4'd4);

  assign symbol_window = history_late[12 - int'(bits_to_end[1:0]) -: 10];

  // The symbol register is kept, because yosys otherwise takes it into the
  // decoder's part tables as the address register of a ROM, and the tables
  // then follow the window select in the same cycle.
  l1t_copy_reg #(
    .WIDTH (10)
  ) symbol_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      (symbol_window),
    .q      (symbol)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_to_end   <= 4'd0;
      symbol_strobe <= 1'b0;
      offset        <= 4'd0;
    end else if (in_align) begin
      symbol_strobe <= 1'b0;
      if (comma_found) begin
        bits_to_end <= {2'b00, comma_end} + 4'd2;
        offset      <= comma_offset;
      end
    end else begin
      symbol_strobe <= symbol_ends && (in_wait_sync || in_up);
      bits_to_end   <= symbol_ends ? bits_to_end + 4'd6 : bits_to_end - 4'd4;
    end
  end

  // decode
  // The decoder registers its abcdei lookup, its classes and then its
  // results, so the running disparity is sampled two cycles after the code.
  // The previous symbol's disparity is in place by then, because symbols end
  // at least two cycles apart.
  l1t_dec8b10b #(
    .LOOKUP_REGISTER (1'b1),
    .CHECK_REGISTER  (1'b1),
    .MATCH_DATA      (8'(LINK_NUMBER))
  ) decoder (
    .clk             (clk),
    .code            (symbol),
    .disparity_in    (disparity),
    .data            (byte_data),
    .control         (byte_control),
    .code_error      (byte_code_error),
    .disparity_error (byte_error),
    .disparity_out   (next_disparity),
    .comma           (byte_comma),
    .match           (byte_match)
  );

  // The comma found in ALIGN is the symbol before the first decoded one,
  // so its own form sets the running disparity.
  always_ff @(posedge clk) begin
    if (rst) begin
      disparity <= 1'b0;
    end else if (in_align && comma_found) begin
      disparity <= comma_negative;
    end else if (byte_strobe) begin
      disparity <= next_disparity;
    end
  end

  // The reset is left out of the byte strobe, as it reached the strobe across
  // the die. A strobe from the first reset cycle finds the receiver in SCAN,
  // where the framing ignores it.
  assign byte_strobe_next = decode_strobe && !in_align;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_strobe <= 1'b0;
      decode_strobe <= 1'b0;
    end else begin
      lookup_strobe <= symbol_strobe && !in_align;
      decode_strobe <= lookup_strobe && !in_align;
    end
    byte_strobe <= byte_strobe_next;
  end

  // The payload is written into the slots beside the slot reader, far from
  // the receiver, so it takes the byte and its strobe one cycle late from
  // registers that can sit on the way. It shifts in three groups of 16
  // flip-flops, each on its own copy of the strobe. The slot is still written
  // in the same cycle, straight from the payload, which holds the crossing
  // for two cycles because symbols end at least two cycles apart.
  l1t_copy_reg #(
    .WIDTH (3)
  ) byte_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      ({3{byte_strobe_next}}),
    .q      (byte_strobes)
  );

  l1t_copy_reg #(
    .WIDTH (3)
  ) shift_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      (byte_strobes),
    .q      (payload_strobes)
  );

  always_ff @(posedge clk) byte_late <= byte_data;

  // crossing framing
  // The decoder flags K28.5 and the link number beside the byte, so the
  // framing registers see one flag each and not an eight-bit compare.
  assign is_comma       = byte_comma && !byte_error;
  assign is_link_number = byte_match && !byte_error;

  assign symbol_bad = byte_error ||
                      (byte_control && !(symbol_index == 3'd0 && count_zero && byte_comma));

  assign crossing_end = byte_strobe && in_up && (symbol_index == 3'd5);
  assign wrong_sync   = count_zero ? (!sync_seen && data_start) : sync_seen;

  assign payload_next = {byte_late, payload[47:8]};

  for (genvar g = 0; g < 3; g++) begin : payload_group
    always_ff @(posedge clk) begin
      if (payload_strobes[g]) payload[16*g +: 16] <= payload_next[16*g +: 16];
    end
  end

  // link crossing count, from 0 at the sync crossing, wrapping at PPS_PERIOD
  assign sync_found  = byte_strobe && in_wait_sync && after_comma && is_link_number;
  // The count steps one cycle after the crossing ends, so its clear comes from
  // flip-flops only. The slot fields take the count before the step.
  always_ff @(posedge clk) begin
    if (rst) count_step <= 1'b0;
    else     count_step <= crossing_end;
  end

  assign count_clear = rst || sync_locked || (count_step && count_at_last);

  // Symbols are at least two cycles apart, so the sync crossing can be
  // taken one cycle late and the compare kept off the wide enables.
  always_ff @(posedge clk) begin
    if (rst) sync_locked <= 1'b0;
    else     sync_locked <= sync_found;
  end

  always_ff @(posedge clk) begin
    if (count_clear)     crossing_count <= 24'd0;
    else if (count_step) crossing_count <= crossing_count + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_comma  <= 1'b0;
      symbol_index <= 3'd0;
      count_zero   <= 1'b1;
      sync_start   <= 1'b0;
      sync_seen    <= 1'b0;
      data_start   <= 1'b0;
      crossing_bad <= 1'b0;
    end else if (in_align) begin
      after_comma <= comma_found;
    end else if (sync_locked) begin
      symbol_index <= 3'd2;
      count_zero   <= 1'b1;
      sync_seen    <= 1'b1;
      crossing_bad <= 1'b0;
    end else if (byte_strobe && in_wait_sync) begin
      after_comma <= is_comma;
    end else if (byte_strobe && in_up) begin
      if (symbol_index == 3'd5) begin
        symbol_index <= 3'd0;
        count_zero   <= count_at_last;
        crossing_bad <= 1'b0;
        sync_seen    <= 1'b0;
      end else begin
        symbol_index <= symbol_index + 3'd1;
        crossing_bad <= crossing_bad || symbol_bad;
      end
      if (symbol_index == 3'd0) begin
        sync_start <= is_comma;
        data_start <= !byte_control && !byte_error;
      end
      if (symbol_index == 3'd1) sync_seen <= sync_start && is_link_number;
    end
  end

  // The count compare and the crossing result are registered, because
  // crossings end at least 15 cycles apart and the paths through the wide
  // compare and the error window would otherwise miss the link clock. The
  // compare takes two cycles, as crossing_last fans out to every link.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 12; g++) count_matches[g] <= (crossing_count[2*g +: 2] == crossing_last[2*g +: 2]);
    count_at_last <= &count_matches;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ended              <= 1'b0;
      ended_sync         <= 1'b0;
      ended_bad          <= 1'b0;
      ended_wrong_sync   <= 1'b0;
    end else begin
      ended              <= crossing_end;
      ended_sync         <= sync_seen;
      ended_bad          <= crossing_bad || symbol_bad || wrong_sync;
      ended_wrong_sync   <= wrong_sync;
    end
  end

  // bad crossings among the last 16, against a local copy of the limit
  // The compares take two cycles in pairs of bits, written out so that they
  // map to single LUTs and not to carry chains. The count moves only when a
  // crossing ends and is next used 15 cycles later. The oldest good case
  // compares with the limit less one.
  function automatic logic [1:0] pair_compare(input logic [1:0] count, input logic [1:0] bound);
    pair_compare[1] = (count[1] && !bound[1]) || (!(count[1] ^ bound[1]) && count[0] && !bound[0]);
    pair_compare[0] = !(count[1] ^ bound[1]) && !(count[0] ^ bound[0]);
  endfunction

  always_ff @(posedge clk) begin
    limit      <= error_limit;
    limit_less <= (error_limit == 5'd0) ? 5'd0 : error_limit - 5'd1;
  end

  always_ff @(posedge clk) begin
    {bad_high_above, bad_high_equal}       <= pair_compare(bad_count[4:3], limit[4:3]);
    {bad_middle_above, bad_middle_equal}   <= pair_compare(bad_count[2:1], limit[2:1]);
    bad_low_reached                        <= bad_count[0] || !limit[0];
    {good_high_above, good_high_equal}     <= pair_compare(bad_count[4:3], limit_less[4:3]);
    {good_middle_above, good_middle_equal} <= pair_compare(bad_count[2:1], limit_less[2:1]);
    good_low_reached                       <= bad_count[0] || !limit_less[0];
  end

  always_ff @(posedge clk) begin
    full_if_oldest_bad  <= bad_high_above ||
                           (bad_high_equal && (bad_middle_above || (bad_middle_equal && bad_low_reached)));
    full_if_oldest_good <= good_high_above ||
                           (good_high_equal && (good_middle_above || (good_middle_equal && good_low_reached)));
  end

  assign error_burst = ended_bad && (bad_history[15] ? full_if_oldest_bad : full_if_oldest_good);

  // The window is held clear outside UP by a flip-flop that looks at the
  // next state, because a decode of the state itself into the 21 resets
  // missed the link clock. The state is UP in the next cycle exactly when
  // up_next is set and rst is not.
  assign up_next = !clock_stopped && ((in_wait_sync && sync_locked) || (in_up && !drop));

  // The clear takes the reset through this flip-flop only, so the reset's
  // long route across a spread receiver ends at one D input and not at the
  // set/reset of 21 flip-flops. The window then clears one cycle into a reset.
  always_ff @(posedge clk) window_clear <= rst || !up_next;

  always_ff @(posedge clk) begin
    if (window_clear) begin
      bad_history <= 16'd0;
      bad_count   <= 5'd0;
    end else if (ended) begin
      bad_history <= {bad_history[14:0], ended_bad};
      if (ended_bad != bad_history[15]) bad_count <= ended_bad ? bad_count + 5'd1 : bad_count - 5'd1;
    end
  end

  // The decision to drop the link is registered, because the error window
  // and the other exits together made the state enable too deep.
  always_ff @(posedge clk) begin
    if (rst) drop <= 1'b0;
    else     drop <= ended && (ended_wrong_sync || error_burst);
  end

  // A code error while waiting for the sync crossing sends the receiver back
  // to ALIGN a cycle late, from a register, because the decoder's error
  // flag made the state enable too deep. Symbols are at least two cycles
  // apart, so no sync crossing is found in that cycle.
  always_ff @(posedge clk) begin
    if (rst) realign <= 1'b0;
    else     realign <= byte_strobe && byte_code_error && in_wait_sync;
  end

  // The tap scan sits apart from most receivers of its side, and the tap is
  // a status field that may sit at the status synchronizer. So the done
  // strobe is registered here, the exit from SCAN is decided into a register
  // of its own that enables both the state and the tap, and the request goes
  // out from a register. The tap scan holds its result and waits in DONE long
  // enough for the request to drop through all of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_finished <= 1'b0;
      leave_scan    <= 1'b0;
      scan_request  <= 1'b1;
    end else begin
      scan_finished <= scan_done;
      leave_scan    <= in_scan && scan_finished;
      scan_request  <= in_scan;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)             tap <= 7'd0;
    else if (leave_scan) tap <= scan_tap;
  end

  // receiver state
  // The state is held one-hot, so that every strobe and enable above
  // decodes one flip-flop. SCAN ends only on the scan result, and a stopped
  // clock sends every other state to DOWN.
  assign scan_next      = in_scan && !leave_scan;
  assign align_next     = (in_scan && leave_scan) ||
                          (!clock_stopped && ((in_align && !comma_found) || in_down ||
                                              (in_wait_sync && !sync_locked && realign)));
  assign wait_sync_next = !clock_stopped && ((in_align && comma_found) ||
                                             (in_wait_sync && !sync_locked && !realign));
  assign down_next      = (clock_stopped && !in_scan) || (in_up && drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_scan      <= 1'b1;
      in_align     <= 1'b0;
      in_wait_sync <= 1'b0;
      in_up        <= 1'b0;
      in_down      <= 1'b0;
    end else begin
      in_scan      <= scan_next;
      in_align     <= align_next;
      in_wait_sync <= wait_sync_next;
      in_up        <= up_next;
      in_down      <= down_next;
    end
  end

  // The three-bit state for the status and up follow the one-hot state a
  // cycle later, from registers, so that the status synchronizers load
  // flip-flops and no decode can glitch into link_up, which the processing
  // and control domains sample.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SCAN;
      up    <= 1'b0;
    end else begin
      state <= in_down ? DOWN : in_up ? UP : in_wait_sync ? WAIT_SYNC : in_align ? ALIGN : SCAN;
      up    <= in_up;
    end
  end

  // The slot is written the cycle after the crossing result is registered.
  // Slots 1 to 3 are marked bad when the link comes up, because a stale
  // slot whose old tag happens to match could otherwise be read as good.
  // Only the flags need a mux, as the rest of a marked slot is never used.
  // The tag loads with the registered crossing end, before the count steps.
  // The slots are held in four groups (payload bits 15:0, 31:16 and 47:32,
  // then tag and flags), four or three LUT-RAM blocks each. Every group has
  // its own copies of the write enable and the write address, so that no
  // write net has to reach all fifteen blocks.
  always_ff @(posedge clk) begin
    if (ended) write_tag <= crossing_count[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_crossing <= 1'b0;
      write_address  <= 3'd0;
      write_flags    <= 2'b00;
      flush_count    <= 2'd0;
    end else if (ended) begin
      write_crossing <= 1'b1;
      write_address  <= crossing_count[2:0];
      write_flags    <= {ended_sync && !ended_wrong_sync, ended_bad};
    end else if (flush_count != 2'd0) begin
      write_crossing <= 1'b0;
      write_flags    <= 2'b01;
      flush_count    <= flush_count - 2'd1;
    end else begin
      write_crossing <= 1'b0;
      if (sync_locked) flush_count <= 2'd3;
    end
  end

  assign slot_write_next   = !rst && (ended || flush_count != 2'd0);
  assign slot_address_next = ended ? crossing_count[1:0] : flush_count;

  // crossing slots
  logic [57:0] slot_fields;

  assign slot_fields = {write_flags, write_tag, payload};

  for (genvar g = 0; g < 4; g++) begin : slots
    localparam int FIRST = 16 * g;
    localparam int WIDTH = (g == 3) ? 10 : 16;

    logic             write_enable;
    logic [1:0]       write_slot;
    logic [WIDTH-1:0] memory [4];

    l1t_copy_reg #(
      .WIDTH (3)
    ) write_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({slot_write_next, slot_address_next}),
      .q      ({write_enable, write_slot})
    );

    initial begin
      for (int i = 0; i < 4; i++) memory[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_slot] <= slot_fields[FIRST +: WIDTH];
    end

    assign read_data[FIRST +: WIDTH] = memory[read_index];
  end

  // Write pointer of crossing m mod 8, one crossing more than the slots
  // hold, so that the processing side can measure arrivals up to 95 cycles.
  always_ff @(posedge clk) begin
    if (rst) write_gray <= 3'b000;
    else if (write_crossing) write_gray <= write_address ^ (write_address >> 1);
  end

endmodule
