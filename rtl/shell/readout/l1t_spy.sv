// Records the decision word and core results of a run of crossings for the
// host. A start arms the spy, which then records SPY_CONTROL crossings from
// the next crossing, or from the next accepted one when bit 8 is set. Every
// crossing takes 64 words in four RAM lanes, of which the first nine rows (34
// words) are written, and the host reads single words on the control clock.
module l1t_spy (
  input  logic          clk,
  input  logic          rst,
  input  logic          spy_valid,
  input  logic [23:0]   spy_m,
  input  logic [11:0]   spy_decision,
  input  logic [1:0]    spy_electron_count,
  input  logic [1023:0] spy_candidates,

  // SPY_CONTROL, decoded
  input  logic          accept_start,
  input  logic          stop_first,
  input  logic [7:0]    stop_after,

  input  logic          start,
  output logic [31:0]   status,

  input  logic          host_clk,
  input  logic          host_read,
  input  logic [11:0]   host_address,
  output logic [31:0]   host_read_data
);

  localparam int LANES = 4;
  localparam int ROWS = 16;
  localparam int WRITTEN_ROWS = 9;
  localparam int USED_WORDS = 34;
  localparam int ACCEPT_BIT = 5;
  localparam int HELD_WORDS = WRITTEN_ROWS * LANES;

  // decision inputs
  // The trigger's decided and word registers sit across the die, so they
  // drive one register each here and the recording state runs a cycle later.
  logic        valid_in;
  logic [11:0] decision_in;

  always_ff @(posedge clk) begin
    if (rst) valid_in <= 1'b0;
    else     valid_in <= spy_valid;
    decision_in <= spy_decision;
  end

  // arming and crossing count
  // A record is the last when recorded + 1 equals the count less one, and
  // the count arrives decoded so that this is a compare of two registers.
  // The state enables then see only the start, arming and record flags.
  // A run is done once it was armed and is neither armed nor recording, so
  // done needs no register of its own behind that compare.
  logic       armed, recording, done, run_seen, from_accept, accept_mode_seen;
  logic [7:0] recorded;
  logic [23:0] first_m;
  logic       restart, record_now, first_now, step_now, step_last;

  assign restart    = start || (accept_start && !accept_mode_seen);
  assign first_now  = valid_in && armed && (!from_accept || decision_in[ACCEPT_BIT]);
  assign step_now   = valid_in && recording;
  assign record_now = first_now || step_now;
  assign step_last  = recorded == stop_after;

  // Setting bit 8 arms the spy by itself, so a start command is not needed to
  // wait for the next accept.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed            <= 1'b0;
      recording        <= 1'b0;
      run_seen         <= 1'b0;
      from_accept      <= 1'b0;
      accept_mode_seen <= accept_start;
      recorded         <= '0;
      first_m          <= '0;
    end else begin
      accept_mode_seen <= accept_start;

      if (restart) begin
        armed       <= 1'b1;
        recording   <= 1'b0;
        run_seen    <= 1'b1;
        from_accept <= accept_start;
      end else if (first_now) begin
        armed     <= 1'b0;
        recording <= !stop_first;
        recorded  <= '0;
        first_m   <= spy_m;
      end else if (step_now) begin
        recording <= !step_last;
        recorded  <= recorded + 8'd1;
      end
    end
  end

  assign done   = run_seen && !armed && !recording;
  assign status = {first_m, 6'd0, done, armed || recording};

  // capture and row writes
  // A record is written one cycle after record_now, each word loaded from its
  // own copy of the strobe. The core results and m are held for 12 cycles
  // from result_start and spy_valid comes six cycles after it, so they are
  // still the recorded crossing's two cycles after spy_valid. The rows move
  // up by one every cycle, so the RAM data always comes from row 0 and the
  // shift needs no enable.
  logic [31:0] fresh [HELD_WORDS];
  logic [31:0] held [WRITTEN_ROWS][LANES];
  logic [HELD_WORDS-1:0] load_word;
  logic        record_late;
  logic [5:0]  index_late;
  logic [5:0]  held_index;
  logic        writing;
  logic [3:0]  write_row;

  always_comb begin
    fresh[0] = {spy_m[19:0], decision_in};
    fresh[1] = {30'd0, spy_electron_count};
    for (int k = 0; k < 16; k++) begin
      fresh[2 + 2*k] = spy_candidates[64*k + 32 +: 32];
      fresh[3 + 2*k] = spy_candidates[64*k +: 32];
    end
    fresh[34] = '0;
    fresh[35] = '0;
  end

  l1t_copy_reg #(
    .WIDTH (HELD_WORDS)
  ) load_copies (
    .clk    (clk),
    .enable (1'b1),
    .d      ({HELD_WORDS{record_now}}),
    .q      (load_word)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < WRITTEN_ROWS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (load_word[LANES*row + lane]) held[row][lane] <= fresh[LANES*row + lane];
        else if (row < WRITTEN_ROWS - 1) held[row][lane] <= held[row < WRITTEN_ROWS - 1 ? row + 1 : row][lane];
      end
    end
    index_late <= first_now ? 6'd0 : 6'(recorded + 8'd1);
    if (record_late) held_index <= index_late;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_late <= 1'b0;
      writing     <= 1'b0;
      write_row   <= '0;
    end else begin
      record_late <= record_now;
      if (record_late) begin
        writing   <= 1'b1;
        write_row <= '0;
      end else if (writing) begin
        write_row <= write_row + 4'd1;
        if (write_row == 4'(WRITTEN_ROWS - 1)) writing <= 1'b0;
      end
    end
  end

  // host reads
  logic [1:0]  read_lane;
  logic        read_unused;
  logic [31:0] lane_data [LANES];

  always_ff @(posedge host_clk) begin
    if (host_read) begin
      read_lane   <= host_address[1:0];
      read_unused <= host_address[5:0] >= 6'(USED_WORDS);
    end
    host_read_data <= read_unused ? 32'd0 : lane_data[read_lane];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    l1t_dual_clock_ram #(
      .WIDTH (32),
      .DEPTH (64 * ROWS)
    ) ram (
      .write_clk     (clk),
      .write_enable  (writing),
      .write_address ({held_index, write_row}),
      .write_data    (held[0][lane]),
      .read_clk      (host_clk),
      .read_enable   (host_read),
      .read_address  ({host_address[11:6], host_address[5:2]}),
      .read_data     (lane_data[lane])
    );
  end

endmodule
