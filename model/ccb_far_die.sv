`timescale 1ns/1ps

module ccb_far_die (
  input logic clk,
  input logic reset_n
);

  import ccb_tb_pkg::*;

  always @(negedge clk) begin
    if (!reset_n) begin
      ccb_far_link::reset();
      ccb_far_l2::reset();
      far_tx_flit = '0;
    end else begin
      ccb_far_link::in_reset = 0;
      ccb_far_link::receive(far_rx_flit, cycle - PHY_DELAY);
      ccb_far_l2::step();
      far_tx_flit = ccb_far_link::transmit(cycle);
    end
  end

endmodule
