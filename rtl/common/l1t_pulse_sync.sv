// Single-cycle pulse from one clock domain to another through a toggle
module l1t_pulse_sync (
  input  logic source_clk,
  input  logic source_hold,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst,
  output logic dest_pulse
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  initial toggle = 1'b0;

  // Neither side clears the toggle state on its own reset. A reset of one side
  // alone would otherwise make the other side see a toggle that never
  // happened. Pulses offered during source_hold or the destination's reset
  // are dropped. source_hold must come from a flop of the source domain,
  // never from its asynchronously asserted reset, which the toggle would
  // take at any phase.
  always_ff @(posedge source_clk) begin
    if (source_pulse && !source_hold) toggle <= ~toggle;
  end

  l1t_sync sync_toggle (
    .clk (dest_clk),
    .rst (1'b0),
    .d   (toggle),
    .q   (toggle_synced)
  );

  always_ff @(posedge dest_clk) toggle_seen <= toggle_synced;

  assign dest_pulse = (toggle_synced ^ toggle_seen) && !dest_rst;

endmodule
