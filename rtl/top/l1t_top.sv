// Level-1 electron trigger, one variant: the shared shell and a core
module l1t_top #(
  parameter int K            = 8,
  parameter int S            = 32,
  parameter int TWO_ELECTRON = 0,
  // Lowered in simulation only, to shorten the start-up wait for the reference
  parameter int REFERENCE_HOLD_CYCLES = 65536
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

  logic          core_clk;
  logic          core_rst;
  logic          core_host_clk;
  logic          core_host_rst;
  logic          core_in_start;
  logic [1151:0] core_in_towers;
  logic [479:0]  core_in_tiles;
  logic [12:0]   core_cluster_threshold;
  logic [12:0]   core_electron_threshold;
  logic [9:0]    core_hit_threshold;
  logic [5:0]    core_ring_count_threshold;
  logic [5:0]    core_ring_block_threshold;
  logic          core_out_start;
  logic [15:0]   core_out_valid;
  logic [15:0]   core_out_electron;
  logic [111:0]  core_out_window;
  logic [207:0]  core_out_energy;
  logic [159:0]  core_out_hit;
  logic [95:0]   core_out_ring;
  logic [1:0]    core_out_electron_count;
  logic [31:0]   core_config;
  logic          core_host_lin_write;
  logic          core_host_map_write;
  logic          core_host_read;
  logic          core_host_read_map;
  logic [14:0]   core_host_address;
  logic [31:0]   core_host_write_data;
  logic [31:0]   core_host_read_data;

  l1t_shell #(
    .REFERENCE_HOLD_CYCLES (REFERENCE_HOLD_CYCLES)
  ) u_shell (
    .left_link_clk             (left_link_clk),
    .left_link                 (left_link),
    .right_link_clk            (right_link_clk),
    .right_link                (right_link),
    .decision_out              (decision_out),
    .busy_out                  (busy_out),
    .ref_10mhz                 (ref_10mhz),
    .pps_in                    (pps_in),
    .osc_25mhz                 (osc_25mhz),
    .rgmii_txc                 (rgmii_txc),
    .rgmii_tx_ctl              (rgmii_tx_ctl),
    .rgmii_txd                 (rgmii_txd),
    .phy_mdc                   (phy_mdc),
    .phy_mdio                  (phy_mdio),
    .phy_reset_n               (phy_reset_n),
    .spi_sclk                  (spi_sclk),
    .spi_cs_n                  (spi_cs_n),
    .spi_mosi                  (spi_mosi),
    .spi_miso                  (spi_miso),
    .host_irq                  (host_irq),
    .core_clk                  (core_clk),
    .core_rst                  (core_rst),
    .core_host_clk             (core_host_clk),
    .core_host_rst             (core_host_rst),
    .core_in_start             (core_in_start),
    .core_in_towers            (core_in_towers),
    .core_in_tiles             (core_in_tiles),
    .core_cluster_threshold    (core_cluster_threshold),
    .core_electron_threshold   (core_electron_threshold),
    .core_hit_threshold        (core_hit_threshold),
    .core_ring_count_threshold (core_ring_count_threshold),
    .core_ring_block_threshold (core_ring_block_threshold),
    .core_out_start            (core_out_start),
    .core_out_valid            (core_out_valid),
    .core_out_electron         (core_out_electron),
    .core_out_window           (core_out_window),
    .core_out_energy           (core_out_energy),
    .core_out_hit              (core_out_hit),
    .core_out_ring             (core_out_ring),
    .core_out_electron_count   (core_out_electron_count),
    .core_config               (core_config),
    .core_host_lin_write       (core_host_lin_write),
    .core_host_map_write       (core_host_map_write),
    .core_host_read            (core_host_read),
    .core_host_read_map        (core_host_read_map),
    .core_host_address         (core_host_address),
    .core_host_write_data      (core_host_write_data),
    .core_host_read_data       (core_host_read_data)
  );

  l1t_core #(
    .K            (K),
    .S            (S),
    .TWO_ELECTRON (TWO_ELECTRON)
  ) u_core (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .in_start             (core_in_start),
    .in_towers            (core_in_towers),
    .in_tiles             (core_in_tiles),
    .cluster_threshold    (core_cluster_threshold),
    .electron_threshold   (core_electron_threshold),
    .hit_threshold        (core_hit_threshold),
    .ring_count_threshold (core_ring_count_threshold),
    .ring_block_threshold (core_ring_block_threshold),
    .out_start            (core_out_start),
    .out_valid            (core_out_valid),
    .out_electron         (core_out_electron),
    .out_window           (core_out_window),
    .out_energy           (core_out_energy),
    .out_hit              (core_out_hit),
    .out_ring             (core_out_ring),
    .out_electron_count   (core_out_electron_count),
    .core_config          (core_config),
    .host_clk             (core_host_clk),
    .host_rst             (core_host_rst),
    .host_lin_write       (core_host_lin_write),
    .host_map_write       (core_host_map_write),
    .host_read            (core_host_read),
    .host_read_map        (core_host_read_map),
    .host_address         (core_host_address),
    .host_write_data      (core_host_write_data),
    .host_read_data       (core_host_read_data)
  );

endmodule
