// Electron decision per candidate and the saturated electron count
module l1t_coincidence #(
  parameter int TWO_ELECTRON = 0
) (
  input  logic                clk,
  input  logic [15:0]         load,
  input  logic [15:0]         candidate_valid,
  input  logic [111:0]        candidate_window,
  input  logic [207:0]        candidate_energy,
  input  logic [159:0]        candidate_hit,
  input  logic [95:0]         candidate_ring,
  input  logic [3:0][12:0]    electron_threshold,
  input  logic [3:0][9:0]     hit_threshold,
  input  logic [3:0][5:0]     ring_count_threshold,
  output logic [15:0]         valid,
  output logic [15:0]         electron,
  output logic [111:0]        window,
  output logic [207:0]        energy,
  output logic [159:0]        hit,
  output logic [95:0]         ring,
  output logic [1:0]          electron_count
);

  // Every position loads on its own strobe, and each group of four positions
  // compares against its own copy of the thresholds. Invalid positions are
  // cleared in every field.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (load[k]) begin
        logic present;
        present = candidate_valid[k];
        valid[k]              <= present;
        electron[k]           <= present
                              && candidate_energy[13 * k +: 13] >= electron_threshold[k / 4]
                              && candidate_hit[10 * k +: 10] >= hit_threshold[k / 4]
                              && candidate_ring[6 * k +: 6] >= ring_count_threshold[k / 4];
        window[7 * k +: 7]    <= present ? candidate_window[7 * k +: 7]   : 7'd0;
        energy[13 * k +: 13]  <= present ? candidate_energy[13 * k +: 13] : 13'd0;
        hit[10 * k +: 10]     <= present ? candidate_hit[10 * k +: 10]    : 10'd0;
        ring[6 * k +: 6]      <= present ? candidate_ring[6 * k +: 6]     : 6'd0;
      end
    end
  end

  // Electrons are counted in two register stages, four positions at a time
  // first, because a single 16-bit count did not fit in one cycle.
  logic [3:0][2:0] group_count;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] <= 3'(electron[4 * g]) + 3'(electron[4 * g + 1])
                      + 3'(electron[4 * g + 2]) + 3'(electron[4 * g + 3]);
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] count;
    count = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]) + 5'(group_count[3]);
    if (TWO_ELECTRON != 0) electron_count <= (count > 5'd3) ? 2'd3 : count[1:0];
    else                   electron_count <= (count != 5'd0) ? 2'd1 : 2'd0;
  end

endmodule
