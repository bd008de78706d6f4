localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_SCRATCH = 12'h004;
localparam logic [11:0] ADDR_CONTROL = 12'h100;
localparam logic [11:0] ADDR_STATUS = 12'h104;
localparam logic [11:0] ADDR_INVAL_COUNT = 12'h108;
localparam logic [11:0] ADDR_RELEASE_COUNT = 12'h10C;
localparam logic [11:0] ADDR_WINDOW = 12'h800;

// ccb's default, since the bench builds it without parameters and cannot read them
localparam int INV_TRACKER_DEPTH = 16;

// STATUS and the counters at rest
task automatic check_registers(input string what);
  logic [31:0] value;
  apb_read(ADDR_STATUS, value);
  if (value[4:0] != {2'b00, parity_sets.size() > 0, 2'b11})
    fail($sformatf("%s: STATUS reads %08h at rest", what, value));
  apb_read(ADDR_INVAL_COUNT, value);
  if (value != inval_count)
    fail($sformatf("%s: INVAL_COUNT reads %0d, the far die received %0d invalidations", what, value, inval_count));
  apb_read(ADDR_RELEASE_COUNT, value);
  if (value != release_count)
    fail($sformatf("%s: RELEASE_COUNT reads %0d, the home L2 took %0d releases", what, value, release_count));
endtask

function automatic void first_cycle_offers();
  void'(ccb_local_l2::read(make_line(1, 1, 200, 999), 4'b0110));
  void'(ccb_local_l2::notify(make_line(0, 2, 201, 999), 4'b0011, 0));
endfunction

function automatic real per_cycle(input int unsigned count, input longint unsigned span);
  return real'(count) / real'(span);
endfunction

// sustained workload with both L2 channels busy on both dies, then an idle link
task automatic test_workload();
  longint unsigned window_start;
  longint unsigned window_end;
  int unsigned in1_start;
  int unsigned in1_ack_start;
  int unsigned cont_start;
  int unsigned ack_start;
  real egress;
  real ingress;
  string figure;
  watchdog = 16000;
  figure = workload_sets > 0 ? "victims_" : "";
  paced = 1;
  paced_region = 3;
  max_dut_requests = 200;
  max_far_requests = 200;
  home_read_delay = 2;
  window_start = cycle + 3000;
  window_end = window_start + 4000;
  ccb_far_link::window_start = window_start;
  ccb_far_link::window_end = window_end;
  while (cycle < window_start)
    cycles(1);
  in1_start = in1_beats;
  in1_ack_start = in1_ack_beats;
  cont_start = ack_entries_in_cont;
  ack_start = ack_entries_in_ack;
  while (cycle < window_end + PHY_DELAY + 2)
    cycles(1);
  egress = per_cycle(ccb_far_link::egress_sectors, window_end - window_start);
  ingress = per_cycle(ccb_far_link::ingress_slots, window_end - window_start) / 2.0;
  $display("FIGURE %segress_sectors_per_cycle %0.3f", figure, egress);
  $display("FIGURE %singress_sectors_per_cycle %0.3f", figure, ingress);
  $display("FIGURE %sfull_start_ns %0.1f", figure, real'(window_start) * period_ns);
  $display("FIGURE %sfull_end_ns %0.1f", figure, real'(window_end) * period_ns);
  $display("FIGURE %sl2_in1_beats_per_cycle %0.3f", figure, per_cycle(in1_beats - in1_start, window_end - window_start));
  $display("FIGURE %sl2_in1_ack_beats_per_cycle %0.3f", figure, per_cycle(in1_ack_beats - in1_ack_start, window_end - window_start));
  if (ack_entries_in_cont - cont_start < ack_entries_in_ack - ack_start)
    fail($sformatf("l2_in1 carried %0d acknowledgments in CONT beats and %0d in ACK beats under read traffic",
                   ack_entries_in_cont - cont_start, ack_entries_in_ack - ack_start));
  note($sformatf("far die waited for credits in %0d flits (request %0d, response %0d); largest far buffer fill %0d request, %0d response",
                 ccb_far_link::credit_stalls, ccb_far_link::request_credit_stalls, ccb_far_link::response_credit_stalls,
                 ccb_far_link::most_request_occupancy, ccb_far_link::most_response_occupancy));
  note($sformatf("acknowledgments on l2_in1 in the window: %0d in CONT beats, %0d in ACK beats", ack_entries_in_cont - cont_start,
                 ack_entries_in_ack - ack_start));
  note($sformatf("requests sent: dut %0d reads, far %0d reads and %0d writes", ccb_local_l2::read_index, ccb_far_l2::read_index,
                 ccb_far_l2::write_index));
  drain("workload");

  // idle link with the clock running
  ccb_far_link::idle_start = cycle + 20;
  ccb_far_link::idle_end = cycle + 1020;
  $display("FIGURE %sidle_start_ns %0.1f", figure, real'(cycle + 20) * period_ns);
  $display("FIGURE %sidle_end_ns %0.1f", figure, real'(cycle + 1020) * period_ns);
  cycles(1030);
  if (ccb_far_link::idle_violations != 0)
    fail($sformatf("dut sent %0d flits that are not idle with the link at rest", ccb_far_link::idle_violations));
endtask

// one notify at a time to a sector that the far die holds
task automatic test_latency();
  localparam int SHARED_LINES = 64;
  int worst_inval;
  int worst_release;
  line_t shared[SHARED_LINES];
  longint unsigned shared_start;
  int unsigned shared_released;
  watchdog = 16000;
  worst_inval = -1;
  worst_release = -1;
  for (int bank = 0; bank < 4; bank++) begin
    line_t line;
    line = make_line(0, bank, 17 + bank, 40 + bank);
    far_read(line, 4'b0001 << bank);
    cycles(40);
    notify_to_inval = -1;
    ack_to_release = -1;
    void'(ccb_local_l2::notify(line, 4'b0001 << bank, 1, 1));
    wait_released("latency");
    cycles(40);
    if (notify_to_inval < 0 || ack_to_release < 0)
      fail($sformatf("latency of bank %0d not measured", bank));
    note($sformatf("bank %0d: notify to INVAL %0d cycles, ACK to release %0d cycles", bank, notify_to_inval, ack_to_release));
    if (notify_to_inval > worst_inval)
      worst_inval = notify_to_inval;
    if (ack_to_release > worst_release)
      worst_release = ack_to_release;
  end
  $display("FIGURE notify_to_invalidate_cycles %0d", worst_inval);
  $display("FIGURE ack_to_release_cycles %0d", worst_release);

  // shared writes to distinct lines, alone and back to back
  for (int index = 0; index < SHARED_LINES; index++) begin
    shared[index] = make_line(0, index % 4, 96 + index / 4, 70);
    far_read(shared[index], 4'b0001);
  end
  cycles(40);
  if (!ccb_local_l2::notify(shared[0], 4'b0001, 1))
    fail("no notify tag for the round trip");
  wait_released("round trip");
  note($sformatf("shared write alone: notify to release %0d cycles", last_release_wait));
  cycles(40);
  shared_start = cycle;
  shared_released = release_count;
  for (int index = 1; index < SHARED_LINES; index++)
    if (!ccb_local_l2::notify(shared[index], 4'b0001, 1))
      fail($sformatf("no notify tag for shared write %0d", index));
  wait_released("shared writes");
  note($sformatf("%0d shared writes to distinct lines released in %0d cycles from the first offer, %0.3f a cycle",
                 release_count - shared_released, release_log[$] - shared_start,
                 per_cycle(release_count - shared_released, release_log[$] - shared_start)));
  drain("latency");
endtask

// both dies on a few lines of one set, after the directed cases of requests that meet
task automatic test_collide();
  watchdog = 30000;
  meeting_cases();
  defaults();
  dut_home_lines.delete();
  far_home_lines.delete();
  for (int index = 0; index < 3; index++) begin
    dut_home_lines.push_back(make_line(0, 1, 7, 100 + index));
    far_home_lines.push_back(make_line(1, 1, 7, 100 + index));
  end
  dut_home_lines.push_back(make_line(0, 2, 7, 100));
  far_home_lines.push_back(make_line(1, 2, 7, 100));
  random_traffic(12);
  in0_ready_percent = 80;
  in1_ready_percent = 80;
  inval_ready_percent = 70;
  release_ready_percent = 80;
  stall_percent = 2;
  cycles(14000);
  drain("collide");
  if (released_writes == 0 || ccb_far_l2::far_local_writes == 0 || merged_reductions == 0)
    fail("collide: a kind of traffic never completed");
endtask

// reductions merged in the atomic unit
task automatic test_atomic();
  int base;
  watchdog = 16000;
  use_lines(5, 8, 0, 40);

  // spacings of 1, 2 and 3 cycles, every operator
  for (int spacing = 1; spacing <= 3; spacing++)
    for (int operator = 0; operator < 8; operator++) begin
      for (int index = 0; index < 6; index++)
        void'(ccb_local_l2::reduce(make_line(1, operator % 4, 50 + spacing, operator), spacing - 1, 3'(operator), -1, index * spacing));
      wait_dut_idle("atomic spacings");
    end
  if (merged_groups == merged_reductions)
    fail("no reductions were merged at spacings of 1 to 3 cycles");

  // merge window of 4 expiring while an update is in flight
  apb_write(ADDR_CONTROL, 32'd4);
  for (int offset = 2; offset <= 6; offset++) begin
    int tag;
    tag = ccb_local_l2::reduce(make_line(1, 2, 60 + offset, 1), 1, RED_ADD, -2, 0);
    void'(ccb_local_l2::reduce(make_line(1, 2, 60 + offset, 1), 1, RED_ADD, tag, offset - 1));
    void'(ccb_local_l2::reduce(make_line(1, 2, 60 + offset, 1), 1, RED_ADD, tag, offset));
    void'(ccb_local_l2::reduce(make_line(1, 2, 60 + offset, 1), 1, RED_ADD, tag, offset + 1));
    wait_dut_idle("atomic window");
  end

  // 32 open entries and one more, with a long window
  apb_write(ADDR_CONTROL, 32'd255);
  for (int index = 0; index < 33; index++)
    void'(ccb_local_l2::reduce(make_line(1, index % 4, 90 + index / 4, 3), index % 4, RED_XOR, -2, 0));
  cycles(100);
  if (ccb_local_l2::tags_in_use() > 33)
    fail("more reductions outstanding than were sent");
  wait_dut_idle("atomic 33 entries");

  // With all 32 open, the oldest entry closes first even long after it opened; the others merge three updates each.
  begin
    int oldest;
    int first;
    first = merge_log.size();
    oldest = ccb_local_l2::reduce(make_line(1, 0, 180, 9), 0, RED_XOR, -2, 0);
    cycles(100);
    for (int index = 1; index < 33; index++) begin
      int tag;
      tag = ccb_local_l2::reduce(make_line(1, index % 4, 180 + index / 4, 9), index % 4, RED_ADD, -2, 0);
      void'(ccb_local_l2::reduce(make_line(1, index % 4, 180 + index / 4, 9), index % 4, RED_ADD, tag, 0));
      void'(ccb_local_l2::reduce(make_line(1, index % 4, 180 + index / 4, 9), index % 4, RED_ADD, tag, 0));
    end
    while (ccb_local_l2::issue_queue.size() > 0 || requester.out0_pending)
      cycles(1);
    cycles(30);
    if (merge_log.size() - first != 1 || merge_log[first].tag != 8'(oldest))
      fail($sformatf("with 33 entries wanted, %0d far reductions left first (tag %0d), not the oldest entry alone (tag %0d)",
                     merge_log.size() - first, merge_log.size() > first ? int'(merge_log[first].tag) : -1, oldest));
    wait_dut_idle("atomic oldest entry");
  end

  // one tag reused across merged reductions still in flight, and a second tag on the same sector
  apb_write(ADDR_CONTROL, 32'd2);
  base = ccb_local_l2::reduce(make_line(1, 3, 130, 4), 2, RED_UMAX, -2, 0);
  for (int index = 1; index < 20; index++)
    void'(ccb_local_l2::reduce(make_line(1, 3, 130, 4), 2, RED_UMAX, base, index * 2));
  for (int index = 0; index < 6; index++)
    void'(ccb_local_l2::reduce(make_line(1, 3, 131, 4), 0, RED_ADD, (index % 2 == 0) ? -1 : -2, index));
  wait_dut_idle("atomic tag reuse");

  // a READ and a WRITE behind open entries of their sector
  apb_write(ADDR_CONTROL, 32'd20);
  for (int index = 0; index < 4; index++)
    void'(ccb_local_l2::reduce(make_line(1, 0, 140, 5), 1, RED_SMIN, -1, index));
  void'(ccb_local_l2::read(make_line(1, 0, 140, 5), 4'b0011, 5));
  for (int index = 0; index < 3; index++)
    void'(ccb_local_l2::reduce(make_line(1, 1, 141, 5), 3, RED_OR, -1, index));
  void'(ccb_local_l2::write(make_line(1, 1, 141, 5), 3, random_sector(), 4));
  wait_dut_idle("atomic ordering");

  // window 0 sends each reduction alone
  apb_write(ADDR_CONTROL, 32'd0);
  base = merged_groups;
  for (int index = 0; index < 6; index++)
    void'(ccb_local_l2::reduce(make_line(1, 2, 150, 6), 0, RED_SMAX, -1, index));
  wait_dut_idle("atomic window 0");
  if (merged_groups - base != 6)
    fail($sformatf("with a merge window of 0, 6 reductions left as %0d", merged_groups - base));

  // A reduction that reaches l2_out0 window cycles after the one that opened its entry merges (the entry is then
  // window - 1 cycles old), and one a cycle later does not.
  begin
    int windows[12] = '{1, 2, 3, 4, 5, 7, 8, 13, 16, 64, 128, 255};
    foreach (windows[index]) begin
      apb_write(ADDR_CONTROL, 32'(windows[index]));
      for (int late = 0; late < 2; late++) begin
        int spacing;
        int tag;
        int first;
        int sent;
        line_t line;
        spacing = windows[index] + late;
        line = make_line(1, index % 4, 160 + index, 7 + late);
        first = merge_log.size();
        tag = ccb_local_l2::reduce(line, late * 2, RED_ADD, -2, 2);
        void'(ccb_local_l2::reduce(line, late * 2, RED_ADD, tag, 2 + spacing));
        cycles(spacing + 10);
        if (reduce_cycles[8'(tag)].size() != 2 || reduce_cycles[8'(tag)][1] - reduce_cycles[8'(tag)][0] != spacing)
          fail($sformatf("window %0d: the two reductions did not reach l2_out0 %0d cycles apart", windows[index], spacing));
        wait_dut_idle("atomic window edge");
        sent = 0;
        for (int entry = first; entry < merge_log.size(); entry++)
          if (merge_log[entry].tag == 8'(tag))
            sent++;
        if (sent != (late ? 2 : 1))
          fail($sformatf("window %0d: two reductions %0d cycles apart left as %0d far reductions, expected %0d", windows[index],
                         spacing, sent, late ? 2 : 1));
      end
    end
  end

  // 29 entries open at once under the longest window, each joined by a second reduction 150 cycles later
  apb_write(ADDR_CONTROL, 32'd255);
  begin
    int tags[29];
    int first;
    first = merge_log.size();
    for (int index = 0; index < 29; index++)
      tags[index] = ccb_local_l2::reduce(make_line(1, index % 4, 200 + index / 4, 12), index % 4, RED_ADD, -2, 0);
    for (int index = 0; index < 29; index++)
      void'(ccb_local_l2::reduce(make_line(1, index % 4, 200 + index / 4, 12), index % 4, RED_ADD, tags[index], 150));
    wait_dut_idle("atomic long window");
    foreach (tags[index]) begin
      int sent;
      sent = 0;
      for (int entry = first; entry < merge_log.size(); entry++)
        if (merge_log[entry].tag == 8'(tags[index]))
          sent++;
      if (sent != 1)
        fail($sformatf("window 255: reduction %0d of 29 and its second 150 cycles later left as %0d far reductions", index,
                       sent));
    end
  end

  apb_write(ADDR_CONTROL, 32'd8);
  note($sformatf("%0d reductions left in %0d merged reductions, at most %0d in one", merged_reductions, merged_groups, largest_merge));
  drain("atomic");
endtask

// ready toggled and held low on every L2 port; far response credits withheld
task automatic test_backpressure();
  line_t lines[16];
  int base;
  watchdog = 30000;

  // the far die stops draining responses, so read data queues in the dut and l2_out1 stalls
  home_read_delay = 0;
  far_response_drain = 0;
  for (int index = 0; index < 16; index++) begin
    lines[index] = make_line(0, index % 4, 70 + index / 4, 60 + index);
    ccb_far_l2::ask(OP_READ, lines[index], 4'b1111, 3'd0);
  end
  begin
    longint unsigned start;
    int stalled;
    start = cycle;
    stalled = 0;
    while (stalled < 8 && cycle < start + 400) begin
      cycles(1);
      stalled = (home.rdata_active && !l2_out1_ready) ? stalled + 1 : 0;
    end
    if (stalled < 8)
      fail("l2_out1 never stalled in the middle of read data");
    else
      void'(ccb_local_l2::notify(home.rdata_line, 4'b0100, 1));
  end
  void'(ccb_local_l2::notify(lines[0], 4'b1000, 1));
  cycles(250);
  if (ccb_far_link::most_response_occupancy < 16)
    fail($sformatf("dut sent only %0d response entries into a far buffer of 20", ccb_far_link::most_response_occupancy));
  far_response_drain = 1;
  wait_released("backpressure rdata");
  if (notify_held_by_rdata == 0)
    fail("no notify waited behind read data of its line on a stalled l2_out1");
  drain("backpressure rdata");

  // releases held behind l2_release_ready leave back to back once it rises
  release_ready_percent = 0;
  base = release_log.size();
  for (int index = 0; index < 6; index++)
    void'(ccb_local_l2::notify(make_line(0, index % 4, 160 + index, 820), 4'b0001, 0));
  cycles(80);
  if (!l2_release_valid)
    fail("l2_release_valid is low with six releases due");
  release_ready_percent = 100;
  wait_released("held releases");
  if (release_log.size() - base != 6)
    fail($sformatf("six held notifies gave %0d releases", release_log.size() - base));
  for (int index = base + 1; index < release_log.size(); index++)
    if (release_log[index] != release_log[index - 1] + 1)
      fail($sformatf("held releases left in cycles %0d and %0d, not back to back", release_log[index - 1], release_log[index]));

  // two releases that reach the held port 20 cycles apart wait in both of its entries
  release_ready_percent = 0;
  base = release_log.size();
  void'(ccb_local_l2::notify(make_line(0, 1, 166, 821), 4'b0010, 0));
  cycles(20);
  void'(ccb_local_l2::notify(make_line(0, 2, 167, 821), 4'b0100, 0));
  cycles(40);
  release_ready_percent = 100;
  wait_released("releases held apart");
  if (release_log.size() - base != 2)
    fail($sformatf("two held notifies gave %0d releases", release_log.size() - base));
  else if (release_log[base + 1] != release_log[base] + 1)
    fail($sformatf("two releases held in the port left in cycles %0d and %0d, not back to back", release_log[base],
                   release_log[base + 1]));

  // acknowledgment bursts from l2_out1, four entries a beat, while l2_iack also acknowledges and read data flows
  for (int index = 0; index < 16; index++)
    void'(ccb_local_l2::read(make_line(1, index % 4, 170 + index / 4, 830), 4'b1111));
  wait_dut_idle("lines for the invalidations");
  hold_home_acks = 1;
  for (int index = 0; index < 120; index++)
    ccb_far_l2::ask(OP_WRITE, make_line(0, index % 4, 180 + index / 8, 840), 4'b0001 << (index % 4), 3'd0);
  begin
    longint unsigned start;
    start = cycle;
    while (ccb_local_l2::ack_jobs.size() < 100 && cycle < start + 1000)
      cycles(1);
    if (ccb_local_l2::ack_jobs.size() < 100)
      fail($sformatf("only %0d acknowledgments gathered at the home L2", ccb_local_l2::ack_jobs.size()));
  end
  for (int index = 0; index < 8; index++)
    ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 200 + index, 850), 4'b1111, 3'd0);
  for (int index = 0; index < 16; index++)
    ccb_far_l2::local_write(make_line(1, index % 4, 170 + index / 4, 830), 4'b1111);
  cycles(30);

  // reads of the dut keep a request waiting in every flit, so ACK headers go in every other flit only
  for (int index = 0; index < 48; index++)
    void'(ccb_local_l2::read(make_line(1, index % 4, 100 + index / 4, 832), 4'b0001 << (index % 4)));
  cycles(4);
  hold_home_acks = 0;
  drain("acknowledgment bursts");

  // l2_in1 and l2_inval are held low while read data fills the dut's response buffer. Each round takes 51 entries,
  // so over 25 rounds the fill ends once at every entry of the buffer.
  for (int round = 0; round < 25; round++) begin
    in1_ready_percent = 0;
    inval_ready_percent = 0;
    for (int index = 0; index < 12; index++)
      void'(ccb_local_l2::read(make_line(1, index % 4, 120 + index / 4, 835 + round), 4'b1111));
    for (int index = 0; index < 3; index++)
      void'(ccb_local_l2::read(make_line(1, index, 119, 835 + round), 4'b0001));
    cycles(130);
    if (ccb_far_link::response_credits != 0)
      fail($sformatf("with l2_in1 held low the far die keeps %0d response credits", ccb_far_link::response_credits));
    in1_ready_percent = 100;
    inval_ready_percent = 100;
    wait_dut_idle("full response buffer");
  end
  drain("full response buffer");

  // Far credits return a few at a time to read data that waits for them. Two RDATA of four sectors may leave
  // together only on eight credits.
  far_response_drain = 0;
  for (int index = 0; index < 16; index++)
    ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 86 + index / 4, 76 + index), 4'b1111, 3'd0);
  cycles(200);
  far_response_drain = 1;
  cycles(4);
  far_response_drain = 0;
  cycles(60);
  drain("credits back a few at a time");

  // request tracker full: 256 requests outstanding, answered in random order
  max_dut_requests = 256;
  hold_far_answers = 1;
  for (int index = 0; index < 256; index++)
    if (index % 3 == 0)
      void'(ccb_local_l2::write(make_line(1, index % 4, index % 256, 860 + index / 64), index % 4, random_sector()));
    else
      void'(ccb_local_l2::read(make_line(1, index % 4, index % 256, 860 + index / 64), 4'b0001 << (index % 4)));
  begin
    longint unsigned start;
    start = cycle;
    while ((ccb_local_l2::issue_queue.size() > 0 || requester.out0_pending) && cycle < start + 2000)
      cycles(1);
  end
  cycles(40);
  if (ccb_far_l2::held_answers.size() != 256)
    fail($sformatf("the far die holds %0d requests, not 256", ccb_far_l2::held_answers.size()));
  apb_expect(ADDR_STATUS, 32'h10, 32'h10);

  // an EVICT needs no tracker entry and still passes
  ccb_local_l2::evict(make_line(1, 0, 0, 860), 4'b0001);
  cycles(40);
  hold_far_answers = 0;
  wait_dut_idle("tracker full");
  max_dut_requests = 64;
  drain("tracker full");

  // random traffic anywhere in the address space while both far buffers stop and start
  stop_traffic = 0;
  random_lines(24);
  random_traffic(14);
  for (int phase = 0; phase < 10; phase++) begin
    far_request_drain = phase % 3 != 1;
    far_response_drain = phase % 4 != 2;
    in1_ready_percent = (phase % 5 == 3) ? 10 : 90;
    cycles(200);
  end
  drain("random addresses");

  // random traffic against random ready
  defaults();
  use_lines(6, 12, 0, 90);
  random_traffic(10);
  in0_ready_percent = 50;
  in1_ready_percent = 50;
  inval_ready_percent = 50;
  release_ready_percent = 50;
  stall_percent = 6;
  cycles(5000);
  drain("backpressure");
endtask

// sharer directory: consecutive lookups, victims, parity, a write overtaking a far read
task automatic test_directory();
  line_t line;
  logic [31:0] value;
  int victims;
  watchdog = 20000;
  home_read_delay = 0;

  // presence set by read data and a notify of the same line in consecutive cycles, on a hit and on a miss
  for (int hit = 1; hit >= 0; hit--) begin
    line = make_line(0, 0, 60 + hit, 450);
    if (hit)
      far_read(line, 4'b0010);
    cycles(20);
    notify_behind_rdata(line, 4'b0001, 4'b0011);
    cycles(20);
    for (int pattern = 0; pattern < 4; pattern++) begin
      line_t neighbour;
      line = make_line(0, 0, 62 + hit, 451 + pattern);
      neighbour = make_line(0, 0, 62 + hit, 460 + pattern);
      if (hit) begin
        far_read(line, 4'b0001);
        far_read(neighbour, 4'b0001);
      end
      if (pattern % 2 == 1)
        ccb_far_l2::ask(OP_READ, neighbour, 4'b0010, 3'd0);
      notify_behind_rdata(line, pattern < 2 ? 4'b0110 : 4'b1110, 4'b1111, 1);
      cycles(20);
    end

    // four presence sets of one line in consecutive cycles, then a notify of the sector set last but one
    line = make_line(0, 1, 66 + hit, 470);
    if (hit)
      far_read(line, 4'b0001);
    notify_behind_rdata(line, hit ? 4'b1110 : 4'b1111, 4'b0100, 1);
    cycles(20);
  end

  // eight ways of one set allocated back to back, so both ways of every macro word change in consecutive lookups
  for (int way = 0; way < 8; way++)
    ccb_far_l2::ask(OP_READ, make_line(0, 1, 12, 200 + way), 4'b0001 << (way % 4), 3'd0);
  for (int way = 0; way < 8; way++)
    wait_far_installed(make_line(0, 1, 12, 200 + way), 4'b0001 << (way % 4));
  cycles(20);
  for (int way = 0; way < 8; way++)
    void'(ccb_local_l2::notify(make_line(0, 1, 12, 200 + way), 4'b1111, 1));
  wait_released("directory ways");

  // lookups to one bank, same set and other sets, with notifies in between
  for (int index = 0; index < 6; index++)
    ccb_far_l2::ask(OP_READ, make_line(0, 2, (index % 2 == 0) ? 30 : 31 + index, 210 + index), 4'b0011, 3'd0);
  cycles(60);
  for (int index = 0; index < 6; index++) begin
    void'(ccb_local_l2::notify(make_line(0, 2, (index % 2 == 0) ? 30 : 31 + index, 210 + index), 4'b0001, 1));
    if (index < 4)
      ccb_far_l2::ask(OP_READ, make_line(0, 2, 30, 220 + index), 4'b0100, 3'd0);
  end
  wait_released("directory bank");
  cycles(60);
  for (int index = 0; index < 4; index++)
    void'(ccb_local_l2::notify(make_line(0, 2, 30, 220 + index), 4'b0100, 1));
  wait_released("directory bank reads");

  // twelve lines in one set: four victims
  victims = victim_count;
  for (int index = 0; index < 12; index++) begin
    ccb_far_l2::ask(OP_READ, make_line(0, 3, 44, 300 + index), 4'b0011, 3'd0);
    cycles(12);
  end
  cycles(100);
  if (victim_count - victims < 4)
    fail($sformatf("twelve lines in one set gave %0d victim invalidations, expected at least 4", victim_count - victims));
  for (int index = 0; index < 12; index++)
    void'(ccb_local_l2::notify(make_line(0, 3, 44, 300 + index), 4'b0011));
  wait_released("directory victims");

  // parity error injected into the next entry a presence set writes, once in every bank
  apb_expect(ADDR_STATUS, 32'h0, 32'h4);
  for (int bank = 0; bank < 4; bank++) begin
    line = make_line(0, bank, 77, 500);
    apb_write(ADDR_CONTROL, 32'h108);
    far_read(line, 4'b0001);
    mark_parity(line);
    cycles(20);
    apb_expect(ADDR_CONTROL, 32'h008, 32'h1FF);
    void'(ccb_local_l2::notify(make_line(0, bank, 77, 501), 4'b0110, 1));
    void'(ccb_local_l2::notify(make_line(0, bank, 78, 501), 4'b0110, 0));
    wait_released("directory parity");
    apb_expect(ADDR_STATUS, 32'h4, 32'h4);
  end

  // the parity way is never a victim and keeps invalidating
  for (int bank = 0; bank < 4; bank++) begin
    for (int index = 0; index < 9; index++) begin
      ccb_far_l2::ask(OP_READ, make_line(0, bank, 77, 510 + index), 4'b1000, 3'd0);
      cycles(12);
    end
    cycles(80);
    void'(ccb_local_l2::notify(make_line(0, bank, 77, 500), 4'b0001, 1));
    void'(ccb_local_l2::notify(make_line(0, bank, 77, 502), 4'b1000, 1));
    wait_released("directory parity way kept");
  end
  apb_expect(ADDR_STATUS, 32'h4, 32'h4);

  // a victim taken with 0 to 5 invalidations pending, then a notify of the victim line waits for its acknowledgment
  far_ack_delay = 60;
  for (int pending = 0; pending < 6; pending++) begin
    int victims_before;
    int id;
    longint unsigned start;
    for (int index = 0; index < pending; index++)
      far_read(make_line(0, 3, 120 + index, 900 + pending), 4'b0001);
    for (int index = 0; index < pending; index++)
      void'(ccb_local_l2::notify(make_line(0, 3, 120 + index, 900 + pending), 4'b0001, 1));
    victims_before = victim_ids.size();
    for (int index = 0; index < 9; index++)
      far_read(make_line(0, 2, 130 + pending, 910 + index), 4'b0001);
    start = cycle;
    while (victim_ids.size() == victims_before && cycle < start + 200)
      cycles(1);
    if (victim_ids.size() == victims_before) begin
      fail("nine lines in one set gave no victim invalidation");
      continue;
    end
    id = victim_ids[victims_before];
    void'(ccb_local_l2::notify(dut_invals[id].line, 4'b0001, 0));
    wait_released("notify of a victim line");
    if (release_log[release_log.size() - 1] <= inval_ack_sent[id] + PHY_DELAY)
      fail($sformatf("notify of victim line %s released in cycle %0d, before the victim acknowledgment of cycle %0d arrived",
                     line_name(dut_invals[id].line), release_log[release_log.size() - 1], inval_ack_sent[id]));
  end
  far_ack_delay = 0;

  // every invalidation tracker entry busy, STATUS[3] set, and a further notify waiting for an entry
  far_ack_delay = 100;
  for (int index = 0; index < 16; index++)
    far_read(make_line(0, index % 4, 150 + index, 960), 4'b0001);
  for (int index = 0; index < 16; index++)
    void'(ccb_local_l2::notify(make_line(0, index % 4, 150 + index, 960), 4'b0001, 1));
  cycles(40);
  apb_expect(ADDR_STATUS, 32'h8, 32'h8);
  void'(ccb_local_l2::notify(make_line(0, 0, 170, 961), 4'b0001, 0));
  far_ack_delay = 0;
  wait_released("tracker full");

  // Behind a full tracker, notifies fill the directory's queue and the notify port, and read data handed over
  // behind them must still enter the directory after them.
  far_ack_delay = 150;
  for (int index = 0; index < 16; index++)
    ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 150 + index, 962), 4'b0001, 3'd0);
  for (int index = 0; index < 16; index++)
    wait_far_installed(make_line(0, index % 4, 150 + index, 962), 4'b0001);
  for (int index = 0; index < 22; index++)
    void'(ccb_local_l2::notify(make_line(0, index % 4, 150 + index, 962), 4'b0001, index < 16));
  cycles(40);
  ccb_far_l2::ask(OP_READ, make_line(0, 1, 175, 963), 4'b0001, 3'd0);
  far_ack_delay = 0;
  wait_released("read data behind waiting notifies");
  wait_far_installed(make_line(0, 1, 175, 963), 4'b0001);

  // two notifies of one line in consecutive cycles, acknowledged in the other order
  line = make_line(0, 1, 140, 920);
  far_read(line, 4'b0011);
  ccb_far_l2::inval_ack_delay[key_of(line, 0)] = 20;
  void'(ccb_local_l2::notify(line, 4'b0001, 1));
  void'(ccb_local_l2::notify(line, 4'b0010, 1, 0, 1));
  wait_released("acknowledgments out of order");
  ccb_far_l2::inval_ack_delay.delete();

  // a release held in the port while a second notify of its line arrives, ready rising 2 cycles before to 4 after
  for (int offset = -2; offset <= 4; offset++) begin
    longint unsigned start;
    line = make_line(0, 2, 141, 932 + offset);
    far_read(line, 4'b0001);
    release_ready_percent = 0;
    void'(ccb_local_l2::notify(line, 4'b0001, 1));
    cycles(60);
    start = cycle;
    void'(ccb_local_l2::notify(line, 4'b0001, 0, 0, 10));
    while (longint'(cycle) < longint'(start) + 10 + offset)
      cycles(1);
    release_ready_percent = 100;
    wait_released("release port and a second notify");
  end

  // The far die holds its credits back while eleven RDATA of one sector wait in the dut. Five notifies of lines
  // that the far die holds follow, two of them to bank 0 two cycles apart, and an RDATA of two sectors reaches
  // l2_out1 from a cycle before the last notify to three cycles after it.
  home_read_delay = 0;
  for (int round = 0; round < 5; round++) begin
    line_t targets[5];
    line_t held;
    targets[0] = make_line(0, 0, 180 + round, 990);
    targets[1] = make_line(0, 0, 186 + round, 990);
    targets[2] = make_line(0, 1, 180 + round, 990);
    targets[3] = make_line(0, 2, 180 + round, 990);
    targets[4] = make_line(0, 3, 180 + round, 990);
    held = make_line(0, 1, 210 + round, 991);
    foreach (targets[index])
      ccb_far_l2::ask(OP_READ, targets[index], 4'b0001, 3'd0);
    foreach (targets[index])
      wait_far_installed(targets[index], 4'b0001);
    cycles(40);
    hold_far_credits = 1;
    for (int index = 0; index < 7; index++)
      ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 192 + round, 992 + index), index < 6 ? 4'b1111 : 4'b0001, 3'd0);
    cycles(120);
    for (int index = 0; index < 11; index++)
      ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 198 + round, 1000 + index), 4'b0001, 3'd0);
    held_read_line = held;
    hold_home_reads = 1;
    ccb_far_l2::ask(OP_READ, held, 4'b0011, 3'd0);
    cycles(120);
    void'(ccb_local_l2::notify(targets[0], 4'b0001, 1, 0, 2));
    for (int index = 1; index < 5; index++)
      void'(ccb_local_l2::notify(targets[index], 4'b0001, 1, 0, 3 + index));
    cycles(5 + round);

    // the hold ends a quarter period after a falling edge, so the home L2 acts on it at the next one
    #(period_ns / 4.0);
    hold_home_reads = 0;
    cycles(60);
    hold_far_credits = 0;
    wait_released("notifies around held read data");
    wait_far_installed(held, 4'b0011);
  end

  drain("directory");
endtask

// write-notifies against a full invalidation tracker, whose entries are freed one acknowledgment at a time
task automatic test_tracker_refill();
  localparam int WAITING = 4;
  line_t lines[INV_TRACKER_DEPTH + WAITING];
  watchdog = 10000;
  home_read_delay = 0;

  // the far die holds sector 0 of lines in different sets
  foreach (lines[index]) begin
    lines[index] = make_line(0, index % 4, 40 + index, 990);
    ccb_far_l2::ask(OP_READ, lines[index], 4'b0001, 3'd0);
  end
  foreach (lines[index])
    wait_far_installed(lines[index], 4'b0001);
  cycles(40);

  // notifies of whole lines 12 cycles apart, with every acknowledgment held at the far die
  hold_far_inval_acks = 1;
  foreach (lines[index])
    void'(ccb_local_l2::notify(lines[index], 4'b1111, 1, 0, 12 * index));
  cycles(12 * $size(lines) + 80);
  check_tracker("acknowledgments held", INV_TRACKER_DEPTH, 0);

  // each acknowledgment lets the next waiting notify take the freed entry
  for (int returned = 1; returned <= WAITING; returned++) begin
    void'(ccb_far_l2::release_inval_ack());
    cycles(80);
    check_tracker($sformatf("%0d acknowledgments returned", returned), INV_TRACKER_DEPTH + returned, returned);
  end

  // with no notify left waiting, a freed entry stays free
  void'(ccb_far_l2::release_inval_ack());
  cycles(80);
  check_tracker("a free entry", INV_TRACKER_DEPTH + WAITING, WAITING + 1);

  hold_far_inval_acks = 0;
  wait_released("tracker refill");
  if (release_count != $size(lines))
    fail($sformatf("%0d notifies gave %0d releases", $size(lines), release_count));
  drain("tracker refill");
endtask

// invalidations sent and releases so far, against the far die's count, INVAL_COUNT and STATUS[3]
task automatic check_tracker(input string what, input int sent, input int released);
  logic [31:0] value;
  int outstanding;
  outstanding = sent - released;
  if (inval_count != sent)
    fail($sformatf("%s: %0d invalidations reached the far die, expected %0d", what, inval_count, sent));
  if (release_count != released)
    fail($sformatf("%s: %0d writes released, expected %0d", what, release_count, released));
  apb_read(ADDR_INVAL_COUNT, value);
  if (value != sent)
    fail($sformatf("%s: INVAL_COUNT reads %0d, expected %0d", what, value, sent));
  apb_read(ADDR_STATUS, value);
  if (value[3] != (outstanding == INV_TRACKER_DEPTH))
    fail($sformatf("%s: STATUS reads %08h with %0d of %0d tracker entries taken", what, value, outstanding, INV_TRACKER_DEPTH));
endtask

// order between read data and invalidations, and between notifies of one line
task automatic meeting_cases();
  line_t line;
  int prior;

  // at the dut as requester: an INVAL behind read data waits while l2_in1 is held low, for the same line and another
  for (int same = 1; same >= 0; same--) begin
    line_t other;
    int tag;
    line = make_line(1, 1, 20 + same, 600);
    other = make_line(1, 2, 22, 600 + same);
    if (same == 0) begin
      void'(ccb_local_l2::read(other, 4'b0001));
      wait_dut_idle("ordering first read");
    end
    in1_ready_percent = 0;
    void'(ccb_local_l2::read(line, 4'b1111));
    tag = requester_tag(line);
    while (tag >= 0 && !read_expect_valid[tag])
      cycles(1);
    ccb_far_l2::local_write(same == 1 ? line : other, 4'b0011);
    cycles(200);
    if (ccb_far_l2::pending_writes.size() == 0)
      fail("the far write did not wait for an invalidation");
    in1_ready_percent = 100;
    wait_dut_idle("ordering inval behind rdata");
    cycles(60);
    if (ccb_far_l2::pending_writes.size() != 0)
      fail("the far write was never acknowledged");
  end

  // at the dut as home: read data handed over, then a notify of its line
  home_read_delay = 0;
  for (int index = 0; index < 4; index++)
    notify_behind_rdata(make_line(0, index, 24, 610), 4'b1111, 4'b0001 << index);
  drain("ordering rdata");

  // a notify behind a pending invalidation of its line, and a second notify of the same sectors
  line = make_line(0, 3, 25, 620);
  far_read(line, 4'b0011);
  far_ack_delay = 120;
  prior = inval_count;
  void'(ccb_local_l2::notify(line, 4'b0001, 1));
  cycles(20);
  void'(ccb_local_l2::notify(line, 4'b0100, 0));
  void'(ccb_local_l2::notify(line, 4'b0001, 0));
  wait_released("ordering pending invalidation");
  if (inval_count - prior != 1)
    fail($sformatf("three notifies of a line held once gave %0d invalidations, expected 1", inval_count - prior));
  far_ack_delay = 0;

  // an EVICT and a READ of the same sectors right behind it
  line = make_line(0, 2, 26, 630);
  far_read(line, 4'b0001);
  ccb_far_l2::ask(OP_EVICT, line, 4'b0001, 3'd0);
  ccb_far_l2::ask(OP_READ, line, 4'b0001, 3'd0);
  wait_far_installed(line, 4'b0001);
  cycles(30);
  void'(ccb_local_l2::notify(line, 4'b0001, 1));
  wait_released("ordering evict then read");

  // a local write that overtakes a queued far read must still leave presence set for the next write
  line = make_line(0, 0, 99, 400);
  held_read_line = line;
  hold_home_reads = 1;
  ccb_far_l2::ask(OP_READ, line, 4'b0011, 3'd0);
  cycles(40);
  void'(ccb_local_l2::notify(line, 4'b0011, 0));
  wait_released("overtaking write");
  hold_home_reads = 0;
  wait_far_installed(line, 4'b0011);
  cycles(20);
  void'(ccb_local_l2::notify(line, 4'b0001, 1));
  wait_released("write after the overtaking one");

  drain("requests that meet");
endtask

function automatic int requester_tag(input line_t line);
  for (int tag = 0; tag < 256; tag++)
    if (tag_kind[tag] == KIND_READ && tag_line[tag] == line)
      return tag;
  return -1;
endfunction

// EVICTs of the dut's L2 while its own READ of the line is outstanding
task automatic test_evict_during_read();
  line_t line;
  bit arrived;
  int before_last_beat;
  int after_last_beat;
  watchdog = 12000;
  before_last_beat = 0;
  after_last_beat = 0;

  // an EVICT as the first request after reset keeps every sector
  line = make_line(1, 1, 29, 709);
  ccb_local_l2::evict(line, 4'b0110);
  wait_evict_arrived(line, arrived);
  if (arrived && evict_log[$].arrived != 4'b0110)
    fail($sformatf("the first EVICT after reset, of line %s sectors 0110, arrived with mask %b", line_name(line),
                   evict_log[$].arrived));

  // with no READ outstanding and the request path idle, an EVICT keeps every sector
  line = make_line(1, 0, 30, 710);
  void'(ccb_local_l2::read(line, 4'b0011));
  wait_dut_idle("evict at rest, read");
  cycles(60);
  ccb_local_l2::evict(line, 4'b0001);
  wait_evict_arrived(line, arrived);
  if (arrived && evict_log[$].arrived != 4'b0001)
    fail($sformatf("with no READ outstanding for 60 cycles, an EVICT of line %s sector 0 arrived with mask %b",
                   line_name(line), evict_log[$].arrived));
  far_write_done(line, 4'b0011);

  // The L2 reads sectors that it holds again and drops them while l2_in1 holds the read data back. The far write that
  // follows must reach the copy that the read data brings.
  for (int round = 0; round < 3; round++) begin
    logic [3:0] held;
    logic [3:0] reread;
    logic [3:0] dropped;
    held = (round == 2) ? 4'b0011 : 4'b0001;
    reread = (round == 2) ? 4'b1110 : 4'b1111;
    dropped = held;
    line = make_line(1, round + 1, 31 + round, 720 + round);
    void'(ccb_local_l2::read(line, held));
    wait_dut_idle("evict during read, first read");
    cycles(20);
    in1_ready_percent = 0;
    reread_then_evict(line, reread, dropped, round == 1 ? 4 : 18);
    cycles(100);
    in1_ready_percent = 100;
    wait_dut_idle("evict during read, read data");
    if (dut_holds(line) != ((held & ~dropped) | reread))
      fail($sformatf("after the read of line %s the L2 holds sectors %b, expected %b", line_name(line), dut_holds(line),
                     (held & ~dropped) | reread));
    cycles(25);
    far_write_done(line, 4'b1111);
  end

  // The EVICT reaches l2_out0 from the cycle in which l2_in1 takes the read data to a few cycles after its last beat.
  for (int offset = 0; offset < 8; offset++) begin
    int tag;
    line = make_line(1, offset % 4, 40 + offset, 730 + offset);
    void'(ccb_local_l2::read(line, 4'b0001));
    wait_dut_idle("evict at the last beat, first read");
    in1_ready_percent = 0;
    void'(ccb_local_l2::read(line, 4'b1111));
    tag = requester_tag(line);
    while (tag >= 0 && !read_expect_valid[tag])
      cycles(1);
    cycles(30);
    ccb_local_l2::evict(line, 4'b0001, offset);
    in1_ready_percent = 100;
    wait_dut_idle("evict at the last beat, read data");
    wait_evict_arrived(line, arrived);
    if (arrived) begin
      if (evict_log[$].reading != 4'b0000)
        before_last_beat++;
      else
        after_last_beat++;
    end
    cycles(25);
    far_write_done(line, 4'b1111);
  end

  // An open merge entry of sector 0 holds the EVICT in the request path while the read data completes behind it, so
  // the EVICT reaches the head after the READ has been uncounted and must still leave without sector 0.
  apb_write(ADDR_CONTROL, 32'd120);
  line = make_line(1, 3, 60, 740);
  void'(ccb_local_l2::read(line, 4'b0001));
  wait_dut_idle("held evict, first read");
  in1_ready_percent = 0;
  void'(ccb_local_l2::read(line, 4'b1111));
  while (requester_tag(line) >= 0 && !read_expect_valid[requester_tag(line)])
    cycles(1);
  cycles(30);
  void'(ccb_local_l2::reduce(line, 0, RED_ADD, -2, 0));
  ccb_local_l2::evict(line, 4'b0001, 4);
  cycles(40);
  in1_ready_percent = 100;
  wait_dut_idle("held evict, read data");
  wait_evict_arrived(line, arrived);
  if (arrived && evict_log[$].arrived[0])
    fail($sformatf("an EVICT of line %s held behind a merge entry while the read data completed cleared sector 0",
                   line_name(line)));
  cycles(25);
  far_write_done(line, 4'b1111);
  apb_write(ADDR_CONTROL, 32'd8);

  if (before_last_beat == 0 || after_last_beat == 0)
    fail($sformatf("of the EVICTs around the last beat of read data, %0d left l2_out0 before it and %0d after it",
                   before_last_beat, after_last_beat));
  note($sformatf("%0d EVICTs reached the far die, %0d of them with a narrower mask than the L2 sent", evict_log.size(),
                 evicts_narrowed));
  drain("evict during read");
endtask

// a READ of the line whose l2_out0 handshake is followed, after spacing cycles, by an EVICT of dropped
task automatic reread_then_evict(input line_t line, input logic [3:0] reread, input logic [3:0] dropped, input int spacing);
  int tag;
  bit arrived;
  longint unsigned start;
  void'(ccb_local_l2::read(line, reread));
  tag = requester_tag(line);
  start = cycle;
  while (tag >= 0 && !tag_issued[tag] && cycle < start + 200)
    cycles(1);
  cycles(spacing - 1);
  ccb_local_l2::evict(line, dropped);
  wait_evict_arrived(line, arrived);
  if (arrived)
    if ((evict_log[$].reading & reread) != reread)
      fail($sformatf("the EVICT of line %s left l2_out0 after its READ had completed", line_name(line)));
endtask

function automatic bit last_evict_of(input line_t line);
  if (evict_log.size() == 0)
    return 0;
  return evict_log[$].line == line;
endfunction

// returns 1 once the EVICT of line is the newest at the far die
task automatic wait_evict_arrived(input line_t line, output bit arrived);
  longint unsigned start;
  start = cycle;
  while (!last_evict_of(line) && cycle < start + 300)
    cycles(1);
  arrived = last_evict_of(line);
  if (!arrived)
    fail($sformatf("the EVICT of line %s never reached the far die", line_name(line)));
endtask

// a write of the far die's own L2, released once every copy it invalidates is gone
task automatic far_write_done(input line_t line, input logic [3:0] mask);
  longint unsigned start;
  ccb_far_l2::local_write(line, mask);
  start = cycle;
  while ((ccb_far_l2::waiting_writes.size() > 0 || ccb_far_l2::pending_writes.size() > 0) && cycle < start + 1000)
    cycles(1);
  if (ccb_far_l2::waiting_writes.size() > 0 || ccb_far_l2::pending_writes.size() > 0)
    fail($sformatf("the far write of line %s was never applied", line_name(line)));
endtask

// EVICTs at and after the last beat of read data, behind WRITEs that keep the head of the request path loading
task automatic test_evict_at_completion();
  line_t line;
  evict_t record;
  watchdog = 8000;

  // After the group's only READ, of another line, completes, an EVICT clears every sector.
  for (int index = 0; index < 4; index++) begin
    int spacing;
    spacing = (index == 3) ? 20 : index + 1;
    line = make_line(1, index, 80 + index, 750);
    void'(ccb_local_l2::read(line, 4'b1111));
    wait_dut_idle("evict after the group's read, first read");
    evict_near_last_beat(make_line(1, index, 80 + index, 751), 4'b0100, line, spacing, 7, record);
    if (record.line == line) begin
      if (record.group_reading)
        fail($sformatf("the EVICT of line %s found a READ of its group outstanding at its handshake", line_name(line)));
      if (record.arrived != 4'b1111)
        fail($sformatf("an EVICT of line %s taken %0d cycles after the last beat of its group's only READ arrived with mask %b, not 1111",
                       line_name(line), spacing, record.arrived));
    end
    far_write_done(line, 4'b1111);
  end

  // An EVICT taken in the cycle of the last beat of a READ of its own line leaves out that READ's sectors, with the head
  // empty and with it loading.
  for (int stream = 0; stream <= 6; stream += 6) begin
    line = make_line(1, stream / 3, 84 + stream, 752);
    void'(ccb_local_l2::read(line, 4'b1111));
    wait_dut_idle("evict at the last beat, first read");
    evict_near_last_beat(line, 4'b0010, line, 0, stream, record);
    if (record.line == line) begin
      if (record.reading != 4'b0010)
        fail($sformatf("the EVICT of line %s found sectors %b of its line's READ outstanding at its handshake, not 0010",
                       line_name(line), record.reading));
      if ((record.arrived & 4'b0010) != 4'b0000)
        fail($sformatf("an EVICT of line %s taken with the last beat of its READ of sector 1 arrived with mask %b",
                       line_name(line), record.arrived));
    end
    far_write_done(line, 4'b1111);
  end
  drain("evict at completion");
endtask

// A READ's single beat of read data is held on l2_in1 while stream WRITEs to lines of the other groups are taken one a
// cycle, the last in the cycle of the beat's handshake (or the cycle before when spacing is 0), and an EVICT of all of
// evict_line is taken spacing cycles after that handshake.
task automatic evict_near_last_beat(input line_t read_line, input logic [3:0] read_mask, input line_t evict_line,
                                    input int spacing, input int stream, output evict_t record);
  int tag;
  bit arrived;
  longint unsigned start;
  longint unsigned last_beat;
  longint unsigned stream_end;
  record = '0;
  in1_ready_percent = 0;
  if (!ccb_local_l2::read(read_line, read_mask)) begin
    fail($sformatf("no tag for the READ of line %s", line_name(read_line)));
    return;
  end
  tag = requester_tag(read_line);
  start = cycle;
  while (!(read_expect_valid[tag] && l2_in1_valid && hdr_op(l2_in1_data[BEAT_BITS-1 -: HDR_BITS]) == OP_RDATA) &&
         cycle < start + 500)
    cycles(1);
  if (!l2_in1_valid)
    fail($sformatf("the read data of line %s never reached l2_in1", line_name(read_line)));

  last_beat = cycle + stream + 4;
  stream_end = (spacing == 0) ? last_beat - 1 : last_beat;
  for (int index = 0; index < stream; index++)
    void'(ccb_local_l2::write(make_line(1, (int'(read_line[5:4]) + 1 + index % 3) % 4, 90 + index, 760), index % 4,
                              random_sector(), int'(stream_end - stream + 1 + index - cycle)));
  ccb_local_l2::evict(evict_line, 4'b1111, int'(last_beat + spacing - cycle));

  // Ready is raised just after a rising edge, so the requester takes the beat at the next falling edge without a race
  // against it.
  while (cycle < last_beat - 1)
    cycles(1);
  @(posedge clk);
  in1_ready_percent = 100;
  @(negedge clk);
  @(posedge clk);
  if (read_done_cycle != last_beat || requester.out0_pending || ccb_local_l2::issue_queue.size() != (spacing > 0 ? 1 : 0))
    fail($sformatf("the read data of line %s and the WRITEs ahead of the EVICT were not taken by cycle %0d", line_name(read_line),
                   last_beat));

  wait_evict_arrived(evict_line, arrived);
  if (arrived) begin
    record = evict_log[$];
    if (record.cycle != last_beat + spacing)
      fail($sformatf("the EVICT of line %s was taken in cycle %0d, not %0d", line_name(evict_line), record.cycle,
                     last_beat + spacing));
  end
  wait_dut_idle("evict near the last beat");
endtask

// the densest legal flits from the far die
task automatic test_packing();
  watchdog = 12000;
  use_lines(7, 16, 0, 110);
  far_read_per_mille = 450;
  far_write_per_mille = 200;
  far_evict_per_mille = 200;
  far_local_write_per_mille = 300;
  far_requests_per_cycle = 2;
  dut_read_per_mille = 500;
  dut_write_per_mille = 200;
  max_far_requests = 200;
  max_dut_requests = 120;
  cycles(5000);
  note($sformatf("far flits at the entry limit %0d (%0d with a split group), split groups %0d, back-to-back header-only groups %0d",
                 ccb_far_link::flits_at_limit, ccb_far_link::flits_at_limit_with_carry, ccb_far_link::split_groups,
                 ccb_far_link::header_only_pairs));
  if (ccb_far_link::flits_at_limit_with_carry == 0 || ccb_far_link::header_only_pairs == 0 || ccb_far_link::split_groups == 0)
    fail("the far die never sent the worst legal packing");
  drain("packing");

  // Two RDATA of four sectors and four invalidations wait for far credits that then return at once. The last
  // sector of the read data and two pairs of invalidations may not complete five response entries in one flit.
  defaults();
  home_read_delay = 0;
  for (int round = 0; round < 4; round++) begin
    for (int index = 0; index < 4; index++)
      ccb_far_l2::ask(OP_READ, make_line(0, index, 150 + round, 970), 4'b0001, 3'd0);
    for (int index = 0; index < 4; index++)
      wait_far_installed(make_line(0, index, 150 + round, 970), 4'b0001);
    cycles(40);
    hold_far_credits = 1;
    for (int index = 0; index < 6 + round % 2 + 2; index++)
      ccb_far_l2::ask(OP_READ, make_line(0, index % 4, 154 + round, 971 + index), 4'b1111, 3'd0);
    cycles(150);
    for (int index = 0; index < 4; index++)
      void'(ccb_local_l2::notify(make_line(0, index, 150 + round, 970), 4'b0001, 1));
    cycles(60 + round);
    hold_far_credits = 0;
    wait_released("read data and invalidations on returned credits");
  end
  drain("read data and invalidations on returned credits");
endtask

// registers and the PHY window
task automatic test_apb();
  logic [31:0] value;
  logic [31:0] expected [PHY_REGISTERS];
  int unsigned writes;
  watchdog = 40000;
  apb_expect(ADDR_ID, 32'h0CCB_0001);
  apb_expect(ADDR_SCRATCH, 32'h0);
  apb_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
  apb_expect(ADDR_SCRATCH, 32'hA5A5_5A5A);
  apb_write(ADDR_SCRATCH | 12'h3, 32'h1234_5678);
  apb_expect(ADDR_SCRATCH, 32'h1234_5678);
  apb_expect(ADDR_CONTROL, 32'h0000_0008, 32'h0000_01FF);
  apb_write(ADDR_CONTROL, 32'h0000_0011);
  apb_expect(ADDR_CONTROL, 32'h0000_0011, 32'h0000_01FF);
  apb_write(ADDR_CONTROL, 32'h0000_0008);
  apb_expect(ADDR_STATUS, 32'h3, 32'h1F);
  apb_expect(ADDR_INVAL_COUNT, 32'h0);
  apb_expect(ADDR_RELEASE_COUNT, 32'h0);

  // unmapped addresses
  apb_expect(12'h008, 32'h0, 32'h0, 1);
  apb_expect(12'h0FC, 32'h0, 32'h0, 1);
  apb_expect(12'h110, 32'h0, 32'h0, 1);
  apb_expect(12'h7FC, 32'h0, 32'h0, 1);
  apb_write(12'h200, 32'hFFFF_FFFF, 1);
  apb_expect(ADDR_ID, 32'h0CCB_0001);

  // counters after invalidated and plain releases
  for (int index = 0; index < 4; index++)
    far_read(make_line(0, index, 55, 700), 4'b0001);
  for (int index = 0; index < 4; index++)
    void'(ccb_local_l2::notify(make_line(0, index, 55, 700), 4'b0011, 1));
  for (int index = 0; index < 3; index++)
    void'(ccb_local_l2::notify(make_line(0, index, 56, 701), 4'b0001, 0));
  wait_released("apb counters");
  cycles(20);
  apb_expect(ADDR_INVAL_COUNT, inval_count);
  apb_expect(ADDR_RELEASE_COUNT, release_count);

  // PHY window with a random completion delay
  phy_max_wait = 12;
  for (int index = 0; index < PHY_REGISTERS; index++)
    expected[index] = phy_registers[index];
  writes = phy_writes;
  for (int index = 0; index < 24; index++) begin
    int slot;
    slot = (index < 2) ? index * (PHY_REGISTERS - 1) : $urandom_range(0, PHY_REGISTERS - 1);
    if (index % 3 != 2) begin
      value = $urandom;
      apb_write(ADDR_WINDOW + 12'(slot * 4), value);
      expected[slot] = value;
      if (phy_registers[slot] != value)
        fail($sformatf("window write to PHY register %0d left %08h, expected %08h", slot, phy_registers[slot], value));
    end
    apb_expect(ADDR_WINDOW + 12'(slot * 4), expected[slot]);
  end
  if (phy_writes - writes != 16)
    fail($sformatf("16 window writes reached the PHY %0d times", phy_writes - writes));
  drain("apb");
endtask

// link reset in mid-traffic, with accesses offered in the first cycle after it
task automatic test_reset_core();
  logic [31:0] value;
  bit error;
  watchdog = 16000;
  use_lines(8, 8, 0, 120);
  random_traffic(12);
  apb_write(ADDR_CONTROL, 32'd12);
  cycles(2500);

  offer_after_reset = 1;
  fork
    link_reset(0);
    begin
      repeat (30) @(negedge clk);
      apb(0, ADDR_CONTROL, '0, value, error);
      if (!error)
        fail("APB read of CONTROL during rst_n completed without apb_pslverr");
    end
  join
  offer_after_reset = 0;

  // traffic after the reset uses other lines, so any answer to an old request shows
  use_lines(9, 8, 0, 121);
  wait_link("reset_core");
  apb_expect(ADDR_CONTROL, 32'h0000_0008, 32'h0000_01FF);
  cycles(2500);
  drain("reset_core");

  // An access that starts as rst_n rises either meets the reset (apb_pslverr, no effect) or completes normally.
  for (int offset = 0; offset < 4; offset++) begin
    logic [31:0] written;
    written = 32'h20 + offset;
    fork
      link_reset(0);
      begin
        @(posedge rst_n);
        repeat (offset) @(negedge pclk);
        apb(offset % 2, ADDR_CONTROL, written, value, error);
        if (offset % 2 == 0 && !error && value[8:0] != 9'h008)
          fail($sformatf("APB read of CONTROL right after rst_n gave %08h", value));
        if (offset % 2 == 1)
          apb_expect(ADDR_CONTROL, error ? 32'h008 : written, 32'h1FF);
      end
    join
    wait_link("access after reset");
  end
  apb_write(ADDR_CONTROL, 32'd8);
  check_registers("after the resets");
endtask

// APB reset alone in mid-traffic
task automatic test_reset_apb();
  logic [31:0] value;
  bit error;
  int unsigned prior;
  watchdog = 16000;
  use_lines(10, 8, 0, 130);
  random_traffic(12);
  apb_write(ADDR_SCRATCH, 32'hCAFE_0042);
  apb_write(ADDR_CONTROL, 32'd12);
  cycles(500);

  // a PHY window access in flight is abandoned
  phy_min_wait = 80;
  phy_max_wait = 80;
  prior = completed_dut_requests + completed_far_requests;
  fork
    apb(0, ADDR_WINDOW + 12'h040, '0, value, error, 0, 1);
    begin
      repeat (4) @(negedge pclk);
      preset_n = 0;
    end
  join
  repeat (4) @(negedge pclk);
  preset_n = 1;
  apb_expect(ADDR_SCRATCH, 32'h0, '1, 0, 1);
  phy_min_wait = 0;
  phy_max_wait = 4;
  apb_expect(ADDR_ID, 32'h0CCB_0001);
  apb_expect(ADDR_CONTROL, 32'd12, 32'h1FF);
  apb_expect(ADDR_WINDOW + 12'h080, phy_registers[32]);
  apb_write(ADDR_WINDOW + 12'h084, 32'h5EED_0001);
  apb_expect(ADDR_WINDOW + 12'h084, 32'h5EED_0001);
  if (completed_dut_requests + completed_far_requests == prior)
    fail("core traffic stopped during the APB reset");
  cycles(1000);
  drain("reset_apb");
  apb_write(ADDR_CONTROL, 32'd8);
endtask

// link start-up with the far die out of reset before and after the dut
task automatic test_far_reset();
  watchdog = 30000;
  use_lines(11, 8, 0, 140);
  random_traffic(12);
  link_reset(-100);
  wait_link("far first");
  cycles(2000);
  drain("far first");
  if (completed_dut_requests == 0 || completed_far_requests == 0)
    fail("no traffic completed with the far die out of reset first");

  // far die 20 cycles behind, with traffic offered from the first cycle
  completed_dut_requests = 0;
  completed_far_requests = 0;
  use_lines(12, 8, 0, 141);
  stop_traffic = 0;
  offer_after_reset = 1;
  link_reset(20);
  offer_after_reset = 0;
  wait_link("far 20 cycles behind");
  cycles(1500);
  drain("far 20 cycles behind");
  if (completed_dut_requests == 0 || completed_far_requests == 0)
    fail("no traffic completed with the dut out of reset first");

  // the far die loads the dut's credits before its own first init header, which then carries seen; the dut offers
  // nothing and must still confirm, or the far die never gets back the credits of its 40 EVICTs
  far_startup_cycles = 400;
  link_reset(-20);
  wait_link("far init flagged seen");
  if (!ccb_far_link::first_init_seen)
    fail("the far die's first init header was not flagged seen");
  for (int index = 0; index < 40; index++)
    ccb_far_l2::ask(OP_EVICT, make_line(0, index % 4, 10, 950 + index), 4'b0001, 3'd0);
  drain("far init flagged seen");
  far_startup_cycles = 260;

  // resets of the shortest length while the dut sends init headers and while messages are on the link
  use_lines(13, 8, 0, 142);
  random_traffic(12);
  stop_traffic = 0;
  link_reset(0, 80);
  while (cycle < reset_rise + 262)
    cycles(1);
  link_reset(0, 80);
  wait_link("reset during start-up");
  cycles(600);
  link_reset(0, 80);
  wait_link("reset in traffic");
  cycles(1000);
  drain("short resets");

  // the far die repeats its init header after the dut has started sending, while its buffers stop draining
  use_lines(14, 8, 0, 143);
  random_traffic(16);
  stop_traffic = 0;
  link_reset(0);
  wait_link("repeated init");
  cycles(200);
  far_extra_inits = 40;
  far_request_drain = 0;
  far_response_drain = 0;
  cycles(200);
  far_request_drain = 1;
  far_response_drain = 1;
  cycles(800);
  if (far_extra_inits != 0)
    fail("the far die did not send its repeated init headers");
  drain("repeated init");
endtask
