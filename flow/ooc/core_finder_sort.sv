// Cluster finder and rank sort, from linearized rows to ranked candidates
module core_finder_sort #(
  parameter int K = 8
) (
  input  logic         clk,
  input  logic         finder_start,
  input  logic         sort_start,
  input  logic [107:0] row_values,
  input  logic [12:0]  cluster_threshold,
  output logic [15:0]  position_valid,
  output logic [207:0] position_energy,
  output logic [111:0] position_window
);

  logic [24:0]  slot_valid;
  logic [324:0] slot_energy;
  logic [174:0] slot_window;

  l1t_cluster_finder cluster_finder (
    .clk               (clk),
    .start             (finder_start),
    .row_values        (row_values),
    .cluster_threshold (cluster_threshold),
    .slot_valid        (slot_valid),
    .slot_energy       (slot_energy),
    .slot_window       (slot_window)
  );

  l1t_candidate_sort #(
    .K (K)
  ) candidate_sort (
    .clk             (clk),
    .start           (sort_start),
    .slot_valid      (slot_valid),
    .slot_energy     (slot_energy),
    .slot_window     (slot_window),
    .position_valid  (position_valid),
    .position_energy (position_energy),
    .position_window (position_window)
  );

endmodule
