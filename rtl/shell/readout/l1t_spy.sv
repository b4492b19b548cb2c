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
  input  logic [8:0]    spy_control,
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

  // arming and crossing count
  logic       armed, recording, done, from_accept, accept_mode_seen;
  logic [7:0] recorded;
  logic [7:0] last_index;
  logic [23:0] first_m;
  logic       record_now, first_now;

  // 0 and values above 64 record the whole buffer
  assign last_index = (spy_control[7:0] == 8'd0 || spy_control[7:0] > 8'd64)
                      ? 8'd63 : spy_control[7:0] - 8'd1;
  assign first_now  = spy_valid && armed && (!from_accept || spy_decision[ACCEPT_BIT]);
  assign record_now = first_now || (spy_valid && recording);

  // Setting bit 8 arms the spy by itself, so a start command is not needed to
  // wait for the next accept.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed            <= 1'b0;
      recording        <= 1'b0;
      done             <= 1'b0;
      from_accept      <= 1'b0;
      accept_mode_seen <= spy_control[8];
      recorded         <= '0;
      first_m          <= '0;
    end else begin
      accept_mode_seen <= spy_control[8];

      if (start || (spy_control[8] && !accept_mode_seen)) begin
        armed       <= 1'b1;
        recording   <= 1'b0;
        done        <= 1'b0;
        from_accept <= spy_control[8];
      end else if (record_now) begin
        if (first_now) begin
          armed     <= 1'b0;
          recording <= 1'b1;
          recorded  <= '0;
          first_m   <= spy_m;
        end else begin
          recorded <= recorded + 8'd1;
        end

        if ((first_now ? 8'd0 : recorded + 8'd1) == last_index) begin
          recording <= 1'b0;
          done      <= 1'b1;
        end
      end
    end
  end

  assign status = {first_m, 6'd0, done, armed || recording};

  // capture and row writes
  // The rows move up by one per write, so the RAM data always comes from row
  // 0 and needs no multiplexer on write_row.
  logic [31:0] held [WRITTEN_ROWS][LANES];
  logic [5:0]  held_index;
  logic        writing;
  logic [3:0]  write_row;

  always_ff @(posedge clk) begin
    if (record_now) begin
      held[0][0] <= {spy_m[19:0], spy_decision};
      held[0][1] <= {30'd0, spy_electron_count};
      held[8][2] <= '0;
      held[8][3] <= '0;
      for (int k = 0; k < 16; k++) begin
        held[(2 + 2*k) / LANES][(2 + 2*k) % LANES] <= spy_candidates[64*k + 32 +: 32];
        held[(3 + 2*k) / LANES][(3 + 2*k) % LANES] <= spy_candidates[64*k +: 32];
      end
      held_index <= first_now ? 6'd0 : 6'(recorded + 8'd1);
    end else if (writing) begin
      for (int row = 0; row < WRITTEN_ROWS - 1; row++) begin
        for (int lane = 0; lane < LANES; lane++) held[row][lane] <= held[row+1][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing   <= 1'b0;
      write_row <= '0;
    end else if (record_now) begin
      writing   <= 1'b1;
      write_row <= '0;
    end else if (writing) begin
      write_row <= write_row + 4'd1;
      if (write_row == 4'(WRITTEN_ROWS - 1)) writing <= 1'b0;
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
