// Clause-22 MDIO master, MDC at ctrl_clk / 20 (2.5 MHz)
module l1t_mdio (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        phy_mdc,
  output logic        phy_mdio_out,
  output logic        phy_mdio_enable,
  input  logic        phy_mdio_in
);

  localparam int HALF_PERIOD = 10;
  localparam int FRAME_BITS  = 64;

  logic        mdio_synced;
  logic [3:0]  divider;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic        is_read;
  logic [15:0] captured;

  l1t_sync sync_mdio (
    .clk (clk),
    .rst (rst),
    .d   (phy_mdio_in),
    .q   (mdio_synced)
  );

  // Bits change on the falling edge of MDC and are sampled on the rising edge.
  // A read releases MDIO from the second turnaround bit (frame bit 46) on.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy            <= 1'b0;
      read_data       <= '0;
      phy_mdc         <= 1'b0;
      phy_mdio_out    <= 1'b1;
      phy_mdio_enable <= 1'b0;
      divider         <= '0;
      bit_index       <= '0;
      frame           <= '0;
      is_read         <= 1'b0;
      captured        <= '0;
    end else if (!busy) begin
      phy_mdc <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        is_read   <= read;
        divider   <= '0;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01,
                      phy_address, register_address, 2'b10, write_data};
      end
    end else begin
      divider <= divider + 4'd1;
      if (divider == 4'(HALF_PERIOD - 1)) begin
        divider <= '0;
        phy_mdc <= ~phy_mdc;
        if (phy_mdc) begin
          if (bit_index == 7'(FRAME_BITS)) begin
            busy            <= 1'b0;
            phy_mdio_enable <= 1'b0;
            phy_mdio_out    <= 1'b1;
            if (is_read) read_data <= captured;
          end else begin
            phy_mdio_out    <= frame[63];
            phy_mdio_enable <= !(is_read && bit_index >= 7'd46);
            frame           <= {frame[62:0], 1'b0};
            bit_index       <= bit_index + 7'd1;
          end
        end else if (bit_index > 7'd48) begin
          captured <= {captured[14:0], mdio_synced};
        end
      end
    end
  end

endmodule
