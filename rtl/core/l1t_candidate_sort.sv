// Rank sort of the 25 candidate slots, three slots per cycle over nine cycles.
// Each of three units takes one slot per cycle from its own queue and compares
// it with all 25 slots. The rank is the count of valid slots with a larger
// energy, or an equal energy and a lower index, and a slot of rank below K is
// written straight into that output position.
module l1t_candidate_sort #(
  parameter int K = 8
) (
  input  logic         clk,
  input  logic         start,
  input  logic [24:0]  slot_valid,
  input  logic [324:0] slot_energy,
  input  logic [174:0] slot_window,
  output logic [15:0]  position_valid,
  output logic [207:0] position_energy,
  output logic [111:0] position_window
);

  localparam int UNITS = 3;
  localparam int DEPTH = 9;

  logic [24:0]  operand_valid;
  logic [324:0] operand_energy;
  logic [3:0]   step;
  logic [3:0]   write_step;

  always_ff @(posedge clk) begin
    if (start) begin
      operand_valid  <= slot_valid;
      operand_energy <= slot_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (start)              step <= 4'd0;
    else if (step != 4'd15) step <= step + 4'd1;
  end

  // results of every unit, three cycles after its compare
  logic [UNITS-1:0]      unit_valid;
  logic [5*UNITS-1:0]    unit_rank;
  logic [13*UNITS-1:0]   unit_energy;
  logic [7*UNITS-1:0]    unit_window;
  logic [2:0][3:0]       stage_step;

  always_ff @(posedge clk) stage_step <= {stage_step[1:0], step};

  assign write_step = stage_step[2];

  for (genvar m = 0; m < UNITS; m++) begin : unit
    localparam int FIRST = DEPTH * m;

    logic [DEPTH-1:0]      queue_valid;
    logic [13*DEPTH-1:0]   queue_energy;
    logic [7*DEPTH-1:0]    queue_window;
    logic [24:0]           earlier;
    logic [24:0]           beaten_by;
    logic [14:0]           group_count;
    logic [2:0]            stage_valid;
    logic [2:0][12:0]      stage_energy;
    logic [2:0][6:0]       stage_window;

    // own queue of up to nine slots
    always_ff @(posedge clk) begin
      if (start) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (FIRST + i < 25) begin
            queue_valid[i]            <= slot_valid[FIRST + i];
            queue_energy[13 * i +: 13] <= slot_energy[13 * (FIRST + i) +: 13];
            queue_window[7 * i +: 7]   <= slot_window[7 * (FIRST + i) +: 7];
          end else begin
            queue_valid[i]            <= 1'b0;
            queue_energy[13 * i +: 13] <= '0;
            queue_window[7 * i +: 7]   <= '0;
          end
        end
      end else begin
        queue_valid  <= queue_valid >> 1;
        queue_energy <= queue_energy >> 13;
        queue_window <= queue_window >> 7;
      end
    end

    // Slots below the head of the queue win ties. Their mask is kept as a
    // shifting thermometer, because comparing the slot index with step took
    // a carry chain in front of the energy comparators.
    always_ff @(posedge clk) begin
      if (start) earlier <= 25'((33'd1 << FIRST) - 33'd1);
      else       earlier <= {earlier[23:0], 1'b1};
    end

    // The head energy is kept once more for every five slots, loaded like the
    // head itself, so that each copy feeds five comparators next to it and
    // not all 25 across the sort.
    logic [12:0]      head_next;
    logic [4:0][12:0] head;

    assign head_next = start ? slot_energy[13 * FIRST +: 13] : queue_energy[25:13];

    l1t_copy_reg #(
      .WIDTH (5 * 13)
    ) head_copy (
      .clk    (clk),
      .enable (1'b1),
      .d      ({5{head_next}}),
      .q      (head)
    );

    // compare with every slot
    always_ff @(posedge clk) begin
      for (int t = 0; t < 25; t++) begin
        beaten_by[t] <= operand_valid[t]
                     && {operand_energy[13 * t +: 13], earlier[t]} > {head[t / 5], 1'b0};
      end
    end

    // count in two steps
    always_ff @(posedge clk) begin
      for (int g = 0; g < 5; g++) begin
        group_count[3 * g +: 3] <= 3'(beaten_by[5 * g]) + 3'(beaten_by[5 * g + 1])
                                 + 3'(beaten_by[5 * g + 2]) + 3'(beaten_by[5 * g + 3])
                                 + 3'(beaten_by[5 * g + 4]);
      end
      unit_rank[5 * m +: 5] <= 5'(group_count[2:0]) + 5'(group_count[5:3]) + 5'(group_count[8:6])
                             + 5'(group_count[11:9]) + 5'(group_count[14:12]);
    end

    always_ff @(posedge clk) begin
      stage_valid  <= {stage_valid[1:0], queue_valid[0] && step < 4'(DEPTH)};
      stage_energy <= {stage_energy[1:0], queue_energy[12:0]};
      stage_window <= {stage_window[1:0], queue_window[6:0]};
    end

    assign unit_valid[m]             = stage_valid[2];
    assign unit_energy[13 * m +: 13] = stage_energy[2];
    assign unit_window[7 * m +: 7]   = stage_window[2];
  end

  // write by rank
  for (genvar p = 0; p < 16; p++) begin : position
    if (p < K) begin : kept
      always_ff @(posedge clk) begin
        logic written;
        written = 1'b0;
        for (int m = 0; m < UNITS; m++) begin
          if (unit_valid[m] && unit_rank[5 * m +: 5] == 5'(p)) begin
            written = 1'b1;
            position_energy[13 * p +: 13] <= unit_energy[13 * m +: 13];
            position_window[7 * p +: 7]   <= unit_window[7 * m +: 7];
          end
        end
        if (written)                 position_valid[p] <= 1'b1;
        else if (write_step == 4'd0) position_valid[p] <= 1'b0;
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
