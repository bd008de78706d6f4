`timescale 1ns/1ps

module ccb_power_harness;

  ccb_tb bench ();

  // The dump starts as the bench reaches the first cycle of its full-load window
  // and runs to the end, and the windows are cut from it afterwards, because the
  // bench sets the idle window only once the full one has passed.
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) begin
      $display("POWER HARNESS needs +vcd=");
      $fatal(1);
    end
    wait (ccb_far_link::window_end != 0 && ccb_tb_pkg::cycle >= ccb_far_link::window_start);
    if (bench.dut.scan_en !== 1'b0) begin
      $display("POWER HARNESS scan_en is not 0 at the start of the dump");
      $fatal(1);
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $display("POWER DUMP from %0.3f ns", $realtime);
  end

  always @(bench.dut.scan_en)
    if (bench.dut.scan_en !== 1'b0) begin
      $display("POWER HARNESS scan_en rose at %0.3f ns", $realtime);
      $fatal(1);
    end

endmodule
