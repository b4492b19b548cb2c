// Dual-clock event FIFO between the event builder and the MAC, with the joint
// reset of both pointers. The RAM holds 24 event slots of 149 entries, so the
// pointers that cross between domains are Gray-coded event counts and the read
// side sees an event only after its last entry is written. A reset request of
// either domain holds both sides, lets the MAC finish its datagram, counts the
// accepted events that were never sent and then clears both pointers at once.
module l1t_derandomizer (
  input  logic        ctrl_clk,
  input  logic        rst_ctrl,
  input  logic        proc_reset_request,
  input  logic        eth_reset_request,
  input  logic        reset_run,
  input  logic [4:0]  derand_busy_events,
  output logic [15:0] lost_events,

  input  logic        proc_clk,
  input  logic        rst_proc,
  input  logic        accept,
  input  logic        write_enable,
  input  logic [7:0]  write_offset,
  input  logic [63:0] write_data,
  input  logic        write_commit,
  output logic        slot_free,
  output logic        write_hold,
  output logic        derand_busy,

  input  logic        eth_clk,
  output logic        rst_eth,
  output logic        event_ready,
  output logic        read_hold,
  input  logic [7:0]  read_offset,
  output logic [63:0] read_data,
  input  logic        read_release,
  input  logic        mac_sending
);

  localparam int SLOTS = 24;
  localparam int ENTRIES = 149;
  localparam int DEPTH = 3584;
  localparam logic [11:0] LAST_BASE = 12'((SLOTS - 1) * ENTRIES);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // joint reset controller
  typedef enum logic [1:0] {
    RUN,
    STOP,
    CLEAR,
    RELEASE
  } reset_state_t;

  reset_state_t state;
  logic         hold;
  logic         clear_request;
  logic         eth_reset;
  logic [6:0]   guard;
  logic         lost_add_valid;
  logic [5:0]   lost_add;
  logic [5:0]   accept_gray_ctrl, sent_gray_ctrl;
  logic         mac_idle_ctrl;
  logic         clear_proc_seen, clear_eth_seen;
  logic         clear_proc, clear_eth;
  logic         mac_idle;
  logic [5:0]   accept_gray, sent_gray;

  l1t_sync #(.WIDTH(6)) sync_accept_ctrl (
    .clk (ctrl_clk), .rst (rst_ctrl), .d (accept_gray), .q (accept_gray_ctrl)
  );

  l1t_sync #(.WIDTH(6)) sync_sent_ctrl (
    .clk (ctrl_clk), .rst (rst_ctrl), .d (sent_gray), .q (sent_gray_ctrl)
  );

  l1t_sync #(.WIDTH(3)) sync_status_ctrl (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   ({mac_idle, clear_proc, clear_eth}),
    .q   ({mac_idle_ctrl, clear_proc_seen, clear_eth_seen})
  );

  // The capture waits 64 control cycles (1.28 us) after the hold so that an
  // accept decided just before the busy reached the trigger is still counted.
  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      state          <= CLEAR;
      hold           <= 1'b1;
      clear_request  <= 1'b1;
      eth_reset      <= 1'b1;
      guard          <= '0;
      lost_add_valid <= 1'b0;
      lost_add       <= '0;
    end else begin
      lost_add_valid <= 1'b0;

      case (state)
        RUN: begin
          if (proc_reset_request || eth_reset_request) begin
            state <= STOP;
            hold  <= 1'b1;
            guard <= '0;
          end
        end

        STOP: begin
          if (!guard[6]) guard <= guard + 7'd1;
          if (guard[6] && mac_idle_ctrl) begin
            state          <= CLEAR;
            clear_request  <= 1'b1;
            eth_reset      <= eth_reset_request;
            lost_add_valid <= 1'b1;
            lost_add       <= gray_to_binary(accept_gray_ctrl) - gray_to_binary(sent_gray_ctrl);
          end
        end

        CLEAR: begin
          eth_reset <= eth_reset_request;
          if (!proc_reset_request && !eth_reset_request && clear_proc_seen && clear_eth_seen) begin
            state         <= RELEASE;
            clear_request <= 1'b0;
            eth_reset     <= 1'b0;
          end
        end

        RELEASE: begin
          if (!clear_proc_seen && !clear_eth_seen) begin
            state <= RUN;
            hold  <= 1'b0;
          end
        end

        default: state <= CLEAR;
      endcase
    end
  end

  // lost-event counter
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost_events} + 17'(lost_add);

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl || reset_run) lost_events <= '0;
    else if (lost_add_valid)   lost_events <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
  end

  // domain resets
  l1t_reset_sync reset_clear_proc (
    .clk (proc_clk), .reset_request (clear_request), .rst (clear_proc)
  );

  l1t_reset_sync reset_clear_eth (
    .clk (eth_clk), .reset_request (clear_request), .rst (clear_eth)
  );

  l1t_reset_sync reset_eth (
    .clk (eth_clk), .reset_request (eth_reset), .rst (rst_eth)
  );

  // write side
  logic        hold_proc;
  logic [5:0]  committed, accepted;
  logic [5:0]  committed_gray;
  logic [5:0]  released_gray_proc;
  logic [5:0]  released_proc;
  logic [11:0] write_base;
  logic        ram_write_enable;
  logic [11:0] ram_write_address;
  logic [63:0] ram_write_data;
  logic        commit_late;
  logic        reset_seen;
  logic [4:0]  busy_events_proc;
  logic [5:0]  stored, in_flight;

  l1t_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_hold_proc (
    .clk (proc_clk), .rst (rst_proc), .d (hold), .q (hold_proc)
  );

  l1t_sync #(.WIDTH(6)) sync_released_proc (
    .clk (proc_clk), .rst (rst_proc), .d (sent_gray), .q (released_gray_proc)
  );

  l1t_bus_sync #(.WIDTH(5), .RESET_VALUE(5'd20)) sync_busy_events (
    .source_clk  (ctrl_clk),
    .source_rst  (rst_ctrl),
    .source_data (derand_busy_events),
    .dest_clk    (proc_clk),
    .dest_rst    (rst_proc),
    .dest_data   (busy_events_proc)
  );

  // The hold is up before every clear and drops only after it, so the clears
  // themselves, which are asserted at any phase, stay out of the holds.
  assign write_hold    = hold_proc;
  assign stored        = committed - released_proc;
  assign in_flight     = accepted - released_proc;
  assign slot_free     = stored < 6'(SLOTS);

  // A registered copy of the processing reset refuses accepts, which the
  // counts below must not take from the reset itself.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) reset_seen <= 1'b1;
    else          reset_seen <= 1'b0;
  end

  // Pointers that cross domains are cleared asynchronously, so they are zero
  // even when the processing clock has stopped with its reference.
  always_ff @(posedge proc_clk or posedge clear_proc) begin
    if (clear_proc) begin
      accepted       <= '0;
      accept_gray    <= '0;
      committed      <= '0;
      committed_gray <= '0;
      write_base     <= '0;
      ram_write_enable <= 1'b0;
      commit_late      <= 1'b0;
    end else begin
      // The processing reset is asserted at any phase of proc_clk, so it is
      // never taken here as data, where the write and commit bits could
      // resolve apart. The hold synchronizer, which the reset sets at its
      // first edge, refuses them from the next cycle. A commit also needs
      // its own last write, in case the builder's two flags took that first
      // edge apart.
      ram_write_enable <= write_enable && !write_hold;
      commit_late      <= write_commit && write_enable && !write_hold;

      if (accept && !reset_seen) begin
        accepted    <= accepted + 6'd1;
        accept_gray <= (accepted + 6'd1) ^ ((accepted + 6'd1) >> 1);
      end

      if (commit_late) begin
        committed      <= committed + 6'd1;
        committed_gray <= (committed + 6'd1) ^ ((committed + 6'd1) >> 1);
        write_base     <= (write_base == LAST_BASE) ? 12'd0 : write_base + 12'(ENTRIES);
      end
    end
  end

  // The sent count is converted from Gray in a register of its own, which
  // takes the conversion out of the slot_free path into the event builder.
  // Releases are seen one cycle later, which only delays a free slot.
  always_ff @(posedge proc_clk) begin
    if (rst_proc) released_proc <= '0;
    else          released_proc <= gray_to_binary(released_gray_proc);
  end

  always_ff @(posedge proc_clk) begin
    ram_write_address <= write_base + 12'(write_offset);
    ram_write_data    <= write_data;
  end

  always_ff @(posedge proc_clk) begin
    if (rst_proc) derand_busy <= 1'b1;
    else          derand_busy <= write_hold || in_flight >= 6'(busy_events_proc);
  end

  // read side
  logic        hold_eth;
  logic [5:0]  committed_gray_eth;
  logic [5:0]  read_events;
  logic [11:0] read_base;
  logic [11:0] ram_read_address;

  l1t_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_hold_eth (
    .clk (eth_clk), .rst (rst_eth), .d (hold), .q (hold_eth)
  );

  l1t_sync #(.WIDTH(6)) sync_committed_eth (
    .clk (eth_clk), .rst (rst_eth), .d (committed_gray), .q (committed_gray_eth)
  );

  assign read_hold = hold_eth;

  always_ff @(posedge eth_clk or posedge clear_eth) begin
    if (clear_eth) begin
      read_events <= '0;
      sent_gray   <= '0;
      read_base   <= '0;
      event_ready <= 1'b0;
    end else begin
      event_ready <= gray_to_binary(committed_gray_eth) != read_events && !read_release;
      if (read_release) begin
        read_events <= read_events + 6'd1;
        sent_gray   <= (read_events + 6'd1) ^ ((read_events + 6'd1) >> 1);
        read_base   <= (read_base == LAST_BASE) ? 12'd0 : read_base + 12'(ENTRIES);
      end
    end
  end

  always_ff @(posedge eth_clk) begin
    if (rst_eth) mac_idle <= 1'b1;
    else         mac_idle <= hold_eth && !mac_sending;
  end

  always_ff @(posedge eth_clk) begin
    ram_read_address <= read_base + 12'(read_offset);
  end

  l1t_dual_clock_ram #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) ram (
    .write_clk     (proc_clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (eth_clk),
    .read_enable   (1'b1),
    .read_address  (ram_read_address),
    .read_data     (read_data)
  );

endmodule
