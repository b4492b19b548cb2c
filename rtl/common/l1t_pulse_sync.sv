// Single-cycle pulse from one clock domain to another through a toggle
module l1t_pulse_sync (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst,
  output logic dest_pulse
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst)        toggle <= 1'b0;
    else if (source_pulse) toggle <= ~toggle;
  end

  l1t_sync sync_toggle (
    .clk (dest_clk),
    .rst (dest_rst),
    .d   (toggle),
    .q   (toggle_synced)
  );

  always_ff @(posedge dest_clk) begin
    if (dest_rst) toggle_seen <= 1'b0;
    else          toggle_seen <= toggle_synced;
  end

  assign dest_pulse = toggle_synced ^ toggle_seen;

endmodule
