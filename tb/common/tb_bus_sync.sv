// Bus synchronizer against its contract, on several unrelated clock pairs
`timescale 1ps / 1ps

// One source and destination clock pair with its own synchronizer, stimulus
// and monitors. Words carry their index in the upper half and a hash of it
// in the lower half, so a word that mixes two others is seen as never sent.
module tb_bus_sync_pair #(
  parameter string NAME        = "pair",
  parameter int    SOURCE_HALF = 5000,
  parameter int    DEST_HALF   = 5000,
  parameter int    DEST_PHASE  = 0,
  parameter int    ROUNDS      = 80,
  parameter int    SEED        = 1
);

  int   passed = 0;
  int   failed = 0;
  logic done = 1'b0;

  localparam int          WIDTH       = 32;
  localparam logic [31:0] RESET_VALUE = 32'hC0DE_0001;
  localparam int          BOUND       = 10;
  localparam longint      SLOW_PERIOD = 2 * (SOURCE_HALF > DEST_HALF ? SOURCE_HALF : DEST_HALF);
  localparam int          WORDS       = 65536;

  function automatic logic [15:0] tag(input logic [15:0] index);
    logic [31:0] x;
    x = {index, 16'h9E37} * 32'h045D_9F3B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 13);
    return x[15:0];
  endfunction

  function automatic logic [31:0] word_of(input int index);
    return {16'(index), tag(16'(index))};
  endfunction

  function automatic logic well_formed(input logic [31:0] word);
    return word[15:0] == tag(word[31:16]);
  endfunction

  // clocks
  logic source_clk = 1'b0;
  logic dest_clk = 1'b0;

  always #(SOURCE_HALF) source_clk = ~source_clk;

  initial begin
    #(DEST_PHASE);
    forever #(DEST_HALF) dest_clk = ~dest_clk;
  end

  // device under test
  logic        source_rst = 1'b1;
  logic [31:0] source_data = word_of(0);
  logic        dest_rst = 1'b1;
  logic [31:0] dest_data;

  l1t_bus_sync #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) dut (
    .source_clk  (source_clk),
    .source_rst  (source_rst),
    .source_data (source_data),
    .dest_clk    (dest_clk),
    .dest_rst    (dest_rst),
    .dest_data   (dest_data)
  );

  // stimulus random numbers
  logic [31:0] random_state = 32'(SEED) * 32'h9E37_79B9 + 32'd1;

  function automatic int pick(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // source words
  localparam int HOLD = 0, EVERY_CYCLE = 1, EVERY_OTHER = 2;

  int next_index = 1;
  int mode = HOLD;
  logic skip = 1'b0;

  always @(posedge source_clk) begin
    if (mode == EVERY_CYCLE || (mode == EVERY_OTHER && !skip)) begin
      source_data <= word_of(next_index);
      next_index  <= next_index + 1;
    end
    skip <= ~skip;
  end

  // words presented, and the word the source has held since when
  longint presented_at [WORDS];
  logic   source_live = 1'b0;
  logic [31:0] current_word;
  longint word_since = 0;

  initial for (int i = 0; i < WORDS; i++) presented_at[i] = -1;

  // A word on source_data at a source edge counts as presented even in
  // reset, but the bound only runs once the source is out of reset.
  always @(posedge source_clk) begin
    if (presented_at[source_data[31:16]] < 0 && well_formed(source_data))
      presented_at[source_data[31:16]] = $time;
    if (source_rst) begin
      source_live = 1'b0;
    end else begin
      if (!source_live || source_data != current_word) begin
        current_word = source_data;
        word_since   = $time;
      end
      source_live = 1'b1;
    end
  end

  // destination edges and reset
  longint last_edge = -1;
  longint edge_before = -1;
  logic   dest_live = 1'b0;
  logic   reset_sampled = 1'b0;
  logic   reset_applied = 1'b0;
  longint dest_since = 0;

  int changes = 0;
  int unknown_errors = 0;
  int word_errors = 0;
  int early_errors = 0;
  int reset_cycles = 0;
  int reset_errors = 0;
  int windows = 0;
  int late_errors = 0;
  longint checked_since = -1;

  // windows after a reset of either side
  localparam int WORD_CHANGE = 0, SOURCE_RESET = 1, DEST_RESET = 2;
  int   windows_of [3] = '{0, 0, 0};
  logic source_reset_seen = 1'b0;
  logic dest_reset_seen = 1'b0;

  always @(posedge source_clk) if (source_rst) source_reset_seen = 1'b1;

  task automatic report(input string message);
    if (word_errors + early_errors + reset_errors + late_errors + unknown_errors < 6)
      $display("%t %s: %s", $time, NAME, message);
  endtask

  always @(posedge dest_clk) begin
    longint since;

    edge_before = last_edge;
    last_edge   = $time;

    // held at RESET_VALUE in the cycle after a reset edge
    if (reset_sampled) begin
      reset_cycles++;
      if (dest_data !== RESET_VALUE) begin
        report($sformatf("dest_data %h in reset", dest_data));
        reset_errors++;
      end
    end
    reset_sampled = dest_rst;
    if (dest_rst) reset_applied = 1'b1;

    if (dest_rst) begin
      dest_live       = 1'b0;
      dest_reset_seen = 1'b1;
    end else if (!dest_live) begin
      dest_live  = 1'b1;
      dest_since = $time;
    end

    // the source's word within the bound once both sides are out of reset
    since = word_since > dest_since ? word_since : dest_since;
    if (source_live && dest_live && $time - since >= BOUND * SLOW_PERIOD) begin
      if (checked_since != since) begin
        checked_since = since;
        windows++;
        if (source_reset_seen) windows_of[SOURCE_RESET]++;
        if (dest_reset_seen) windows_of[DEST_RESET]++;
        if (!source_reset_seen && !dest_reset_seen) windows_of[WORD_CHANGE]++;
        source_reset_seen = 1'b0;
        dest_reset_seen   = 1'b0;
      end
      if (dest_data !== current_word) begin
        report($sformatf("dest_data %h, source has held %h for %0d ps", dest_data, current_word,
                         $time - since));
        late_errors++;
      end
    end
  end

  // every value shown, as soon as it changes
  always @(dest_data) begin
    if (reset_applied) begin
      changes++;
      if ($isunknown(dest_data)) begin
        report($sformatf("dest_data %h has unknown bits", dest_data));
        unknown_errors++;
      end else if (dest_data != RESET_VALUE) begin
        if (!well_formed(dest_data) || presented_at[dest_data[31:16]] < 0) begin
          report($sformatf("dest_data %h was never presented", dest_data));
          word_errors++;
        end else if (edge_before < 0 || presented_at[dest_data[31:16]] >= edge_before) begin
          // The source took this word only after the previous destination
          // edge, so a real destination could have caught its bits changing.
          report($sformatf("dest_data %h shown at %0d ps, presented at %0d ps, previous destination edge %0d ps",
                           dest_data, $time, presented_at[dest_data[31:16]], edge_before));
          early_errors++;
        end
      end
    end
  end

  // script
  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("pass %s: %s", NAME, name);
    end else begin
      failed++;
      $display("FAIL %s: %s", NAME, name);
    end
  endtask

  task automatic source_reset(input int cycles);
    @(posedge source_clk) source_rst <= 1'b1;
    repeat (cycles) @(posedge source_clk);
    source_rst <= 1'b0;
  endtask

  task automatic dest_reset(input int cycles);
    @(posedge dest_clk) dest_rst <= 1'b1;
    repeat (cycles) @(posedge dest_clk);
    dest_rst <= 1'b0;
  endtask

  task automatic slow_cycles(input int count);
    #(count * SLOW_PERIOD);
  endtask

  int event_kind;

  // The script is an always process that stops for good at its end. Verilator
  // makes a non-blocking assignment in an initial process blocking, and the
  // synchronizer would then take the stimulus at the clock edge it follows.
  always begin
    // resets released one side at a time
    slow_cycles(3);
    if (SEED % 2 == 0) begin
      @(posedge source_clk) source_rst <= 1'b0;
      slow_cycles(pick(1, 4));
      @(posedge dest_clk) dest_rst <= 1'b0;
    end else begin
      @(posedge dest_clk) dest_rst <= 1'b0;
      slow_cycles(pick(1, 4));
      @(posedge source_clk) source_rst <= 1'b0;
    end
    slow_cycles(BOUND + 2);

    for (int round = 0; round < ROUNDS; round++) begin
      @(posedge source_clk) mode <= pick(0, 3) == 0 ? EVERY_OTHER : EVERY_CYCLE;
      repeat (pick(1, 60)) @(posedge source_clk);

      // a reset of one side alone, or of both, while words keep changing
      event_kind = pick(0, 5);
      case (event_kind)
        1: source_reset(pick(1, 6));
        2: dest_reset(pick(1, 6));
        3: begin
          source_reset(pick(1, 3));
          dest_reset(pick(1, 3));
        end
        default: ;
      endcase
      repeat (pick(0, 8)) @(posedge source_clk);

      // the source stops, mostly for longer than the bound
      @(posedge source_clk) mode <= HOLD;
      slow_cycles(pick(0, 3) == 0 ? pick(1, BOUND) : pick(BOUND + 1, BOUND + 6));
    end
    slow_cycles(BOUND + 2);

    check($sformatf("every value shown is a presented word or RESET_VALUE (%0d changes)", changes),
          word_errors == 0 && changes > ROUNDS);
    check("no unknown bits once the destination has been reset", unknown_errors == 0);
    check($sformatf("every word shown was presented before the previous destination edge (%0d shown too early)",
                    early_errors), early_errors == 0);
    check($sformatf("RESET_VALUE while dest_rst is asserted (%0d cycles)", reset_cycles),
          reset_errors == 0 && reset_cycles > ROUNDS / 6);
    check($sformatf("source word shown within %0d cycles of the slower clock (%0d windows)", BOUND, windows),
          late_errors == 0 && windows > ROUNDS / 2);
    check($sformatf("windows after a word change %0d, a source reset %0d, a destination reset %0d",
                    windows_of[WORD_CHANGE], windows_of[SOURCE_RESET], windows_of[DEST_RESET]),
          windows_of[WORD_CHANGE] > 0 && windows_of[SOURCE_RESET] > 2 && windows_of[DEST_RESET] > 2);
    check($sformatf("word indices stay below %0d (%0d used)", WORDS, next_index), next_index < WORDS);
    done = 1'b1;
    wait (!done);
  end

endmodule

module tb_bus_sync;

  // destination faster, slower, near equal either way, and far apart
  tb_bus_sync_pair #(.NAME("dest faster"), .SOURCE_HALF(5003), .DEST_HALF(1871), .DEST_PHASE(311), .SEED(2))
    faster ();
  tb_bus_sync_pair #(.NAME("dest slower"), .SOURCE_HALF(1693), .DEST_HALF(6427), .DEST_PHASE(977), .SEED(3))
    slower ();
  tb_bus_sync_pair #(.NAME("near equal, dest slower"), .SOURCE_HALF(4001), .DEST_HALF(4013), .DEST_PHASE(2000),
                     .SEED(4))
    near_slower ();
  tb_bus_sync_pair #(.NAME("near equal, dest faster"), .SOURCE_HALF(3343), .DEST_HALF(3329), .DEST_PHASE(17),
                     .SEED(5))
    near_faster ();
  tb_bus_sync_pair #(.NAME("dest 13 times slower"), .SOURCE_HALF(977), .DEST_HALF(12553), .DEST_PHASE(4441),
                     .SEED(6))
    far_slower ();
  tb_bus_sync_pair #(.NAME("dest 8 times faster"), .SOURCE_HALF(11003), .DEST_HALF(1409), .DEST_PHASE(733),
                     .SEED(7))
    far_faster ();

  wire all_done = faster.done && slower.done && near_slower.done && near_faster.done && far_slower.done &&
                  far_faster.done;

  int passed;
  int failed;

  initial begin
    while (all_done !== 1'b1 && $time < 64'd10_000_000_000) #(100_000);
    passed = faster.passed + slower.passed + near_slower.passed + near_faster.passed + far_slower.passed +
             far_faster.passed;
    failed = faster.failed + slower.failed + near_slower.failed + near_faster.failed + far_slower.failed +
             far_faster.failed;
    if (all_done !== 1'b1) begin
      $display("FAIL time limit");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
