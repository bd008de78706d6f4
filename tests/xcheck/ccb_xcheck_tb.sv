`timescale 1ns/1ps

module ccb_xcheck_tb;

  localparam int BEAT_BITS = 320;
  localparam int RESET_CYCLES = 120;
  localparam int RUN_CYCLES = 1500;
  localparam int SETTLE_CYCLES = 5;

  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 preset_n = 1'b0;
  logic                 scan_en = 1'b0;

  logic                 l2_out0_valid;
  logic                 l2_out0_ready;
  logic [BEAT_BITS-1:0] l2_out0_data;
  logic                 l2_out1_valid;
  logic                 l2_out1_ready;
  logic [BEAT_BITS-1:0] l2_out1_data;
  logic                 l2_in0_valid;
  logic                 l2_in0_ready;
  logic [BEAT_BITS-1:0] l2_in0_data;
  logic                 l2_in1_valid;
  logic                 l2_in1_ready;
  logic [BEAT_BITS-1:0] l2_in1_data;
  logic                 l2_wnotify_valid;
  logic                 l2_wnotify_ready;
  logic [47:0]          l2_wnotify_data;
  logic                 l2_release_valid;
  logic                 l2_release_ready;
  logic [15:0]          l2_release_data;
  logic                 l2_inval_valid;
  logic                 l2_inval_ready;
  logic [47:0]          l2_inval_data;
  logic                 l2_iack_valid;
  logic                 l2_iack_ready;
  logic [15:0]          l2_iack_data;

  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  ccb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .preset_n         (preset_n),
    .scan_en          (scan_en),
    .l2_out0_valid    (l2_out0_valid),
    .l2_out0_ready    (l2_out0_ready),
    .l2_out0_data     (l2_out0_data),
    .l2_out1_valid    (l2_out1_valid),
    .l2_out1_ready    (l2_out1_ready),
    .l2_out1_data     (l2_out1_data),
    .l2_in0_valid     (l2_in0_valid),
    .l2_in0_ready     (l2_in0_ready),
    .l2_in0_data      (l2_in0_data),
    .l2_in1_valid     (l2_in1_valid),
    .l2_in1_ready     (l2_in1_ready),
    .l2_in1_data      (l2_in1_data),
    .l2_wnotify_valid (l2_wnotify_valid),
    .l2_wnotify_ready (l2_wnotify_ready),
    .l2_wnotify_data  (l2_wnotify_data),
    .l2_release_valid (l2_release_valid),
    .l2_release_ready (l2_release_ready),
    .l2_release_data  (l2_release_data),
    .l2_inval_valid   (l2_inval_valid),
    .l2_inval_ready   (l2_inval_ready),
    .l2_inval_data    (l2_inval_data),
    .l2_iack_valid    (l2_iack_valid),
    .l2_iack_ready    (l2_iack_ready),
    .l2_iack_data     (l2_iack_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // clk at 1 GHz, pclk at 100 MHz with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // L2 inputs are unknown while rst_n is low
  always_comb begin
    if (!rst_n) begin
      {l2_out0_valid, l2_out1_valid, l2_wnotify_valid, l2_iack_valid} = 'x;
      {l2_in0_ready, l2_in1_ready, l2_release_ready, l2_inval_ready} = 'x;
      {l2_out0_data, l2_out1_data, l2_wnotify_data, l2_iack_data} = 'x;
    end else begin
      {l2_out0_valid, l2_out1_valid, l2_wnotify_valid, l2_iack_valid} = '0;
      {l2_in0_ready, l2_in1_ready, l2_release_ready, l2_inval_ready} = '1;
      l2_out0_data = {BEAT_BITS / 32{32'h5a5a_a5a5}};
      l2_out1_data = {BEAT_BITS / 32{32'h3c3c_c3c3}};
      l2_wnotify_data = 48'h0123_4567_89ab;
      l2_iack_data = 16'h0055;
    end
  end

  // APB inputs are unknown while preset_n is low
  logic        master_psel = 1'b0;
  logic        master_penable = 1'b0;
  logic        master_pwrite = 1'b0;
  logic [11:0] master_paddr = '0;
  logic [31:0] master_pwdata = '0;

  assign apb_psel = preset_n ? master_psel : 1'bx;
  assign apb_penable = preset_n ? master_penable : 1'bx;
  assign apb_pwrite = preset_n ? master_pwrite : 1'bx;
  assign apb_paddr = preset_n ? master_paddr : 'x;
  assign apb_pwdata = preset_n ? master_pwdata : 'x;

  int clk_cycles = 0;
  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // unknown control outputs
  int failures = 0;
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;

  task automatic unknown(input string name, input logic value, input string domain);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("XCHECK %s is %b at %t (%s)", name, value, $realtime, domain);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      unknown("l2_out0_ready", l2_out0_ready, "clk");
      unknown("l2_out1_ready", l2_out1_ready, "clk");
      unknown("l2_in0_valid", l2_in0_valid, "clk");
      unknown("l2_in1_valid", l2_in1_valid, "clk");
      unknown("l2_wnotify_ready", l2_wnotify_ready, "clk");
      unknown("l2_release_valid", l2_release_valid, "clk");
      unknown("l2_inval_valid", l2_inval_valid, "clk");
      unknown("l2_iack_ready", l2_iack_ready, "clk");
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      unknown("apb_pready", apb_pready, "pclk");
      unknown("apb_pslverr", apb_pslverr, "pclk");
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    string kind;
    kind = write ? "write" : "read";
    @(posedge pclk);
    master_psel <= 1'b1;
    master_penable <= 1'b0;
    master_pwrite <= write;
    master_paddr <= address;
    master_pwdata <= data;
    @(posedge pclk);
    master_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    $display("XCHECK apb %s 0x%h: pready %b pslverr %b prdata 0x%h after %0d cycles",
             kind, address, apb_pready, apb_pslverr, apb_prdata, waits);
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("XCHECK apb access to 0x%h did not complete", address);
    end
    master_psel <= 1'b0;
    master_penable <= 1'b0;
  endtask

  // the resets take effect within three cycles of their clocks
  initial begin
    $timeformat(-9, 1, " ns", 1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    clk_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge pclk);
    pclk_checking = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    preset_n <= 1'b1;

    // a core register while rst_n holds the core
    apb_access(1'b0, 12'h104, '0);

    wait (clk_cycles >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h104, '0);
    apb_access(1'b1, 12'h100, 32'h0000_0010);
    apb_access(1'b0, 12'h800, '0);
    wait (clk_cycles >= RESET_CYCLES + RUN_CYCLES);
    apb_access(1'b0, 12'h104, '0);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
