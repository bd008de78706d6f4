`timescale 1ns/1ps

package ccb_tb_pkg;
  import ccb_pkg::*;

  localparam int PHY_DELAY = 6;
  localparam int PHY_REGISTERS = 512;

  // clk cycles since time zero; cycle n is the period that follows rising edge n
  longint unsigned cycle = 0;

  // the link as the far die sees it
  logic [FLIT_BITS-1:0] far_rx_flit = '0;
  logic [FLIT_BITS-1:0] far_tx_flit = '0;

  // PHY register file behind reg_*, indexed by reg_addr[10:2]
  logic [31:0] phy_registers [PHY_REGISTERS];
  int unsigned phy_min_wait = 0;
  int unsigned phy_max_wait = 4;
  int unsigned phy_writes = 0;
  int unsigned phy_reads = 0;
  logic [11:0] phy_last_address = '0;

  bit trace = 0;
  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

endpackage
