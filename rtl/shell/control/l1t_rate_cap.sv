// Sliding-window rate cap over the 48-bit crossing sequence count. The last 32
// accept times sit in a ring with valid bits, and the cap is busy for crossing
// x when the accept N places back is valid and x minus its time is below W.
// The check takes four cycles, so it folds into the crossing's decision.
module l1t_rate_cap (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [5:0]  limit,
  input  logic [23:0] window,

  input  logic        check,
  input  logic [47:0] check_seq,
  output logic        busy,

  input  logic        record,
  input  logic [47:0] record_seq
);

  logic [47:0] times [32];
  logic [31:0] valid;
  logic [4:0]  write_index;
  logic [4:0]  limit_used;
  logic [4:0]  oldest_index;
  logic        oldest_valid;
  logic [47:0] oldest_time;
  logic [47:0] seq_indexed;
  logic [47:0] seq_read;
  logic [47:0] distance;
  logic        distance_valid;
  logic [2:0]  stage;

  // N of 0 acts as 1 and N above 32 as 32. An N of 32 is held as 0, which
  // points at the entry about to be overwritten.
  assign limit_used = limit == 0 ? 5'd1 : (limit >= 6'd32 ? 5'd0 : limit[4:0]);

  always_ff @(posedge clk) begin
    if (record) times[write_index] <= record_seq;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid       <= '0;
      write_index <= '0;
    end else if (record) begin
      valid[write_index] <= 1'b1;
      write_index        <= write_index + 5'd1;
    end
  end

  // check pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage          <= '0;
      oldest_index   <= '0;
      oldest_valid   <= 1'b0;
      oldest_time    <= '0;
      seq_indexed    <= '0;
      seq_read       <= '0;
      distance       <= '0;
      distance_valid <= 1'b0;
      busy           <= 1'b0;
    end else begin
      stage <= {stage[1:0], check};

      if (check) begin
        oldest_index <= write_index - limit_used;
        seq_indexed  <= check_seq;
      end

      if (stage[0]) begin
        oldest_time  <= times[oldest_index];
        oldest_valid <= valid[oldest_index] && !clear;
        seq_read     <= seq_indexed;
      end

      if (stage[1]) begin
        distance       <= seq_read - oldest_time;
        distance_valid <= oldest_valid && !clear;
      end

      if (stage[2]) busy <= distance_valid && distance[47:24] == 0 && distance[23:0] < window;
    end
  end

endmodule
