// black box: the die-to-die PHY, hardened elsewhere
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
endmodule
