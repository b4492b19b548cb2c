// Exhaustive check of l1t_dec8b10b against the testbench encoder
`timescale 1ns / 1ps

module tb_dec8b10b;

  `include "l1t_enc8b10b_model.svh"

  logic       clk = 1'b0;
  logic [9:0] code;
  logic       disparity_in;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_error;
  logic       disparity_out;

  logic [7:0] registered_data;
  logic       registered_control;
  logic       registered_code_error;
  logic       registered_disparity_error;
  logic       registered_disparity_out;

  logic [7:0] pipelined_data;
  logic       pipelined_control;
  logic       pipelined_code_error;
  logic       pipelined_disparity_error;
  logic       pipelined_disparity_out;

  // Comma and match flags of every form, at two bytes. D21.5 has one code
  // for both disparities, and D28.5 has two and shares its byte with K28.5.
  localparam int   FORMS       = 3;
  localparam int   MATCH_COUNT = 2;
  localparam logic [8*MATCH_COUNT-1:0] MATCH_BYTES = {8'hBC, 8'hB5};
  localparam int   FLAGGED     = FORMS * MATCH_COUNT;

  logic [8*FLAGGED-1:0] flag_data;
  logic [FLAGGED-1:0]   flag_control;
  logic [FLAGGED-1:0]   flag_comma;
  logic [FLAGGED-1:0]   flag_match;

  int passed = 0;
  int failed = 0;

  l1t_dec8b10b dut (
    .clk             (clk),
    .code            (code),
    .disparity_in    (disparity_in),
    .data            (data),
    .control         (control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .disparity_out   (disparity_out)
  );

  l1t_dec8b10b #(
    .CHECK_REGISTER (1'b1)
  ) registered_dut (
    .clk             (clk),
    .code            (code),
    .disparity_in    (disparity_in),
    .data            (registered_data),
    .control         (registered_control),
    .code_error      (registered_code_error),
    .disparity_error (registered_disparity_error),
    .disparity_out   (registered_disparity_out)
  );

  l1t_dec8b10b #(
    .LOOKUP_REGISTER (1'b1),
    .CHECK_REGISTER  (1'b1)
  ) pipelined_dut (
    .clk             (clk),
    .code            (code),
    .disparity_in    (disparity_in),
    .data            (pipelined_data),
    .control         (pipelined_control),
    .code_error      (pipelined_code_error),
    .disparity_error (pipelined_disparity_error),
    .disparity_out   (pipelined_disparity_out)
  );

  for (genvar m = 0; m < MATCH_COUNT; m++) begin : matching
    for (genvar f = 0; f < FORMS; f++) begin : form
      localparam int N = FORMS * m + f;

      /* verilator lint_off PINCONNECTEMPTY */
      l1t_dec8b10b #(
        .LOOKUP_REGISTER (f == 2),
        .CHECK_REGISTER  (f != 0),
        .MATCH_DATA      (MATCH_BYTES[8*m +: 8])
      ) decoder (
        .clk             (clk),
        .code            (code),
        .disparity_in    (disparity_in),
        .data            (flag_data[8*N +: 8]),
        .control         (flag_control[N]),
        .code_error      (),
        .disparity_error (),
        .disparity_out   (),
        .comma           (flag_comma[N]),
        .match           (flag_match[N])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  // The registered form must give the same results two edges after the code,
  // and the pipelined form three edges after, with a disparity error flagged
  // on every code error.
  int registered_mismatches = 0;
  int pipelined_mismatches = 0;

  task automatic compare_registered();
    if (registered_data !== data || registered_control !== control ||
        registered_code_error !== code_error ||
        registered_disparity_error !== (code_error || disparity_error) ||
        registered_disparity_out !== disparity_out) begin
      registered_mismatches++;
      if (registered_mismatches < 10)
        $display("registered form differs on code %b rd %b", code, disparity_in);
    end
    if (pipelined_data !== data || pipelined_control !== control ||
        pipelined_code_error !== code_error ||
        pipelined_disparity_error !== (code_error || disparity_error) ||
        pipelined_disparity_out !== disparity_out) begin
      pipelined_mismatches++;
      if (pipelined_mismatches < 10)
        $display("pipelined form differs on code %b rd %b", code, disparity_in);
    end
  endtask

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  logic [1023:0] image [2];
  logic [10:0]   encoded;
  int            mismatches;

  // character of every code in either table, as {control, data}
  logic [8:0]    character [1024];

  function automatic string form_name(input int n);
    string forms [FORMS] = '{"direct", "registered", "pipelined"};
    return $sformatf("%s decoder, MATCH_DATA %h", forms[n % FORMS], MATCH_BYTES[8*(n / FORMS) +: 8]);
  endfunction

  // Expected comma and match of decoder n. A code outside both tables has no
  // character, so the flags follow the decoder's own data and control, whatever
  // its errors say.
  function automatic logic [1:0] flags_of(input int n, input logic [9:0] value);
    logic [8:0] decoded;
    logic [7:0] wanted;
    wanted  = MATCH_BYTES[8*(n / FORMS) +: 8];
    decoded = (image[0][value] || image[1][value]) ? character[value] : {flag_control[n], flag_data[8*n +: 8]};
    return {decoded == {1'b1, 8'hBC}, decoded == {1'b0, wanted}};
  endfunction

  int flag_mismatches [FLAGGED];
  int stream_mismatches [FLAGGED];
  int streamed;
  logic [9:0] recent [FORMS];

  initial begin
    // reference values from the standard
    check("K28.5 minus", tb_encode(8'hBC, 1'b1, 1'b0) == {1'b1, 10'b0011111010});
    check("K28.5 plus", tb_encode(8'hBC, 1'b1, 1'b1) == {1'b0, 10'b1100000101});
    check("D0.0 minus", tb_encode(8'h00, 1'b0, 1'b0) == {1'b0, 10'b1001110100});
    check("D21.5", tb_encode(8'hB5, 1'b0, 1'b0) == {1'b0, 10'b1010101010});
    check("D17.7 minus", tb_encode(8'hF1, 1'b0, 1'b0) == {1'b1, 10'b1000110111});
    check("K23.7 minus", tb_encode(8'hF7, 1'b1, 1'b0) == {1'b0, 10'b1110101000});

    // every data and control character decodes back
    image[0] = '0;
    image[1] = '0;
    mismatches = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int k = 0; k < 2; k++) begin
        for (int value = 0; value < 256; value++) begin
          if (k == 1 && !tb_control_allowed(8'(value))) continue;
          encoded = tb_encode(8'(value), 1'(k), 1'(rd));
          image[rd][encoded[9:0]] = 1'b1;
          character[encoded[9:0]] = {1'(k), 8'(value)};
          code = encoded[9:0];
          disparity_in = 1'(rd);
          #1 clk = 1'b1;
          #1 clk = 1'b0;
          #1 clk = 1'b1;
          #1 clk = 1'b0;
          #1 clk = 1'b1;
          #1 clk = 1'b0;
          compare_registered();
          if (data != 8'(value) || control != 1'(k) || code_error || disparity_error ||
              disparity_out != encoded[10]) begin
            mismatches++;
            if (mismatches < 10)
              $display("decode %s%0d rd %0d code %b: data %h control %b errors %b%b rd %b",
                       k ? "K" : "D", value, rd, code, data, control, code_error, disparity_error,
                       disparity_out);
          end
        end
      end
    end
    check("268 characters per disparity decode", mismatches == 0);

    // every other code is rejected
    mismatches = 0;
    for (int n = 0; n < FLAGGED; n++) flag_mismatches[n] = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 1024; value++) begin
        code = 10'(value);
        disparity_in = 1'(rd);
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        compare_registered();
        for (int n = 0; n < FLAGGED; n++) begin
          if ({flag_comma[n], flag_match[n]} !== flags_of(n, code)) begin
            flag_mismatches[n]++;
            if (flag_mismatches[n] < 4)
              $display("%s: code %b rd %0d comma %b match %b, expected %b", form_name(n), code, rd,
                       flag_comma[n], flag_match[n], flags_of(n, code));
          end
        end
        if ((!code_error && !disparity_error) != image[rd][value] ||
            code_error != !(image[0][value] || image[1][value])) begin
          mismatches++;
          if (mismatches < 10)
            $display("reject code %b rd %0d: code_error %b disparity_error %b in table %b%b",
                     code, rd, code_error, disparity_error, image[0][value], image[1][value]);
        end
      end
    end
    check("codes outside the table rejected", mismatches == 0);
    check("registered form matches", registered_mismatches == 0);
    check("pipelined form matches", pipelined_mismatches == 0);
    for (int n = 0; n < FLAGGED; n++)
      check($sformatf("%s: comma and match on every code and disparity", form_name(n)), flag_mismatches[n] == 0);

    // A new code on every edge. Each form must show the character, comma and
    // match of one code together, one, two and three edges after it.
    streamed = 0;
    for (int n = 0; n < FLAGGED; n++) stream_mismatches[n] = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 1024; value++) begin
        if (!image[0][value] && !image[1][value]) continue;
        code = 10'(value);
        disparity_in = 1'(rd);
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        recent[2] = recent[1];
        recent[1] = recent[0];
        recent[0] = code;
        streamed++;
        if (streamed < FORMS) continue;
        for (int n = 0; n < FLAGGED; n++) begin
          logic [9:0] sent;
          sent = recent[n % FORMS];
          if ({flag_control[n], flag_data[8*n +: 8]} !== character[sent] ||
              {flag_comma[n], flag_match[n]} !== flags_of(n, sent)) begin
            stream_mismatches[n]++;
            if (stream_mismatches[n] < 4)
              $display("%s: code %b streamed, seen %b %h comma %b match %b", form_name(n), sent,
                       flag_control[n], flag_data[8*n +: 8], flag_comma[n], flag_match[n]);
          end
        end
      end
    end
    for (int n = 0; n < FLAGGED; n++)
      check($sformatf("%s: comma and match in step with data and control (%0d codes)", form_name(n), streamed),
            stream_mismatches[n] == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
