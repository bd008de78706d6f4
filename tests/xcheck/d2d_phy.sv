`timescale 1ns/1ps

// the block talks to itself through the lanes, so its own initial credits come back as the far die's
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

  localparam int DELAY = 6;

  // lanes start unknown, as the far die's flits are before its reset
  logic [511:0] lanes [DELAY];

  always @(posedge clk) begin
    lanes[0] <= tx_flit;
    for (int stage = 1; stage < DELAY; stage++)
      lanes[stage] <= lanes[stage - 1];
  end

  assign rx_flit = lanes[DELAY - 1];

  // register port answers every access after two cycles
  logic [31:0] registers [512];
  logic [1:0]  wait_cycles;

  initial begin
    reg_ready = 1'b0;
    reg_rdata = '0;
    wait_cycles = '0;
    for (int index = 0; index < 512; index++)
      registers[index] = '0;
  end

  always @(posedge clk) begin
    reg_ready <= 1'b0;
    if (reg_valid && !reg_ready) begin
      if (wait_cycles == 2'd2) begin
        reg_ready <= 1'b1;
        reg_rdata <= registers[reg_addr[10:2]];
        if (reg_write)
          registers[reg_addr[10:2]] <= reg_wdata;
        wait_cycles <= '0;
      end else begin
        wait_cycles <= wait_cycles + 2'd1;
      end
    end
  end

endmodule
