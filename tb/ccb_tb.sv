`timescale 1ns/1ps

module ccb_tb;
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;

  real period_ns = 1.0;
  real pclk_half_ns = 5.0035;
  string test = "workload";
  string tests[$];
  string running = "";
  int seed = 1;
  longint unsigned watchdog = 20000;
  longint unsigned test_start = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;
  logic far_reset_n = 0;
  logic l2_reset_n = 0;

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
  logic                 apb_psel = 0;
  logic                 apb_penable = 0;
  logic                 apb_pwrite = 0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // pclk runs at a period that shares no multiple with clk, from a random phase
  initial begin
    #($urandom_range(0, 9999) * 0.001);
    forever begin
      #(pclk_half_ns) pclk = 1'b1;
      #(pclk_half_ns) pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  ccb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .preset_n         (preset_n),
    .scan_en          (1'b0),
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

  ccb_requester_l2 requester (
    .clk            (clk),
    .reset_n        (l2_reset_n),
    .l2_out0_valid  (l2_out0_valid),
    .l2_out0_ready  (l2_out0_ready),
    .l2_out0_data   (l2_out0_data),
    .l2_in1_valid   (l2_in1_valid),
    .l2_in1_ready   (l2_in1_ready),
    .l2_in1_data    (l2_in1_data),
    .l2_inval_valid (l2_inval_valid),
    .l2_inval_ready (l2_inval_ready),
    .l2_inval_data  (l2_inval_data),
    .l2_iack_valid  (l2_iack_valid),
    .l2_iack_ready  (l2_iack_ready),
    .l2_iack_data   (l2_iack_data)
  );

  ccb_home_l2 home (
    .clk              (clk),
    .reset_n          (l2_reset_n),
    .l2_in0_valid     (l2_in0_valid),
    .l2_in0_ready     (l2_in0_ready),
    .l2_in0_data      (l2_in0_data),
    .l2_out1_valid    (l2_out1_valid),
    .l2_out1_ready    (l2_out1_ready),
    .l2_out1_data     (l2_out1_data),
    .l2_wnotify_valid (l2_wnotify_valid),
    .l2_wnotify_ready (l2_wnotify_ready),
    .l2_wnotify_data  (l2_wnotify_data),
    .l2_release_valid (l2_release_valid),
    .l2_release_ready (l2_release_ready),
    .l2_release_data  (l2_release_data)
  );

  ccb_far_die far (
    .clk     (clk),
    .reset_n (far_reset_n)
  );

  // ports in reset
  longint unsigned reset_fall = 0;
  longint unsigned reset_rise = 0;
  bit reset_known = 0;

  always @(negedge clk) begin
    if (reset_known && cycle >= reset_fall + 4 && cycle <= reset_rise + 256) begin
      if (l2_out0_ready || l2_out1_ready || l2_in0_valid || l2_in1_valid || l2_wnotify_ready || l2_release_valid ||
          l2_inval_valid || l2_iack_ready)
        fail("an l2_ ready or valid of the dut is high during reset or the directory clear");
    end
    if (reset_known && cycle >= reset_fall + 4 + PHY_DELAY && cycle <= reset_rise + 2 + PHY_DELAY && far_rx_flit != '0)
      fail("dut sends a flit that is not idle while in reset");
  end

  // coverage of the rule that holds a notify behind its line's read data
  int unsigned notify_held_by_rdata = 0;

  always @(negedge clk)
    if (home.rdata_active && !l2_out1_ready && home.notify_pending == 0)
      foreach (ccb_local_l2::notify_queue[index])
        if (ccb_local_l2::notify_queue[index].line == home.rdata_line)
          notify_held_by_rdata++;

  // watchdog
  always @(negedge clk)
    if (cycle > test_start + watchdog || errors > error_limit) begin
      if (cycle > test_start + watchdog)
        fail($sformatf("watchdog: test %s still running after %0d cycles", running, watchdog));
      verdict();
    end

  function automatic void verdict();
    $display("test %s: %0d dut requests and %0d far requests completed, %0d writes released, %0d INVALs, %0d merged groups of %0d reductions",
             test, completed_dut_requests, completed_far_requests, released_writes, inval_count, merged_groups, merged_reductions);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // APB master

  // Between accesses apb_pslverr may hold the value of the last completion, and it is low after preset_n until an
  // access completes with an error.
  bit apb_started = 0;
  bit pslverr_held = 0;
  int preset_low = 0;
  int preset_high = 0;

  always @(posedge pclk) begin
    preset_low = preset_n ? 0 : preset_low + 1;
    preset_high = preset_n ? preset_high + 1 : 0;
    if (preset_n)
      apb_started = 1;
    if (apb_psel && apb_penable && apb_pready)
      pslverr_held = apb_pslverr;
    else if (apb_started && preset_low == 0 && apb_pslverr !== pslverr_held && apb_pslverr !== 1'b0)
      fail($sformatf("apb_pslverr is %b between accesses after a completion with apb_pslverr %0b", apb_pslverr, pslverr_held));
    if (preset_low > 3) begin
      pslverr_held = 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready is high during preset_n");
    end
  end

  function automatic bit pclk_register(input logic [11:0] address);
    return !(address[11:4] == 8'h10 || address[11]);
  endfunction

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error, input bit now = 0, input bit abandon_on_reset = 0);
    int waited;
    if (!now)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    error = 0;
    rdata = '0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (abandon_on_reset && !preset_n) begin
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      if (waited > 300) begin
        fail($sformatf("APB access to %03h got no apb_pready in 300 pclk cycles", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    // the first accesses after preset_n wait out its synchronizer
    if (preset_high < waited + 6)
      ;
    else if (pclk_register(address) && waited != 1)
      fail($sformatf("APB access to %03h took %0d wait states, not 1", address, waited));
    else if (address[11:4] == 8'h10 && rst_n && !error && (waited < 2 || waited > 8))
      fail($sformatf("APB access to %03h took %0d wait states", address, waited));
    if (trace)
      note($sformatf("APB %s %03h: %0d wait states, pslverr %0b", write ? "write" : "read", address, waited, error));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit slverr = 0);
    logic [31:0] rdata;
    bit error;
    apb(1, address, value, rdata, error);
    if (error != slverr)
      fail($sformatf("APB write to %03h completed with apb_pslverr %0b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                            input bit slverr = 0, input bit now = 0);
    logic [31:0] rdata;
    bit error;
    apb(0, address, '0, rdata, error, now);
    if (error != slverr)
      fail($sformatf("APB read of %03h completed with apb_pslverr %0b", address, error));
    else if (!slverr && (rdata & mask) != (expected & mask))
      fail($sformatf("APB read of %03h gave %08h, expected %08h under mask %08h", address, rdata, expected, mask));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb(0, address, '0, value, error);
    if (error)
      fail($sformatf("APB read of %03h completed with apb_pslverr", address));
  endtask

  // traffic control

  task automatic defaults();
    dut_read_per_mille = 0;
    dut_write_per_mille = 0;
    dut_reduce_per_mille = 0;
    dut_evict_per_mille = 0;
    dut_notify_per_mille = 0;
    far_read_per_mille = 0;
    far_write_per_mille = 0;
    far_reduce_per_mille = 0;
    far_evict_per_mille = 0;
    far_local_write_per_mille = 0;
    far_requests_per_cycle = 1;
    dut_reread_per_mille = 0;
    paced = 0;
    in0_ready_percent = 100;
    in1_ready_percent = 100;
    inval_ready_percent = 100;
    release_ready_percent = 100;
    stall_percent = 0;
    home_read_delay = 1;
    home_ack_wait = 6;
    max_notifies = 8;
    far_request_drain = 1;
    far_response_drain = 1;
    far_ack_delay = 0;
    hold_far_inval_acks = 0;
    hold_home_reads = 0;
    hold_home_acks = 0;
    hold_far_answers = 0;
    hold_far_credits = 0;
    far_startup_cycles = 260;
    far_extra_inits = 0;
    stop_traffic = 0;
  endtask

  function automatic bit quiet();
    return ccb_local_l2::idle() && ccb_far_l2::idle() && !requester.out0_pending && !requester.iack_pending &&
           requester.rdata_beats == 0 && !home.out1_pending && !home.rdata_active && !home.notify_pending &&
           notifies.size() == 0 && far_invals.size() == 0 && dut_requests.size() == 0 && far_requests.size() == 0 &&
           ccb_far_link::carry.size() == 0 && ccb_far_link::data_left == 0;
  endfunction

  task automatic drain(input string what);
    longint unsigned start;
    stop_traffic = 1;
    paced = 0;
    in0_ready_percent = 100;
    in1_ready_percent = 100;
    inval_ready_percent = 100;
    release_ready_percent = 100;
    stall_percent = 0;
    far_request_drain = 1;
    far_response_drain = 1;
    hold_far_inval_acks = 0;
    hold_home_reads = 0;
    hold_home_acks = 0;
    hold_far_answers = 0;
    hold_far_credits = 0;
    start = cycle;
    while (!quiet() && cycle < start + 6000)
      cycles(1);
    if (!quiet()) begin
      fail($sformatf("%s: traffic did not drain in 6000 cycles (dut tags %0d, far ids %0d, notifies %0d, far INVALs %0d, requests %0d/%0d)",
                     what, ccb_local_l2::tags_in_use(), ccb_far_l2::outstanding(), notifies.size(), far_invals.size(),
                     dut_requests.size(), far_requests.size()));
      return;
    end
    cycles(80);
    if (ccb_far_link::request_credits != REQ_ENTRIES || ccb_far_link::response_credits != RESP_ENTRIES)
      fail($sformatf("%s: at rest the far die holds %0d request and %0d response credits, not all %0d", what,
                     ccb_far_link::request_credits, ccb_far_link::response_credits, REQ_ENTRIES));
    check_copies();
    check_registers(what);
  endtask

  task automatic wait_link(input string what);
    longint unsigned start;
    start = cycle;
    while (!(ccb_far_link::credits_loaded && ccb_far_link::seen_received && l2_wnotify_ready) && cycle < start + 2000)
      cycles(1);
    if (!(ccb_far_link::credits_loaded && ccb_far_link::seen_received))
      fail($sformatf("%s: the link did not come up (far loaded %0b, dut confirmed %0b)", what, ccb_far_link::credits_loaded,
                     ccb_far_link::seen_received));
    if (!l2_wnotify_ready)
      fail($sformatf("%s: l2_wnotify_ready did not rise after reset", what));
  endtask

  bit offer_after_reset = 0;

  // Resets are released a quarter period after a rising edge, so the models act on them at the falling edge that follows.
  task automatic link_reset(input int far_offset, input int length = 100);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    l2_reset_n = 0;
    far_reset_n = 0;
    reset_fall = cycle;
    reset_rise = 64'hFFFF_FFFF_FFFF;
    reset_known = 1;
    reset_transactions();
    repeat (length + (far_offset < 0 ? -far_offset : 0)) @(posedge clk);
    #(period_ns / 4.0);
    if (far_offset < 0) begin
      far_reset_n = 1;
      repeat (-far_offset) @(posedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 1;
    l2_reset_n = 1;
    reset_rise = cycle;
    ccb_far_link::quiet_until = cycle + 256;
    if (offer_after_reset)
      first_cycle_offers();
    if (far_offset > 0) begin
      repeat (far_offset) @(posedge clk);
      #(period_ns / 4.0);
    end
    far_reset_n = 1;
  endtask

  task automatic far_read(input line_t line, input logic [3:0] mask);
    longint unsigned start;
    ccb_far_l2::ask(OP_READ, line, mask, 3'd0);
    start = cycle;
    while ((far_holds(line) & mask) != mask && cycle < start + 1000)
      cycles(1);
    if ((far_holds(line) & mask) != mask)
      fail($sformatf("far read of line %s sectors %b did not complete", line_name(line), mask));
  endtask

  task automatic wait_far_installed(input line_t line, input logic [3:0] mask);
    longint unsigned start;
    start = cycle;
    while ((far_cached_mask(line) & mask) != mask && cycle < start + 1000)
      cycles(1);
  endtask

  // The far die reads each sector of read_mask alone, the home L2 hands the read data over back to back, and the
  // notify follows the last of them in the next cycle.
  task automatic notify_behind_rdata(input line_t line, input logic [3:0] read_mask, input logic [3:0] write_mask,
                                     input bit one_by_one = 0);
    notify_after_line = line;
    notify_after_mask = write_mask;
    notify_after_count = one_by_one ? sector_count(read_mask) : 1;
    notify_after_rdata = 1;
    held_read_line = line;
    hold_home_reads = 1;
    if (one_by_one) begin
      for (int sector = 0; sector < 4; sector++)
        if (read_mask[sector])
          ccb_far_l2::ask(OP_READ, line, 4'b0001 << sector, 3'd0);
    end else begin
      ccb_far_l2::ask(OP_READ, line, read_mask, 3'd0);
    end
    cycles(40);
    hold_home_reads = 0;
    wait_released("notify behind read data");
    if (notify_after_rdata)
      fail($sformatf("read data of line %s was never handed over", line_name(line)));
    notify_after_rdata = 0;
  endtask

  task automatic wait_released(input string what);
    longint unsigned start;
    start = cycle;
    while ((notifies.size() > 0 || ccb_local_l2::notify_queue.size() > 0 || home.notify_pending || notify_after_rdata) &&
           cycle < start + 2000)
      cycles(1);
    if (notifies.size() > 0)
      fail($sformatf("%s: %0d notifies were never released", what, notifies.size()));
  endtask

  task automatic wait_dut_idle(input string what);
    longint unsigned start;
    start = cycle;
    while (!(ccb_local_l2::tags_in_use() == 0 && ccb_local_l2::issue_queue.size() == 0 && !requester.out0_pending) &&
           cycle < start + 3000)
      cycles(1);
    if (ccb_local_l2::tags_in_use() != 0)
      fail($sformatf("%s: %0d requests of the dut's L2 were never answered", what, ccb_local_l2::tags_in_use()));
  endtask

  // lines anywhere in the address space, so every address bit of a message changes
  function automatic void random_lines(input int count);
    dut_home_lines.delete();
    far_home_lines.delete();
    for (int index = 0; index < count; index++) begin
      dut_home_lines.push_back(make_line(0, $urandom_range(0, 3), $urandom_range(0, 255), $urandom_range(0, (1 << 25) - 1)));
      far_home_lines.push_back(make_line(1, $urandom_range(0, 3), $urandom_range(0, 255), $urandom_range(0, (1 << 25) - 1)));
    end
  endfunction

  function automatic void use_lines(input int region, input int count, input int bank, input int set);
    dut_home_lines.delete();
    far_home_lines.delete();
    for (int index = 0; index < count; index++) begin
      dut_home_lines.push_back(make_line(0, (bank + index) % 4, set, region * 16 + index / 4));
      far_home_lines.push_back(make_line(1, (bank + index) % 4, set, region * 16 + index / 4));
    end
  endfunction

  function automatic void random_traffic(input int level);
    dut_read_per_mille = 15 * level;
    dut_write_per_mille = 15 * level;
    dut_reduce_per_mille = 8 * level;
    dut_evict_per_mille = 6 * level;
    dut_notify_per_mille = 10 * level;
    far_read_per_mille = 15 * level;
    far_write_per_mille = 15 * level;
    far_reduce_per_mille = 8 * level;
    far_evict_per_mille = 6 * level;
    far_local_write_per_mille = 8 * level;
  endfunction

  `include "ccb_tb_tests.svh"

  initial begin
    if ($value$plusargs("test=%s", test))
      ;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("workload_sets=%d", workload_sets))
      ;
    trace = $test$plusargs("trace");
    for (int index = 0; index < PHY_REGISTERS; index++)
      phy_registers[index] = mix({32'h0000_0ace, 32'(index)});
    phy_max_wait = 4;
    defaults();
    reset_transactions();
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    // a run may hold several tests, separated by commas, each after a link reset of its own
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test.len(); index++)
        if (index == test.len() || test[index] == ",") begin
          tests.push_back(test.substr(first, index - 1));
          first = index + 1;
        end
    end

    // power-up: both dies and the APB domain leave reset
    repeat (20) @(negedge pclk);
    preset_n = 1;
    foreach (tests[index]) begin
      running = tests[index];
      if (index > 0) begin
        note($sformatf("test %s", running));
        defaults();
        test_start = cycle;
      end
      if (running != "far_reset") begin
        link_reset(0);
        wait_link("start");
      end

      case (running)
        "workload": test_workload();
        "latency": test_latency();
        "collide": test_collide();
        "atomic": test_atomic();
        "backpressure": test_backpressure();
        "directory": test_directory();
        "packing": test_packing();
        "apb": test_apb();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "far_reset": test_far_reset();
        "evict_during_read": test_evict_during_read();
        "tracker_refill": test_tracker_refill();
        "evict_at_completion": test_evict_at_completion();
        default: fail($sformatf("no test named %s", running));
      endcase
    end
    verdict();
  end

endmodule
