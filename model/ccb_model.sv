`timescale 1ns/1ps

package ccb_model;
  import ccb_pkg::*;
  import ccb_tb_pkg::*;

  typedef logic [ADDR_BITS-1:0] line_t;
  typedef logic [SECTOR_BITS-1:0] sector_t;
  typedef logic [3:0][SECTOR_BITS-1:0] line_data_t;
  typedef logic [ADDR_BITS+1:0] sector_key_t;

  // data[k] is the k-th sector of the message in beat order
  typedef struct packed {
    logic [HDR_BITS-1:0] header;
    line_data_t data;
  } message_t;

  typedef struct packed {
    logic [3:0] valid;
    line_data_t data;
  } cached_t;

  // for an EVICT, at its l2_out0 handshake: reading, the sectors of READs of its line outstanding; group_reading, a READ
  // of its group outstanding
  typedef struct packed {
    logic [HDR_BITS-1:0] header;
    sector_t data;
    longint unsigned serial;
    longint unsigned cycle;
    logic [3:0] reading;
    logic group_reading;
  } request_t;

  typedef struct packed {
    line_t line;
    logic [3:0] sent;
    logic [3:0] arrived;
    logic [3:0] reading;
    logic group_reading;
    longint unsigned cycle;
  } evict_t;

  typedef struct packed {
    logic [7:0] tag;
    line_t line;
    logic [3:0] mask;
    logic [3:0] held;
    logic [3:0] acked;
    longint unsigned cycle;
    longint unsigned ack_cycle;
    int unsigned rdata_before;
    logic matched;
    logic presented;
    logic inval_known;
    logic expect_inval;
    logic ambiguous;
    logic measure;
    line_data_t data;
  } notify_t;

  typedef struct packed {
    line_t line;
    logic [3:0] mask;
    longint unsigned tx_cycle;
    logic victim;
  } inval_t;

  typedef struct packed {
    logic [7:0] id;
    line_t line;
    logic [3:0] mask;
    longint unsigned serial;
  } far_inval_t;

  localparam int CLASS_REQUEST = 0;
  localparam int CLASS_RESPONSE = 1;
  localparam int CLASS_ACK = 2;
  localparam int CLASS_NONE = 3;

  localparam int KIND_FREE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_REDUCE = 3;

  localparam logic [3:0] SLICE = 4'h0;
  localparam int FAR_INVAL_IDS = 32;

  // message formats

  function automatic int message_class(input logic [HDR_BITS-1:0] header);
    case (hdr_op(header))
      OP_READ, OP_WRITE, OP_REDUCE, OP_EVICT: return CLASS_REQUEST;
      OP_RDATA, OP_INVAL: return CLASS_RESPONSE;
      OP_ACK: return CLASS_ACK;
      default: return CLASS_NONE;
    endcase
  endfunction

  function automatic int entry_count(input logic [HDR_BITS-1:0] header);
    if (message_class(header) > CLASS_RESPONSE)
      return 0;
    return int'(msg_entries(header));
  endfunction

  function automatic int data_slot_count(input logic [HDR_BITS-1:0] header);
    return int'(msg_data_slots(header));
  endfunction

  function automatic int sector_count(input logic [3:0] mask);
    return int'(popcount4(mask));
  endfunction

  // the sector carried by beat k of a message with this mask
  function automatic int beat_sector(input logic [3:0] mask, input int beat);
    int seen = 0;
    for (int sector = 0; sector < 4; sector++)
      if (mask[sector]) begin
        if (seen == beat)
          return sector;
        seen++;
      end
    return 0;
  endfunction

  function automatic int lowest_sector(input logic [3:0] mask);
    return beat_sector(mask, 0);
  endfunction

  function automatic sector_key_t key_of(input line_t line, input int sector);
    return {line, 2'(sector)};
  endfunction

  function automatic line_t line_of(input logic [ADDR_BITS-1:0] address);
    return {address[ADDR_BITS-1:4], SLICE};
  endfunction

  function automatic string line_name(input line_t line);
    return $sformatf("%010h", line);
  endfunction

  // reference arithmetic

  function automatic sector_t reduce_sector(input logic [2:0] operator, input sector_t left, input sector_t right);
    sector_t result;
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] r;
      a = left[32*lane +: 32];
      b = right[32*lane +: 32];
      case (operator)
        RED_ADD: r = a + b;
        RED_SMIN: r = ($signed(a) < $signed(b)) ? a : b;
        RED_SMAX: r = ($signed(a) > $signed(b)) ? a : b;
        RED_UMIN: r = (a < b) ? a : b;
        RED_UMAX: r = (a > b) ? a : b;
        RED_AND: r = a & b;
        RED_OR: r = a | b;
        default: r = a ^ b;
      endcase
      result[32*lane +: 32] = r;
    end
    return result;
  endfunction

  function automatic logic [31:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  function automatic sector_t initial_sector(input line_t line, input int sector);
    sector_t value;
    for (int lane = 0; lane < 8; lane++)
      value[32*lane +: 32] = mix({line[39:4], 2'(sector), 3'(lane), 23'd0});
    return value;
  endfunction

  function automatic line_data_t initial_line(input line_t line);
    line_data_t value;
    for (int sector = 0; sector < 4; sector++)
      value[sector] = initial_sector(line, sector);
    return value;
  endfunction

  function automatic sector_t random_sector();
    sector_t value;
    for (int lane = 0; lane < 8; lane++)
      value[32*lane +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [3:0] random_mask(input logic [3:0] allowed);
    logic [3:0] mask;
    if (allowed == 4'b0000)
      return 4'b0000;
    do
      mask = 4'($urandom) & allowed;
    while (mask == 4'b0000);
    return mask;
  endfunction

  function automatic int random_sector_of(input logic [3:0] allowed);
    return beat_sector(allowed, $urandom_range(0, sector_count(allowed) - 1));
  endfunction

  // addresses: bank in bits 5:4, set in 13:6, tag above; home lines of the dut's die have bit 39 clear
  function automatic line_t make_line(input bit far_home, input int bank, input int set, input int tag);
    line_t line;
    line = '0;
    line[39] = far_home;
    line[38:14] = 25'(tag);
    line[13:6] = 8'(set);
    line[5:4] = 2'(bank);
    line[3:0] = SLICE;
    return line;
  endfunction

  // the k-th line of a serial that visits every bank and set before reusing one
  // with workload_sets set, the lines cycle through that many bank and set pairs, 16 lines each, so
  // that presence sets take directory victims once a set holds eight
  int workload_sets = 0;

  function automatic line_t sequence_line(input bit far_home, input int region, input int index);
    if (workload_sets > 0)
      return make_line(far_home, (index % workload_sets) % 4, (index % workload_sets) / 4,
                       region * 4096 + (index / workload_sets) % 16);
    return make_line(far_home, index % 4, (index / 4) % 256, region * 4096 + index / 1024);
  endfunction

  // traffic settings, changed by the tests

  int dut_read_per_mille = 0;
  int dut_write_per_mille = 0;
  int dut_reduce_per_mille = 0;
  int dut_evict_per_mille = 0;
  int dut_notify_per_mille = 0;
  int far_read_per_mille = 0;
  int far_write_per_mille = 0;
  int far_reduce_per_mille = 0;
  int far_evict_per_mille = 0;
  int far_local_write_per_mille = 0;
  int far_requests_per_cycle = 1;

  // share of the dut's random reads that may include sectors its L2 holds
  int dut_reread_per_mille = 0;

  // workload rates in sectors per 1000 cycles, paced exactly
  bit paced = 0;
  int paced_write_rate = 600;
  int paced_read_rate = 225;
  int paced_region = 0;

  line_t dut_home_lines[$];
  line_t far_home_lines[$];

  int in0_ready_percent = 100;
  int in1_ready_percent = 100;
  int inval_ready_percent = 100;
  int release_ready_percent = 100;
  int stall_percent = 0;
  int home_read_delay = 1;
  int home_ack_wait = 6;
  int max_notifies = 8;
  int max_dut_requests = 64;
  int max_far_requests = 64;
  int reduce_stream_percent = 70;
  bit reduce_streams_only = 0;
  bit far_request_drain = 1;
  bit far_response_drain = 1;
  int far_ack_delay = 0;
  bit hold_far_inval_acks = 0;
  bit hold_home_reads = 0;
  line_t held_read_line = '0;
  bit hold_home_acks = 0;
  bit hold_far_answers = 0;
  bit hold_far_credits = 0;
  int far_startup_cycles = 260;
  int far_extra_inits = 0;

  // a notify queued in the cycle the home L2 hands over read data of this line
  bit notify_after_rdata = 0;
  line_t notify_after_line = '0;
  logic [3:0] notify_after_mask = '0;
  int notify_after_count = 1;
  bit stop_traffic = 0;

  // scoreboard state

  line_data_t dut_memory[line_t];
  line_data_t far_memory[line_t];
  cached_t dut_cache[line_t];
  cached_t far_cache[line_t];
  logic [3:0] dut_reading[line_t];
  logic [3:0] far_reading[line_t];
  logic [3:0] far_inflight[line_t];
  int unsigned dut_version[sector_key_t];
  int unsigned far_version[sector_key_t];

  // requests of the dut's L2, in l2_out0 order
  longint unsigned dut_sequence = 0;
  request_t dut_requests[$];
  longint unsigned read_done_cycle = 0;
  longint unsigned sector_waiting[sector_key_t][$];

  int tag_kind[256];
  bit tag_issued[256];
  line_t tag_line[256];
  logic [3:0] tag_mask[256];
  logic [2:0] tag_operator[256];
  bit tag_far_acked[256];
  int reduce_issued[256];
  int reduce_made[256];
  sector_t reduce_last[256];
  sector_t reduce_operands[logic [7:0]][$];
  longint unsigned reduce_sequences[logic [7:0]][$];
  int reduce_groups_acked[logic [7:0]][$];

  // far requests and their link ids
  bit far_link_busy[256];
  int far_link_tag[256];
  int far_link_count[256];
  line_data_t read_expect[256];
  bit read_expect_valid[256];
  int unsigned read_versions[256][4];
  longint unsigned read_response_sequence[256];

  longint unsigned far_response_sequence = 0;
  bit incomplete_rdata[longint unsigned];
  far_inval_t far_invals[$];

  // requests of the far die, in the order it sent them
  request_t far_requests[$];

  // read data handed over on l2_out1, by link id
  line_data_t home_rdata[256];
  bit home_rdata_valid[256];
  line_t home_rdata_line[256];
  logic [3:0] home_rdata_mask[256];
  int unsigned home_rdata_versions[256][4];
  int home_rdata_order[$];
  int unsigned home_rdata_started[line_t];
  int unsigned far_rdata_received[line_t];

  notify_t notifies[$];
  inval_t dut_invals[256];

  // directory sets, by line bits 13:4, that hold a way written with a parity error
  bit parity_sets[logic [9:0]];

  // last read data handed over in each directory set, whose presence set may take a victim
  longint unsigned set_handover_cycle[logic [9:0]];
  localparam int VICTIM_WINDOW = 64;
  bit dut_inval_pending[256];

  // results
  int unsigned inval_count = 0;
  int unsigned release_count = 0;
  int unsigned victim_count = 0;
  longint unsigned release_log[$];
  longint unsigned inval_ack_sent[256];
  int victim_ids[$];

  typedef struct packed {
    logic [7:0] tag;
    int count;
  } merge_t;

  merge_t merge_log[$];
  evict_t evict_log[$];
  int unsigned evicts_narrowed = 0;
  longint unsigned reduce_cycles[logic [7:0]][$];
  int unsigned matched_inval_count = 0;
  int unsigned merged_groups = 0;
  int unsigned merged_reductions = 0;
  int unsigned largest_merge = 0;
  int unsigned ack_entries_in_cont = 0;
  int unsigned ack_entries_in_ack = 0;
  int unsigned in1_beats = 0;
  int unsigned in1_ack_beats = 0;
  int unsigned completed_dut_requests = 0;
  int unsigned completed_far_requests = 0;
  int unsigned released_writes = 0;
  int notify_to_inval = -1;
  int ack_to_release = -1;
  longint unsigned last_release_wait = 0;
  longint unsigned measure_inval_cycle = 0;
  longint unsigned measure_ack_cycle = 0;

  function automatic line_data_t dut_memory_line(input line_t line);
    if (!dut_memory.exists(line))
      dut_memory[line] = initial_line(line);
    return dut_memory[line];
  endfunction

  function automatic line_data_t far_memory_line(input line_t line);
    if (!far_memory.exists(line))
      far_memory[line] = initial_line(line);
    return far_memory[line];
  endfunction

  function automatic logic [3:0] dut_holds(input line_t line);
    if (dut_cache.exists(line))
      return dut_cache[line].valid;
    return 4'b0000;
  endfunction

  // The simulator evaluates both arms of ?: (and both sides of && and ||), and
  // its read of a missing key of an associative array adds that key with a
  // reset-time value, random under +verilator+rand+reset; so every lookup of a
  // key that may be missing tests exists() in an if statement of its own
  function automatic logic [3:0] far_cached_mask(input line_t line);
    if (far_cache.exists(line))
      return far_cache[line].valid;
    return 4'b0000;
  endfunction

  function automatic logic [3:0] far_holds(input line_t line);
    logic [3:0] held;
    held = far_cached_mask(line);
    if (far_inflight.exists(line))
      held |= far_inflight[line];
    return held;
  endfunction

  function automatic logic [3:0] dut_reading_mask(input line_t line);
    if (dut_reading.exists(line))
      return dut_reading[line];
    return 4'b0000;
  endfunction

  function automatic logic [3:0] far_reading_mask(input line_t line);
    if (far_reading.exists(line))
      return far_reading[line];
    return 4'b0000;
  endfunction

  function automatic int unsigned dut_version_of(input line_t line, input int sector);
    if (dut_version.exists(key_of(line, sector)))
      return dut_version[key_of(line, sector)];
    return 0;
  endfunction

  function automatic int unsigned far_version_of(input line_t line, input int sector);
    if (far_version.exists(key_of(line, sector)))
      return far_version[key_of(line, sector)];
    return 0;
  endfunction

  // link reset: L2 slices and both bridges lose every transaction, memories stay
  function automatic void reset_transactions();
    dut_cache.delete();
    far_cache.delete();
    dut_reading.delete();
    far_reading.delete();
    far_inflight.delete();
    dut_requests.delete();
    sector_waiting.delete();
    reduce_operands.delete();
    reduce_sequences.delete();
    reduce_groups_acked.delete();
    for (int index = 0; index < 256; index++) begin
      tag_kind[index] = KIND_FREE;
      tag_issued[index] = 0;
      tag_far_acked[index] = 0;
      reduce_issued[index] = 0;
      reduce_made[index] = 0;
      far_link_busy[index] = 0;
      far_link_tag[index] = -1;
      read_expect_valid[index] = 0;
      home_rdata_valid[index] = 0;
      dut_inval_pending[index] = 0;
    end
    incomplete_rdata.delete();
    far_invals.delete();
    far_requests.delete();
    home_rdata_order.delete();
    home_rdata_started.delete();
    far_rdata_received.delete();
    notifies.delete();
    parity_sets.delete();
    set_handover_cycle.delete();
    merge_log.delete();
    evict_log.delete();
    reduce_cycles.delete();
    victim_ids.delete();
    inval_count = 0;
    release_count = 0;
  endfunction

  // dut's L2, requester side

  function automatic int free_tag();
    int start;
    start = $urandom_range(0, 255);
    for (int step = 0; step < 256; step++)
      if (tag_kind[(start + step) % 256] == KIND_FREE)
        return (start + step) % 256;
    return -1;
  endfunction

  function automatic int open_reduce_tag(input line_t line, input int sector, input logic [2:0] operator);
    for (int tag = 0; tag < 256; tag++)
      if (tag_kind[tag] == KIND_REDUCE && tag_line[tag] == line && tag_mask[tag][sector] && tag_operator[tag] == operator)
        return tag;
    return -1;
  endfunction

  // Operands follow a serial in which every prefix combines to a different value, so the far die can
  // tell how many reductions a merged one holds.
  function automatic sector_t next_operand(input int tag);
    sector_t operand;
    int index;
    index = reduce_made[tag];
    operand = random_sector();
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] last;
      logic [31:0] step;
      last = reduce_last[tag][32*lane +: 32];
      step = 32'($urandom_range(1, 1 << 20));
      case (tag_operator[tag])
        RED_SMIN: operand[32*lane +: 32] = (index == 0) ? 32'h4000_0000 + (step << 8) : last - step;
        RED_SMAX: operand[32*lane +: 32] = (index == 0) ? 32'hC000_0000 - (step << 8) : last + step;
        RED_UMIN: operand[32*lane +: 32] = (index == 0) ? 32'hF000_0000 + step : last - step;
        RED_UMAX: operand[32*lane +: 32] = (index == 0) ? 32'h0800_0000 - step : last + step;
        RED_AND: operand[32*lane +: 32] = ~(32'd1 << ((index + lane) % 32));
        RED_OR: operand[32*lane +: 32] = 32'd1 << ((index + lane) % 32);
        RED_ADD: if (operand[32*lane +: 32] == 0) operand[32*lane +: 32] = 1;
        default: ;
      endcase
    end
    reduce_last[tag] = operand;
    reduce_made[tag]++;
    return operand;
  endfunction

  // sectors of the L2's READs of a line that have passed l2_out0 and not yet completed on l2_in1
  function automatic logic [3:0] reads_outstanding(input line_t line);
    logic [3:0] mask;
    mask = 4'b0000;
    for (int tag = 0; tag < 256; tag++)
      if (tag_kind[tag] == KIND_READ && tag_issued[tag] && tag_line[tag] == line)
        mask |= tag_mask[tag];
    return mask;
  endfunction

  // the bridge counts outstanding READs in four groups of lines, by address bits 5:4
  function automatic bit group_reads_outstanding(input line_t line);
    for (int tag = 0; tag < 256; tag++)
      if (tag_kind[tag] == KIND_READ && tag_issued[tag] && tag_line[tag][5:4] == line[5:4])
        return 1;
    return 0;
  endfunction

  function automatic void dut_request_issued(input logic [HDR_BITS-1:0] header, input sector_t data);
    request_t request;
    logic [7:0] tag;
    line_t line;
    tag = hdr_id(header);
    line = hdr_addr(header);
    dut_sequence++;
    request.header = header;
    request.data = data;
    request.serial = dut_sequence;
    request.cycle = cycle;
    request.reading = 4'b0000;
    request.group_reading = 0;
    if (hdr_op(header) == OP_READ)
      tag_issued[tag] = 1;

    // The L2 gives up the sectors at the handshake, so read data that completed while the EVICT queued is dropped too.
    // The requester takes l2_out0 ahead of l2_in1 in a cycle, so a READ whose last beat completes in the EVICT's
    // handshake cycle still counts as outstanding here.
    if (hdr_op(header) == OP_EVICT) begin
      request.reading = reads_outstanding(line);
      request.group_reading = group_reads_outstanding(line);
      if (dut_cache.exists(line))
        dut_cache[line].valid &= ~hdr_mask(header);
    end
    if (hdr_op(header) == OP_REDUCE) begin
      reduce_cycles[tag].push_back(cycle);
      reduce_operands[tag].push_back(data);
      reduce_sequences[tag].push_back(dut_sequence);
      reduce_issued[tag]++;
    end else begin
      dut_requests.push_back(request);
    end
    if (hdr_op(header) != OP_EVICT)
      for (int sector = 0; sector < 4; sector++)
        if (hdr_mask(header)[sector])
          sector_waiting[key_of(line, sector)].push_back(dut_sequence);
  endfunction

  // a request of the dut has reached the far die: same-sector requests keep their order
  function automatic void check_sector_order(input line_t line, input logic [3:0] mask, input longint unsigned first,
                                             input longint unsigned last, input string what);
    for (int sector = 0; sector < 4; sector++) begin
      sector_key_t key;
      bit waiting;
      if (!mask[sector])
        continue;
      key = key_of(line, sector);
      waiting = 0;
      if (sector_waiting.exists(key))
        waiting = sector_waiting[key].size() > 0;
      if (!waiting) begin
        fail($sformatf("%s of line %s sector %0d arrived at the far die twice", what, line_name(line), sector));
        continue;
      end
      if (sector_waiting[key][0] != first)
        fail($sformatf("%s of line %s sector %0d overtook an earlier request to that sector (request %0d, oldest waiting %0d)",
                       what, line_name(line), sector, first, sector_waiting[key][0]));
      while (sector_waiting[key].size() > 0 && sector_waiting[key][0] <= last)
        void'(sector_waiting[key].pop_front());
      if (sector_waiting[key].size() == 0)
        sector_waiting.delete(key);
    end
  endfunction

  // a READ, WRITE or EVICT from the dut, at the far die
  function automatic void far_received_request(input message_t message);
    request_t expected;
    logic [HDR_BITS-1:0] header;
    logic [7:0] id;
    header = message.header;
    id = hdr_id(header);
    if (dut_requests.size() == 0) begin
      fail($sformatf("far die received %0h from the dut with no request outstanding (header %016h)", hdr_op(header), header));
      return;
    end
    expected = dut_requests.pop_front();

    // An EVICT taken while a READ of its group was outstanding may arrive narrowed, down to an empty mask, but must leave
    // out the sectors of a READ of its own line outstanding at its l2_out0 handshake, or the home die would drop the
    // presence of the copy that READ brings. Any other EVICT arrives with the mask that the L2 sent.
    if (hdr_op(header) == OP_EVICT && hdr_op(expected.header) == OP_EVICT && hdr_addr(header) == hdr_addr(expected.header) &&
        hdr_aux(header) == hdr_aux(expected.header)) begin
      evict_t record;
      record.line = hdr_addr(header);
      record.sent = hdr_mask(expected.header);
      record.arrived = hdr_mask(header);
      record.reading = expected.reading;
      record.group_reading = expected.group_reading;
      record.cycle = expected.cycle;
      evict_log.push_back(record);
      if ((record.arrived & ~record.sent) != 4'b0000)
        fail($sformatf("EVICT of line %s arrived with mask %b, the L2 evicted only %b", line_name(record.line), record.arrived,
                       record.sent));
      else if (!record.group_reading && record.arrived != record.sent)
        fail($sformatf("EVICT of line %s arrived with mask %b, the L2 evicted %b with no READ of its group outstanding at its l2_out0 handshake",
                       line_name(record.line), record.arrived, record.sent));
      if ((record.arrived & record.reading) != 4'b0000)
        fail($sformatf("EVICT of line %s arrived with mask %b, which clears sectors %b of a READ outstanding at its l2_out0 handshake",
                       line_name(record.line), record.arrived, record.arrived & record.reading));
      if (record.arrived != record.sent)
        evicts_narrowed++;
      return;
    end
    if (hdr_op(header) != hdr_op(expected.header) || hdr_addr(header) != hdr_addr(expected.header) ||
        hdr_mask(header) != hdr_mask(expected.header) || hdr_aux(header) != hdr_aux(expected.header)) begin
      fail($sformatf("far die received request %016h, expected %016h next", header, expected.header));
      return;
    end
    if (hdr_op(header) == OP_WRITE && message.data[0] != expected.data)
      fail($sformatf("WRITE of line %s arrived with other data than the L2 sent", line_name(hdr_addr(header))));
    check_sector_order(hdr_addr(header), hdr_op(header) == OP_EVICT ? 4'b0000 : hdr_mask(header), expected.serial,
                       expected.serial, "request");
    if (hdr_op(header) == OP_EVICT)
      return;
    if (far_link_busy[id])
      fail($sformatf("link id %0d reused while the far die still owes its response", id));
    far_link_busy[id] = 1;
    far_link_tag[id] = hdr_id(expected.header);
  endfunction

  // a REDUCE from the dut, matched to the reductions that it merges
  function automatic void far_received_reduce(input message_t message);
    logic [HDR_BITS-1:0] header;
    line_t line;
    int sector;
    logic [7:0] id;
    id = hdr_id(message.header);
    header = message.header;
    line = hdr_addr(header);
    sector = lowest_sector(hdr_mask(header));
    if (sector_count(hdr_mask(header)) != 1) begin
      fail($sformatf("REDUCE with mask %b", hdr_mask(header)));
      return;
    end
    // Entries of one sector leave in the order they opened, so the stream with the oldest waiting reduction is next.
    begin
      int tag;
      sector_t combined;
      tag = -1;
      for (int candidate = 0; candidate < 256; candidate++)
        if (tag_kind[candidate] == KIND_REDUCE && tag_line[candidate] == line && tag_mask[candidate][sector] &&
            reduce_sequences.exists(8'(candidate)))
          if (reduce_sequences[8'(candidate)].size() > 0)
            if (tag < 0)
              tag = candidate;
            else if (reduce_sequences[8'(candidate)][0] < reduce_sequences[8'(tag)][0])
              tag = candidate;
      if (tag < 0) begin
        fail($sformatf("REDUCE of line %s sector %0d arrived with no reduction of that sector waiting", line_name(line), sector));
        return;
      end
      if (tag_operator[tag] != hdr_aux(header)[2:0]) begin
        fail($sformatf("REDUCE of line %s sector %0d with operator %0d overtook the older reductions of tag %0d with operator %0d",
                       line_name(line), sector, hdr_aux(header)[2:0], tag, tag_operator[tag]));
        return;
      end
      for (int count = 1; count <= reduce_operands[8'(tag)].size() && count <= MERGE_ENTRIES; count++) begin
        sector_t by_one;
        combined = (count == 1) ? reduce_operands[8'(tag)][0] : reduce_sector(tag_operator[tag], combined, reduce_operands[8'(tag)][count - 1]);
        if (combined != message.data[0])
          continue;
        by_one = far_memory_line(line)[sector];
        for (int index = 0; index < count; index++)
          by_one = reduce_sector(tag_operator[tag], by_one, reduce_operands[8'(tag)][index]);
        if (by_one != reduce_sector(tag_operator[tag], far_memory_line(line)[sector], combined))
          fail("merged reduction gives another result than its parts applied one by one");
        check_sector_order(line, hdr_mask(header), reduce_sequences[8'(tag)][0], reduce_sequences[8'(tag)][count - 1], "REDUCE");
        for (int index = 0; index < count; index++) begin
          void'(reduce_operands[8'(tag)].pop_front());
          void'(reduce_sequences[8'(tag)].pop_front());
        end
        far_link_count[id] = count;
        merge_log.push_back('{8'(tag), count});
        merged_groups++;
        merged_reductions += count;
        if (count > largest_merge)
          largest_merge = count;
        if (far_link_busy[id])
          fail($sformatf("link id %0d reused while the far die still owes its response", id));
        far_link_busy[id] = 1;
        far_link_tag[id] = tag;
        return;
      end
    end
    fail($sformatf("REDUCE of line %s sector %0d operator %0d matches no run of the reductions the L2 sent",
                   line_name(line), sector, hdr_aux(header)[2:0]));
  endfunction

  // the far die answers link id with an acknowledgment
  function automatic void far_acked_request(input int id);
    int tag;
    tag = far_link_tag[id];
    far_link_busy[id] = 0;
    if (tag < 0)
      return;
    if (tag_kind[tag] == KIND_WRITE)
      tag_far_acked[tag] = 1;
    else if (tag_kind[tag] == KIND_REDUCE)
      reduce_groups_acked[8'(tag)].push_back(far_link_count[id]);
  endfunction

  // the far die answers a READ with RDATA
  function automatic void far_sent_rdata(input int id, input line_data_t data, input logic [3:0] mask, input line_t line);
    int tag;
    tag = far_link_tag[id];
    far_link_busy[id] = 0;
    far_response_sequence++;
    if (tag < 0)
      return;
    read_expect[tag] = data;
    read_expect_valid[tag] = 1;
    read_response_sequence[tag] = far_response_sequence;
    incomplete_rdata[far_response_sequence] = 1;
    for (int sector = 0; sector < 4; sector++)
      read_versions[tag][sector] = far_version_of(line, sector);
  endfunction

  function automatic void far_sent_inval(input int id, input line_t line, input logic [3:0] mask);
    far_inval_t inval;
    far_response_sequence++;
    inval.id = 8'(id);
    inval.line = line;
    inval.mask = mask;
    inval.serial = far_response_sequence;
    far_invals.push_back(inval);
  endfunction

  // an acknowledgment entry on l2_in1
  function automatic void dut_ack_received(input logic [7:0] tag, input int count, input bit in_cont);
    if (in_cont)
      ack_entries_in_cont++;
    else
      ack_entries_in_ack++;
    case (tag_kind[tag])
      KIND_WRITE: begin
        if (count != 1)
          fail($sformatf("WRITE tag %0d acknowledged with count %0d", tag, count));
        if (!tag_far_acked[tag])
          fail($sformatf("WRITE tag %0d acknowledged before the far die acknowledged it", tag));
        tag_kind[tag] = KIND_FREE;
        completed_dut_requests++;
      end
      KIND_REDUCE: begin
        int found;
        found = -1;
        if (reduce_groups_acked.exists(tag))
          foreach (reduce_groups_acked[tag][index])
            if (reduce_groups_acked[tag][index] == count && found < 0)
              found = index;
        if (found < 0) begin
          fail($sformatf("REDUCE tag %0d acknowledged with count %0d, which no merged reduction at the far die has", tag, count));
          return;
        end
        reduce_groups_acked[tag].delete(found);
        reduce_issued[tag] -= count;
        completed_dut_requests += count;
      end
      default: fail($sformatf("acknowledgment for tag %0d, which has no write or reduction outstanding", tag));
    endcase
  endfunction

  // a reduction stream ends when all it sent is acknowledged and it has nothing queued
  function automatic void close_reduce_stream(input int tag, input int queued);
    if (tag_kind[tag] == KIND_REDUCE && reduce_issued[tag] == 0 && queued == 0) begin
      tag_kind[tag] = KIND_FREE;
      reduce_operands.delete(8'(tag));
      reduce_sequences.delete(8'(tag));
      reduce_groups_acked.delete(8'(tag));
    end
  endfunction

  // dut's L2, home side

  // a request of the far die presented on l2_in0
  function automatic void home_received_request(input logic [BEAT_BITS-1:0] beat);
    request_t expected;
    logic [HDR_BITS-1:0] header;
    header = beat[BEAT_BITS-1 -: HDR_BITS];
    if (far_requests.size() == 0) begin
      fail($sformatf("l2_in0 delivered %016h with no far request outstanding", header));
      return;
    end
    expected = far_requests.pop_front();
    if (header != expected.header)
      fail($sformatf("l2_in0 delivered %016h, the far die sent %016h next", header, expected.header));
    else if ((hdr_op(header) == OP_WRITE || hdr_op(header) == OP_REDUCE) && beat[SECTOR_BITS-1:0] != expected.data)
      fail($sformatf("l2_in0 delivered other data for %016h than the far die sent", header));
  endfunction

  function automatic void home_rdata_handed(input int id, input line_t line, input logic [3:0] mask, input line_data_t data);
    home_rdata[id] = data;
    home_rdata_valid[id] = 1;
    home_rdata_line[id] = line;
    home_rdata_mask[id] = mask;
    for (int sector = 0; sector < 4; sector++)
      home_rdata_versions[id][sector] = dut_version_of(line, sector);
    home_rdata_order.push_back(id);
    set_handover_cycle[line[13:4]] = cycle;
    foreach (notifies[index])
      if (notifies[index].line[13:4] == line[13:4] && notifies[index].line != line)
        notifies[index].ambiguous = 1;
    if (far_inflight.exists(line))
      far_inflight[line] |= mask;
    else
      far_inflight[line] = mask;
    if (home_rdata_started.exists(line))
      home_rdata_started[line]++;
    else
      home_rdata_started[line] = 1;
  endfunction

  function automatic bit notify_outstanding(input line_t line);
    foreach (notifies[index])
      if (notifies[index].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void mark_parity(input line_t line);
    parity_sets[line[13:4]] = 1;
  endfunction

  function automatic bit parity_in_set(input line_t line);
    return parity_sets.exists(line[13:4]);
  endfunction

  function automatic void notify_handshake(input logic [7:0] tag, input line_t line, input logic [3:0] mask, input line_data_t data,
                                           input bit inval_known, input bit expect_inval, input bit measure);
    notify_t entry;
    entry.tag = tag;
    entry.line = line;
    entry.mask = mask;
    entry.held = far_holds(line) & mask;
    entry.acked = 4'b0000;
    entry.cycle = cycle;
    entry.ack_cycle = 0;
    entry.rdata_before = 0;
    if (home_rdata_started.exists(line))
      entry.rdata_before = home_rdata_started[line];
    entry.matched = 0;
    entry.presented = 0;
    entry.inval_known = inval_known;
    entry.expect_inval = expect_inval;
    entry.ambiguous = 0;
    if (set_handover_cycle.exists(line[13:4]))
      entry.ambiguous = cycle < set_handover_cycle[line[13:4]] + VICTIM_WINDOW;
    entry.measure = measure;
    entry.data = data;
    notifies.push_back(entry);
  endfunction

  // an INVAL of the dut, as the far die parses it
  function automatic void far_received_inval(input int id, input line_t line, input logic [3:0] mask, input longint unsigned tx_cycle);
    bit found;
    inval_count++;
    if (dut_inval_pending[id])
      fail($sformatf("INVAL id %0d sent again before the far die acknowledged it", id));
    dut_inval_pending[id] = 1;
    dut_invals[id].line = line;
    dut_invals[id].mask = mask;
    dut_invals[id].tx_cycle = tx_cycle;
    found = 0;
    // an INVAL wider than the notify's mask is a victim of the same line
    foreach (notifies[index])
      if (!found && notifies[index].line == line && !notifies[index].matched && notifies[index].cycle < tx_cycle &&
          (notifies[index].mask & mask) != 4'b0000 && (mask & ~notifies[index].mask) == 4'b0000) begin
        found = 1;
        notifies[index].matched = 1;
        matched_inval_count++;
        if (far_rdata_count(line) < notifies[index].rdata_before)
          fail($sformatf("INVAL of line %s reached the far die ahead of read data handed over before its notify", line_name(line)));
        if (notifies[index].measure) begin
          notify_to_inval = int'(tx_cycle - notifies[index].cycle);
          measure_inval_cycle = tx_cycle;
        end
      end
    dut_invals[id].victim = !found;
    if (!found) begin
      victim_count++;
      victim_ids.push_back(id);
    end
  endfunction

  // the far die's acknowledgment of an INVAL goes out in the flit of cycle sent
  function automatic void far_acked_inval(input int id, input longint unsigned sent);
    line_t line;
    if (!dut_inval_pending[id]) begin
      fail($sformatf("far die acknowledged INVAL id %0d, which is not pending", id));
      return;
    end
    dut_inval_pending[id] = 0;
    inval_ack_sent[id] = sent;
    line = dut_invals[id].line;
    // An acknowledgment sent in the cycle of a notify's handshake counts for it, since the far die may drop its copy in
    // that same cycle.
    foreach (notifies[index])
      if (notifies[index].line == line && notifies[index].cycle <= sent) begin
        notifies[index].acked |= dut_invals[id].mask & notifies[index].held;
        if ((dut_invals[id].mask & notifies[index].mask) != 4'b0000 && sent > notifies[index].ack_cycle)
          notifies[index].ack_cycle = sent;
      end
  endfunction

  // l2_release_valid is high with this payload
  function automatic void release_presented(input logic [15:0] payload);
    int found;
    logic [7:0] tag;
    tag = payload[7:0];
    found = -1;
    foreach (notifies[index])
      if (found < 0 && notifies[index].tag == tag)
        found = index;
    if (found < 0) begin
      fail($sformatf("release of tag %0d, which has no notify outstanding", tag));
      return;
    end
    if (notifies[found].presented)
      return;
    notifies[found].presented = 1;
    if (payload[15:10] != 6'd0)
      fail($sformatf("release of tag %0d has bits 15:10 set (%04h)", tag, payload));
    for (int index = 0; index < found; index++)
      if (notifies[index].line == notifies[found].line)
        fail($sformatf("release of tag %0d ahead of the earlier notify tag %0d of line %s", tag, notifies[index].tag,
                       line_name(notifies[found].line)));
    if ((notifies[found].held & ~notifies[found].acked) != 4'b0000)
      fail($sformatf("release of tag %0d (line %s) before the far die acknowledged the invalidation of sectors %b that it held",
                     tag, line_name(notifies[found].line), notifies[found].held & ~notifies[found].acked));
    else if (notifies[found].held != 4'b0000 && cycle <= notifies[found].ack_cycle + PHY_DELAY)
      fail($sformatf("release of tag %0d in cycle %0d, before the acknowledgment of cycle %0d could reach the dut", tag, cycle,
                     notifies[found].ack_cycle));
    if ((far_holds(notifies[found].line) & notifies[found].mask) != 4'b0000)
      fail($sformatf("release of tag %0d while the far die holds an older copy of line %s sectors %b", tag,
                     line_name(notifies[found].line), far_holds(notifies[found].line) & notifies[found].mask));
    if (notifies[found].inval_known && notifies[found].expect_inval != notifies[found].matched)
      fail($sformatf("release of tag %0d (line %s) %s", tag, line_name(notifies[found].line),
                     notifies[found].expect_inval ? "without the invalidation it needed" : "after an invalidation it did not need"));
    if (notifies[found].inval_known && notifies[found].expect_inval != payload[8])
      fail($sformatf("release of tag %0d has bit 8 at %0b, expected %0b", tag, payload[8], notifies[found].expect_inval));
    if (!notifies[found].ambiguous && payload[8] != notifies[found].matched)
      fail($sformatf("release of tag %0d has bit 8 at %0b, but %0s invalidation of its sectors reached the far die", tag, payload[8],
                     notifies[found].matched ? "an" : "no"));
    if (payload[9] != parity_in_set(notifies[found].line))
      fail($sformatf("release of tag %0d has bit 9 at %0b, but its set holds %s way with a parity error", tag, payload[9],
                     parity_in_set(notifies[found].line) ? "a" : "no"));
    if (notifies[found].measure && notifies[found].ack_cycle != 0) begin
      ack_to_release = int'(cycle - (notifies[found].ack_cycle + PHY_DELAY));
      measure_ack_cycle = notifies[found].ack_cycle;
    end
  endfunction

  function automatic void release_handshake(input logic [7:0] tag);
    int found;
    line_data_t line_data;
    found = -1;
    foreach (notifies[index])
      if (found < 0 && notifies[index].tag == tag)
        found = index;
    if (found < 0)
      return;
    line_data = dut_memory_line(notifies[found].line);
    for (int sector = 0; sector < 4; sector++)
      if (notifies[found].mask[sector]) begin
        line_data[sector] = notifies[found].data[sector];
        dut_version[key_of(notifies[found].line, sector)] = dut_version_of(notifies[found].line, sector) + 1;
      end
    dut_memory[notifies[found].line] = line_data;
    last_release_wait = cycle - notifies[found].cycle;
    notifies.delete(found);
    release_log.push_back(cycle);
    release_count++;
    released_writes++;
  endfunction

  // far die: read data of the dut has arrived, in link order
  function automatic int unsigned far_rdata_count(input line_t line);
    if (far_rdata_received.exists(line))
      return far_rdata_received[line];
    return 0;
  endfunction

  function automatic void far_rdata_arrived(input line_t line);
    if (far_rdata_received.exists(line))
      far_rdata_received[line]++;
    else
      far_rdata_received[line] = 1;
  endfunction

  // far die: read data of the dut installed in its cache; beats holds the sectors in beat order
  function automatic void far_installed(input int id, input line_t line, input logic [3:0] mask, input line_data_t beats);
    cached_t entry;
    if (!home_rdata_valid[id]) begin
      fail($sformatf("far die received RDATA id %0d that the home L2 never handed over", id));
      return;
    end
    home_rdata_valid[id] = 0;
    if (home_rdata_line[id] != line || home_rdata_mask[id] != mask)
      fail($sformatf("RDATA id %0d arrived for line %s mask %b, handed over for %s mask %b", id, line_name(line), mask,
                     line_name(home_rdata_line[id]), home_rdata_mask[id]));
    for (int beat = 0; beat < sector_count(mask); beat++)
      if (beats[beat] != home_rdata[id][beat])
        fail($sformatf("RDATA id %0d of line %s beat %0d arrived with other data than the home L2 gave", id, line_name(line), beat));
    entry = '0;
    if (far_cache.exists(line))
      entry = far_cache[line];
    for (int beat = 0; beat < sector_count(mask); beat++) begin
      int sector;
      sector = beat_sector(mask, beat);
      if (dut_version_of(line, sector) != home_rdata_versions[id][sector])
        fail($sformatf("far die installed line %s sector %0d after a local write to it was released", line_name(line), sector));
      entry.valid[sector] = 1;
      entry.data[sector] = beats[beat];
    end
    far_cache[line] = entry;
    if (far_inflight.exists(line))
      far_inflight[line] &= ~mask;
  endfunction

  // dut's L2: an INVAL is presented on l2_inval
  function automatic void inval_presented(input logic [47:0] payload);
    far_inval_t head;
    if (far_invals.size() == 0) begin
      fail($sformatf("l2_inval presents %012h with no INVAL sent by the far die", payload));
      return;
    end
    head = far_invals[0];
    if (payload[39:4] != head.line[39:4] || payload[3:0] != head.mask)
      fail($sformatf("l2_inval presents line %09h mask %b, the far die sent line %09h mask %b next", payload[39:4], payload[3:0],
                     head.line[39:4], head.mask));
    if (incomplete_rdata.size() > 0) begin
      longint unsigned oldest;
      void'(incomplete_rdata.first(oldest));
      if (oldest < head.serial)
        fail($sformatf("l2_inval presents the INVAL of line %s before an earlier RDATA completed on l2_in1", line_name(head.line)));
    end
  endfunction

  // consistency at rest: every cached copy equals its home
  function automatic void check_copies();
    foreach (far_cache[line])
      for (int sector = 0; sector < 4; sector++)
        if (far_cache[line].valid[sector] && far_cache[line].data[sector] != dut_memory_line(line)[sector])
          fail($sformatf("far die holds line %s sector %0d with another value than its home", line_name(line), sector));
    foreach (dut_cache[line])
      for (int sector = 0; sector < 4; sector++)
        if (dut_cache[line].valid[sector] && dut_cache[line].data[sector] != far_memory_line(line)[sector])
          fail($sformatf("dut's L2 holds line %s sector %0d with another value than its home", line_name(line), sector));
  endfunction

endpackage
