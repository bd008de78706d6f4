`timescale 1ns/1ps

module scan_tb;

  localparam realtime HALF_PERIOD = 50ns;

  logic shift_clock = 1'b0;
  logic reset_active = 1'b1;

  // ports, chain wiring and the sizes CHAINS and CYCLES
  `include "scan_ports.svh"

  logic [CHAINS-1:0] stimulus [CYCLES];

  task automatic pulse();
    #HALF_PERIOD shift_clock = 1'b1;
    #HALF_PERIOD shift_clock = 1'b0;
  endtask

  initial begin
    string stimulus_file;
    string response_file;
    int response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN TB missing +stimulus= or +response=");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    // reset
    repeat (8) pulse();
    reset_active = 1'b0;
    repeat (8) pulse();

    // shift, sampling every scan output just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = stimulus[cycle];
      #HALF_PERIOD;
      $fdisplay(response, "%b", chain_out);
      shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
    end

    $fclose(response);
    $display("SCAN TB done after %0d shift cycles", CYCLES);
    $finish;
  end

endmodule
