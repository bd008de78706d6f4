`timescale 1ns/1ps

module d2d_phy (
  input  logic         clk,
  input  logic [511:0] tx_flit,
  output logic [511:0] rx_flit,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic [31:0]  reg_rdata
);

  logic [511:0] outbound [ccb_tb_pkg::PHY_DELAY];
  logic [511:0] inbound [ccb_tb_pkg::PHY_DELAY];
  int unsigned wait_cycles = 0;

  // lanes in both directions
  always @(posedge clk) begin
    outbound[0] <= tx_flit;
    inbound[0] <= ccb_tb_pkg::far_tx_flit;
    for (int stage = 1; stage < ccb_tb_pkg::PHY_DELAY; stage++) begin
      outbound[stage] <= outbound[stage - 1];
      inbound[stage] <= inbound[stage - 1];
    end
    ccb_tb_pkg::far_rx_flit <= outbound[ccb_tb_pkg::PHY_DELAY - 2];
  end

  assign rx_flit = inbound[ccb_tb_pkg::PHY_DELAY - 1];

  // register port
  // reg_ready is high for one cycle per access and low in the cycle after it, so a request that stays
  // valid one cycle too long is never taken twice.
  initial reg_ready = 1'b0;

  always @(posedge clk) begin
    if (reg_ready) begin
      reg_ready <= 1'b0;
      if (reg_valid) begin
        ccb_tb_pkg::phy_last_address <= reg_addr;
        if (reg_write) begin
          ccb_tb_pkg::phy_registers[reg_addr[10:2]] <= reg_wdata;
          ccb_tb_pkg::phy_writes <= ccb_tb_pkg::phy_writes + 1;
        end else begin
          ccb_tb_pkg::phy_reads <= ccb_tb_pkg::phy_reads + 1;
        end
      end
    end else if (reg_valid) begin
      if (wait_cycles == 0) begin
        reg_ready <= 1'b1;
        reg_rdata <= ccb_tb_pkg::phy_registers[reg_addr[10:2]];
        wait_cycles <= $urandom_range(ccb_tb_pkg::phy_min_wait, ccb_tb_pkg::phy_max_wait);
      end else begin
        wait_cycles <= wait_cycles - 1;
      end
    end
  end

endmodule
