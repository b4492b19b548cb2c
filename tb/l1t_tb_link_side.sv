// Serial 8b/10b senders of one board side with their forwarded clock

`timescale 1ps / 1ps

module l1t_tb_link_side #(
  parameter int FIRST_LINK    = 0,
  parameter int LINKS         = 24,
  parameter int MAX_CROSSINGS = 4096,
  parameter longint EPOCH_PS  = 0
) (
  output logic             clock,
  output logic [LINKS-1:0] data
);

  import l1t_tb_pkg::*;

  localparam real BIT_PS      = 100000.0 / 60.0;
  localparam int  MAX_ERRORS  = 32;

  // Set by the test
  longint      epoch_ps = EPOCH_PS;
  real         offset_ps = 0.0;
  real         drift_ps_per_us = 0.0;
  bit          clock_stopped = 1'b0;
  bit          idle = 1'b1;
  bit          halted = 1'b0;
  bit          stuck = 1'b0;
  bit          commas_off = 1'b0;
  longint      pps_period = 200;
  longint      vector_base = -1;
  int          vector_count = 0;
  int          bit_delay [LINKS];
  int          skew_ps [LINKS];
  logic [47:0] payload [0:MAX_CROSSINGS-1][0:LINKS-1];

  // Error list: link, absolute crossing, symbol, kind (0 code violation,
  // 1 disparity)
  int          error_count = 0;
  int          error_link [MAX_ERRORS];
  longint      error_crossing [MAX_ERRORS];
  int          error_symbol [MAX_ERRORS];
  int          error_kind [MAX_ERRORS];

  // Seen by the checks
  longint      last_bit_end [0:255];
  longint      last_bit_crossing [0:255];
  longint      bit_index = 0;
  real         drift_accumulated = 0.0;

  logic [59:0] pattern [LINKS];
  logic        disparity [LINKS];
  longint      pattern_crossing [LINKS];

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      bit_delay[l] = 0;
      skew_ps[l] = 0;
      disparity[l] = 1'b0;
      pattern_crossing[l] = -1000000;
      for (int a = 0; a < MAX_CROSSINGS; a++) payload[a][l] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      last_bit_end[i] = 0;
      last_bit_crossing[i] = -1;
    end
  end

  function automatic longint floor_div(input longint value, input longint divisor);
    /* verilator no_inline_task */
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint bit_time(input longint index);
    return epoch_ps + longint'(offset_ps + drift_accumulated + real'(index) * BIT_PS);
  endfunction

  function automatic logic [47:0] crossing_payload(input longint crossing, input int link);
    longint index;
    if (vector_base < 0 || vector_count == 0 || crossing < vector_base) return '0;
    index = (crossing - vector_base) % longint'(vector_count);
    return payload[int'(index)][link];
  endfunction

  task automatic build_pattern(input int link, input longint crossing);
    logic [7:0]  bytes [6];
    logic        comma [6];
    logic [47:0] value;
    logic        rd;

    if (idle || crossing < 0) begin
      for (int s = 0; s < 6; s++) begin
        bytes[s] = 8'hBC;
        comma[s] = 1'b1;
      end
    end else if (crossing % pps_period == 0) begin
      bytes[0] = 8'hBC;
      comma[0] = !commas_off;
      bytes[1] = 8'(FIRST_LINK + link);
      comma[1] = 1'b0;
      for (int s = 2; s < 6; s++) begin
        bytes[s] = 8'h00;
        comma[s] = 1'b0;
      end
    end else begin
      value = crossing_payload(crossing, link);
      for (int s = 0; s < 6; s++) begin
        bytes[s] = value[8*s +: 8];
        comma[s] = 1'b0;
      end
    end

    rd = disparity[link];
    for (int s = 0; s < 6; s++) begin
      logic [9:0] code;
      int         kind;
      kind = -1;
      for (int e = 0; e < error_count; e++)
        if (error_link[e] == link && error_crossing[e] == crossing && error_symbol[e] == s)
          kind = error_kind[e];

      // A disparity error sends the other column's code, and the line
      // disparity then follows what was sent
      if (comma[s]) {rd, code} = encode_comma(rd);
      else if (kind == 1) {rd, code} = encode_data(bytes[s], ~rd);
      else {rd, code} = encode_data(bytes[s], rd);

      if (kind == 0) code = CODE_VIOLATION;
      pattern[link][59 - 10*s -: 10] = code;
    end
    disparity[link] = rd;
    pattern_crossing[link] = crossing;
  endtask

  initial begin
    longint t;
    clock = 1'b0;
    data = '0;
    bit_index = floor_div(-epoch_ps, 1667) - 1;
    while (bit_time(bit_index) < 0) bit_index++;

    forever begin
      // A halted side skips the bits it missed instead of catching up
      if (halted) begin
        clock = 1'b0;
        data = '0;
        wait (!halted);
        bit_index = longint'(real'($time - epoch_ps) / BIT_PS - (offset_ps + drift_accumulated) / BIT_PS) + 2;
        for (int l = 0; l < LINKS; l++) pattern_crossing[l] = -1000000;
      end
      t = bit_time(bit_index);
      if (t > $time) #(t - $time);

      for (int l = 0; l < LINKS; l++) begin
        longint position;
        longint crossing;
        int     slot;
        logic   value;
        position = bit_index - longint'(bit_delay[l]);
        crossing = floor_div(position, 60);
        slot = int'(position - crossing * 60);
        if (slot == 0 || pattern_crossing[l] != crossing) build_pattern(l, crossing);
        value = stuck ? 1'b0 : pattern[l][59 - slot];
        if (skew_ps[l] == 0) data[l] = value;
        else data[l] <= #(skew_ps[l]) value;
        if (slot == 59) begin
          longint finish;
          int     index;
          finish = t + longint'(skew_ps[l]) + longint'(BIT_PS);
          index = int'(crossing & 255);
          if (last_bit_crossing[index] != crossing) begin
            last_bit_crossing[index] = crossing;
            last_bit_end[index] = finish;
          end else if (finish > last_bit_end[index]) last_bit_end[index] = finish;
        end
      end

      // Clock edges sit in the middle of the bits
      t = t + longint'(BIT_PS / 2.0);
      if (t > $time) #(t - $time);
      if (!clock_stopped) clock = ~bit_index[0];
      else clock = 1'b0;

      bit_index++;
      drift_accumulated = drift_accumulated + drift_ps_per_us * BIT_PS * 1.0e-6;
    end
  end

endmodule
