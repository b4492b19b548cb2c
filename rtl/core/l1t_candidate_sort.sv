// Rank sort of the 25 candidate slots, three slots per cycle over nine cycles.
// Each of three units takes one slot per cycle from its own queue and compares
// it with all 25 slots. The rank is the count of valid slots with a larger
// energy, or an equal energy and a lower index, and a slot of rank below K is
// written straight into that output position.
module l1t_candidate_sort #(
  parameter int K = 8
) (
  input  logic         clk,
  input  logic         start_ahead,
  input  logic [24:0]  slot_valid,
  input  logic [324:0] slot_energy,
  input  logic [174:0] slot_window,
  output logic [15:0]  position_valid,
  output logic [207:0] position_energy,
  output logic [111:0] position_window
);

  localparam int UNITS  = 3;
  localparam int DEPTH  = 9;
  localparam int GROUPS = (K + 3) / 4;

  logic [24:0]  operand_valid;
  logic [324:0] operand_energy;
  logic [3:0]   step;

  // The start comes a cycle early and is registered once per group of loads:
  // four groups of operands, the step counter and three groups in every unit.
  // A single start register drove some 850 loads, and the logic behind it sat
  // after a route across the sort.
  localparam int OPERAND_GROUPS = 4;

  logic [OPERAND_GROUPS-1:0] operand_start;
  logic                      step_start;

  l1t_copy_reg #(
    .WIDTH (OPERAND_GROUPS + 1)
  ) start_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      ({(OPERAND_GROUPS + 1){start_ahead}}),
    .q      ({operand_start, step_start})
  );

  always_ff @(posedge clk) begin
    for (int t = 0; t < 25; t++) begin
      if (operand_start[t / 7]) begin
        operand_valid[t]              <= slot_valid[t];
        operand_energy[13 * t +: 13] <= slot_energy[13 * t +: 13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start)         step <= 4'd0;
    else if (step != 4'd15) step <= step + 4'd1;
  end

  // Results of every unit, once per group of four positions. The rank is
  // ready four cycles after the compare and the candidate five, when the
  // positions take it.
  logic [UNITS-1:0][GROUPS-1:0][4:0]  unit_rank;
  logic [UNITS-1:0][GROUPS-1:0][12:0] unit_energy;
  logic [UNITS-1:0][GROUPS-1:0][6:0]  unit_window;
  logic [3:0][3:0]                    stage_step;
  logic [GROUPS-1:0]                  clear;

  always_ff @(posedge clk) stage_step <= {stage_step[2:0], step};

  // The positions clear their valid bits in write step 0, flagged a cycle
  // ahead once per group of four positions, because the step compare put a
  // level and a route before the enables of all valid bits.
  l1t_copy_reg #(
    .WIDTH (GROUPS)
  ) clear_copy (
    .clk    (clk),
    .enable (1'b1),
    .d      ({GROUPS{stage_step[3] == 4'd0}}),
    .q      (clear)
  );

  for (genvar m = 0; m < UNITS; m++) begin : unit
    localparam int FIRST = DEPTH * m;

    logic [DEPTH-1:0]      queue_valid;
    logic [13*DEPTH-1:0]   queue_energy;
    logic [7*DEPTH-1:0]    queue_window;
    logic [24:0]           earlier;
    logic [24:0]           beaten_by;
    logic [3:0][12:0]      stage_energy;
    logic [3:0][6:0]       stage_window;

    // start copies for queue entries 0 to 2, 3 to 5, 6 to 8 with the tie
    // mask, and the head
    logic [3:0] start;

    l1t_copy_reg #(
      .WIDTH (4)
    ) start_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({4{start_ahead}}),
      .q      (start)
    );

    // own queue of up to nine slots
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (start[i / 3]) begin
          if (FIRST + i < 25) begin
            queue_valid[i]             <= slot_valid[FIRST + i];
            queue_energy[13 * i +: 13] <= slot_energy[13 * (FIRST + i) +: 13];
            queue_window[7 * i +: 7]   <= slot_window[7 * (FIRST + i) +: 7];
          end else begin
            queue_valid[i]             <= 1'b0;
            queue_energy[13 * i +: 13] <= '0;
            queue_window[7 * i +: 7]   <= '0;
          end
        end else if (i < DEPTH - 1) begin
          queue_valid[i]             <= queue_valid[i + 1];
          queue_energy[13 * i +: 13] <= queue_energy[13 * (i + 1) +: 13];
          queue_window[7 * i +: 7]   <= queue_window[7 * (i + 1) +: 7];
        end else begin
          queue_valid[i]             <= 1'b0;
          queue_energy[13 * i +: 13] <= '0;
          queue_window[7 * i +: 7]   <= '0;
        end
      end
    end

    // Slots below the head of the queue win ties. Their mask is kept as a
    // shifting thermometer, because comparing the slot index with step took
    // a carry chain in front of the energy comparators.
    always_ff @(posedge clk) begin
      if (start[2]) earlier <= 25'((33'd1 << FIRST) - 33'd1);
      else       earlier <= {earlier[23:0], 1'b1};
    end

    // The head is kept once more for every five slots, loaded like the head
    // itself, so that each copy feeds five comparators next to it and not all
    // 25 across the sort. A copy holds the inverted energy and a void bit,
    // set with all energy bits when the head is no valid slot of a step
    // below nine.
    // Whether the step is below eight is registered here, a cycle ahead, from
    // the unit's own start copy, because the shared step counter reached the
    // head copies of all three units through two levels after a route.
    logic        head_void;
    logic [12:0] head_inverse;
    logic        step_low;

    always_ff @(posedge clk) step_low <= start[3] || step < 4'(DEPTH - 2);

    assign head_void = start[3] ? !slot_valid[FIRST] : !(queue_valid[1] && step_low);

    assign head_inverse = start[3] ? ~slot_energy[13 * FIRST +: 13] : ~queue_energy[25:13];

    logic [4:0]       copy_void;
    logic [4:0][12:0] copy_inverse;

    l1t_copy_reg #(
      .WIDTH (5 * 14)
    ) head_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({{5{head_void}}, {5{head_inverse | {13{head_void}}}}}),
      .q      ({copy_void, copy_inverse})
    );

    // Slot t beats the head when {E_t, earlier} > {head, 0}, which is the
    // carry out of E_t + ~head + earlier. The sum is written out, with the
    // valid bit of t on top, so that each compare is a single carry chain.
    // Yosys built the plain compare as a chain for the greater-than and a
    // LUT tree for the equality. A void head sets every bit of its operand
    // below the carry, so every slot beats it and its rank is 25.
    always_ff @(posedge clk) begin
      for (int t = 0; t < 25; t++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [16:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */
        sum = {1'b0, operand_valid[t], operand_energy[13 * t +: 13], earlier[t], 1'b1}
            + {1'b0, copy_void[t / 5], copy_inverse[t / 5], 1'b1, copy_void[t / 5]};
        beaten_by[t] <= sum[16];
      end
    end

    // Count in three steps: two full adders per group of six, registered
    // near the compares, then the group count into its kept copies, then the
    // rank. Each step takes one LUT level behind a register, because the
    // compares spread over the die and a count of six bits in one cycle put
    // three levels and three long routes between a compare and its copies.
    logic [3:0][1:0]             low_half;
    logic [3:0][1:0]             high_half;
    logic                        last_half;
    logic [3:0][2:0]             group_next;
    logic [GROUPS-1:0][3:0][2:0] group_count;
    logic [GROUPS-1:0]           last_beaten;

    for (genvar g = 0; g < 4; g++) begin : group
      logic [5:0] bits;

      assign bits = beaten_by[6 * g +: 6];

      always_ff @(posedge clk) begin
        low_half[g]  <= {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]),
                         bits[0] ^ bits[1] ^ bits[2]};
        high_half[g] <= {(bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]),
                         bits[3] ^ bits[4] ^ bits[5]};
      end

      assign group_next[g] = {(low_half[g][1] & high_half[g][1])
                                | ((low_half[g][1] ^ high_half[g][1]) & low_half[g][0] & high_half[g][0]),
                              low_half[g][1] ^ high_half[g][1] ^ (low_half[g][0] & high_half[g][0]),
                              low_half[g][0] ^ high_half[g][0]};
    end

    always_ff @(posedge clk) last_half <= beaten_by[24];

    l1t_copy_reg #(
      .WIDTH (GROUPS * 13)
    ) count_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({{GROUPS{group_next}}, {GROUPS{last_half}}}),
      .q      ({group_count, last_beaten})
    );

    for (genvar q = 0; q < GROUPS; q++) begin : rank
      always_ff @(posedge clk) begin
        unit_rank[m][q] <= 5'(group_count[q][0]) + 5'(group_count[q][1]) + 5'(group_count[q][2])
                         + 5'(group_count[q][3]) + 5'(last_beaten[q]);
      end
    end

    // the candidate alongside
    logic [GROUPS-1:0][12:0] result_energy;
    logic [GROUPS-1:0][6:0]  result_window;

    always_ff @(posedge clk) begin
      stage_energy <= {stage_energy[2:0], queue_energy[12:0]};
      stage_window <= {stage_window[2:0], queue_window[6:0]};
    end

    l1t_copy_reg #(
      .WIDTH (GROUPS * 20)
    ) result_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({{GROUPS{stage_energy[3]}}, {GROUPS{stage_window[3]}}}),
      .q      ({result_energy, result_window})
    );

    assign unit_energy[m] = result_energy;
    assign unit_window[m] = result_window;
  end

  // Write by rank. Each position decodes the ranks into a registered hit per
  // unit, so that its write takes a select of three candidates and no
  // compare. The compare and select in one cycle took four LUT levels.
  for (genvar p = 0; p < 16; p++) begin : position
    if (p < K) begin : kept
      logic [UNITS-1:0]       hit;
      logic [UNITS-1:0][12:0] candidate_energy;
      logic [UNITS-1:0][6:0]  candidate_window;

      for (genvar m = 0; m < UNITS; m++) begin : unit
        always_ff @(posedge clk) hit[m] <= unit_rank[m][p / 4] == 5'(p);

        assign candidate_energy[m] = unit_energy[m][p / 4];
        assign candidate_window[m] = unit_window[m][p / 4];
      end

      always_ff @(posedge clk) begin
        logic written;
        written = 1'b0;
        for (int m = 0; m < UNITS; m++) begin
          if (hit[m]) begin
            written = 1'b1;
            position_energy[13 * p +: 13] <= candidate_energy[m];
            position_window[7 * p +: 7]   <= candidate_window[m];
          end
        end
        if (written)          position_valid[p] <= 1'b1;
        else if (clear[p / 4]) position_valid[p] <= 1'b0;
      end
    end else begin : unused
      always_ff @(posedge clk) begin
        position_valid[p]             <= 1'b0;
        position_energy[13 * p +: 13] <= '0;
        position_window[7 * p +: 7]   <= '0;
      end
    end
  end

endmodule
