// Reset asserted asynchronously, released on clk through two flops
module l1t_reset_sync (
  input  logic clk,
  // A request can come from another domain's synchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic reset_request,
  /* verilator lint_on SYNCASYNCNET */
  output logic rst
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or posedge reset_request) begin
    if (reset_request) stages <= 2'b11;
    else               stages <= {stages[0], 1'b0};
  end

  assign rst = stages[1];

endmodule
