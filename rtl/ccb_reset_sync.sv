module ccb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic stage_first;
  logic stage_second;

  // the kit has no flop with an asynchronous reset, so these are plain flops.
  // clk must run while async_rst_n is low, or the reset never reaches the logic.
  always_ff @(posedge clk) begin
    stage_first <= async_rst_n;
    stage_second <= stage_first;
  end

  assign sync_rst = ~stage_second;

endmodule
