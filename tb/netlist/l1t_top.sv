// Synthesized netlist under the name and ports of l1t_top, for the top-level testbench

module l1t_top #(
  parameter int K            = 8,
  parameter int S            = 32,
  parameter int TWO_ELECTRON = 0
) (
  input  logic        left_link_clk,
  input  logic [23:0] left_link,
  input  logic        right_link_clk,
  input  logic [9:0]  right_link,
  output logic        decision_out,
  output logic        busy_out,
  input  logic        ref_10mhz,
  input  logic        pps_in,
  input  logic        osc_25mhz,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        host_irq
);

  l1t_top_netlist netlist (
    .left_link_clk  (left_link_clk),
    .left_link      (left_link),
    .right_link_clk (right_link_clk),
    .right_link     (right_link),
    .decision_out   (decision_out),
    .busy_out       (busy_out),
    .ref_10mhz      (ref_10mhz),
    .pps_in         (pps_in),
    .osc_25mhz      (osc_25mhz),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .host_irq       (host_irq)
  );

  // Nets the testbench reads, under their RTL hierarchy. Flattening keeps the
  // shell's nets as "u_shell.<name>", and the core ports are the top's nets.
  if (1) begin : u_shell
    wire        proc_clk       = netlist.\u_shell.proc_clk ;
    wire        rst_proc       = netlist.\u_shell.rst_proc ;
    wire        ctrl_clk       = netlist.\u_shell.ctrl_clk ;
    wire        crossing_start = netlist.\u_shell.crossing_start ;
    wire [23:0] board_crossing = netlist.\u_shell.board_crossing ;
    wire        xing_valid     = netlist.\u_shell.xing_valid ;
    wire [33:0] xing_load      = netlist.\u_shell.xing_load ;
    wire        rst_ctrl       = netlist.\u_shell.rst_ctrl ;

    if (1) begin : readout
      wire rst_eth = netlist.\u_shell.readout.rst_eth ;
    end
  end

  if (1) begin : u_core
    wire          in_start           = netlist.core_in_start;
    wire [1151:0] in_towers          = netlist.core_in_towers;
    wire [479:0]  in_tiles           = netlist.core_in_tiles;
    wire          out_start          = netlist.core_out_start;
    wire [15:0]   out_valid          = netlist.core_out_valid;
    wire [15:0]   out_electron       = netlist.core_out_electron;
    wire [111:0]  out_window         = netlist.core_out_window;
    wire [207:0]  out_energy         = netlist.core_out_energy;
    wire [159:0]  out_hit            = netlist.core_out_hit;
    wire [95:0]   out_ring           = netlist.core_out_ring;
    wire [1:0]    out_electron_count = netlist.core_out_electron_count;
  end

endmodule
