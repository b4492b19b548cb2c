// Loss monitor: a source is lost when its synchronized level stops changing
module l1t_loss_monitor #(
  parameter int LIMIT = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic level,
  output logic lost
);

  localparam int COUNT_WIDTH = $clog2(LIMIT + 1);

  logic                   level_synced;
  logic                   level_previous;
  logic [COUNT_WIDTH-1:0] quiet_cycles;

  l1t_sync sync_level (
    .clk (clk),
    .rst (rst),
    .d   (level),
    .q   (level_synced)
  );

  // The monitor starts as lost, so a source must be seen toggling first.
  always_ff @(posedge clk) begin
    if (rst) begin
      level_previous <= 1'b0;
      quiet_cycles   <= COUNT_WIDTH'(LIMIT);
      lost           <= 1'b1;
    end else begin
      level_previous <= level_synced;
      if (level_synced != level_previous) begin
        quiet_cycles <= '0;
        lost         <= 1'b0;
      end else if (quiet_cycles != COUNT_WIDTH'(LIMIT)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
        lost         <= quiet_cycles == COUNT_WIDTH'(LIMIT - 1);
      end
    end
  end

endmodule
