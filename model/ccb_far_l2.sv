`timescale 1ns/1ps

package ccb_far_l2;
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;
  import ccb_far_link::*;

  typedef struct packed {
    line_t line;
    logic [3:0] mask;
    line_data_t data;
    int inval_id;
  } far_write_t;

  typedef struct packed {
    logic [8:0] entry;
    longint unsigned due;
  } delayed_ack_t;

  typedef struct packed {
    message_t message;
    longint unsigned due;
  } staged_t;

  localparam int QUEUE_LIMIT = 12;

  // cycles from a message at the far L2 ports to its answer in the far egress queues
  localparam int ANSWER_DELAY = 4;

  // home of the far lines
  logic [3:0] sharers[line_t];
  far_write_t pending_writes[$];
  far_write_t waiting_writes[$];
  bit inval_busy[FAR_INVAL_IDS];
  message_t deferred_reads[$];
  staged_t staged_responses[$];

  // extra cycles before the far L2 acknowledges an invalidation, by line and lowest sector
  int inval_ack_delay[sector_key_t];

  // far requests whose answers are held back, then given in random order
  message_t held_answers[$];

  // requester of the dut's home lines
  int link_kind[256];
  line_t link_line[256];
  logic [3:0] link_mask[256];
  int response_left = 0;
  delayed_ack_t delayed_acks[$];
  logic [8:0] held_inval_acks[$];
  message_t directed[$];

  // paced workload
  int write_credit = 0;
  int read_credit = 0;
  int write_index = 0;
  int read_index = 0;
  int unsigned far_reads_sent = 0;
  int unsigned far_writes_sent = 0;
  int unsigned far_local_writes = 0;
  int unsigned far_invals_sent = 0;

  function automatic void reset();
    sharers.delete();
    pending_writes.delete();
    waiting_writes.delete();
    for (int index = 0; index < FAR_INVAL_IDS; index++)
      inval_busy[index] = 0;
    deferred_reads.delete();
    staged_responses.delete();
    inval_ack_delay.delete();
    held_answers.delete();
    for (int index = 0; index < 256; index++)
      link_kind[index] = KIND_FREE;
    response_left = 0;
    delayed_acks.delete();
    held_inval_acks.delete();
    directed.delete();
    write_credit = 0;
    read_credit = 0;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int index = 0; index < 256; index++)
      if (link_kind[index] != KIND_FREE)
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && pending_writes.size() == 0 && waiting_writes.size() == 0 && deferred_reads.size() == 0 &&
           directed.size() == 0 && delayed_acks.size() == 0 && held_inval_acks.size() == 0 && tx_requests.size() == 0 &&
           tx_responses.size() == 0 &&
           staged_responses.size() == 0 && held_answers.size() == 0 &&
           tx_acks.size() == 0 && rx_requests.size() == 0 && rx_responses.size() == 0;
  endfunction

  function automatic logic [3:0] sharers_of(input line_t line);
    if (sharers.exists(line))
      return sharers[line];
    return 4'b0000;
  endfunction

  function automatic bit write_pending(input line_t line);
    foreach (pending_writes[index])
      if (pending_writes[index].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void queue_ack(input logic [8:0] entry, input int extra = 0);
    delayed_ack_t item;
    item.entry = entry;
    item.due = cycle + ANSWER_DELAY + far_ack_delay + extra;
    delayed_acks.push_back(item);
  endfunction

  // read data and invalidations leave in the order they were made
  function automatic void queue_response(input message_t message);
    staged_t item;
    item.message = message;
    item.due = cycle + ANSWER_DELAY;
    staged_responses.push_back(item);
  endfunction

  function automatic int responses_queued();
    return tx_responses.size() + staged_responses.size();
  endfunction

  // home side

  function automatic void serve_read(input message_t request);
    message_t response;
    line_t line;
    logic [3:0] mask;
    line_data_t memory;
    line = hdr_addr(request.header);
    mask = hdr_mask(request.header);
    memory = far_memory_line(line);
    response = '0;
    response.header = make_header(OP_RDATA, hdr_id(request.header), line, mask, 8'd0);
    for (int beat = 0; beat < sector_count(mask); beat++)
      response.data[beat] = memory[beat_sector(mask, beat)];
    sharers[line] = sharers_of(line) | mask;
    queue_response(response);
    far_sent_rdata(int'(hdr_id(request.header)), response.data, mask, line);
  endfunction

  function automatic void apply_far_write(input far_write_t write);
    line_data_t memory;
    memory = far_memory_line(write.line);
    for (int sector = 0; sector < 4; sector++)
      if (write.mask[sector]) begin
        memory[sector] = write.data[sector];
        far_version[key_of(write.line, sector)] = far_version_of(write.line, sector) + 1;
      end
    far_memory[write.line] = memory;
    if ((dut_holds(write.line) & write.mask) != 4'b0000)
      fail($sformatf("far write of line %s applied while the dut's L2 still holds sectors %b", line_name(write.line),
                     dut_holds(write.line) & write.mask));
    far_local_writes++;
  endfunction

  function automatic int free_inval_id();
    for (int index = 0; index < FAR_INVAL_IDS; index++)
      if (!inval_busy[index])
        return index;
    return -1;
  endfunction

  // a write of the far die's own L2 to one of its home lines
  function automatic bit start_far_write(input far_write_t write);
    logic [3:0] held;
    if (write_pending(write.line))
      return 0;
    held = sharers_of(write.line) & write.mask;
    if (held == 4'b0000) begin
      apply_far_write(write);
      return 1;
    end
    write.inval_id = free_inval_id();
    if (write.inval_id < 0)
      return 0;
    inval_busy[write.inval_id] = 1;
    sharers[write.line] = sharers_of(write.line) & ~held;
    begin
      message_t inval;
      inval = '0;
      inval.header = make_header(OP_INVAL, 8'(write.inval_id), write.line, held, 8'd0);
      queue_response(inval);
      far_sent_inval(write.inval_id, write.line, held);
    end
    pending_writes.push_back(write);
    far_invals_sent++;
    return 1;
  endfunction

  function automatic void local_write(input line_t line, input logic [3:0] mask);
    far_write_t write;
    write.line = line;
    write.mask = mask;
    for (int sector = 0; sector < 4; sector++)
      write.data[sector] = random_sector();
    write.inval_id = -1;
    waiting_writes.push_back(write);
  endfunction

  function automatic void serve_request(input message_t request);
    line_t line;
    logic [3:0] mask;
    int sector;
    line_data_t memory;
    line = hdr_addr(request.header);
    mask = hdr_mask(request.header);
    sector = lowest_sector(mask);
    case (hdr_op(request.header))
      OP_READ:
        if (write_pending(line))
          deferred_reads.push_back(request);
        else
          serve_read(request);
      OP_WRITE, OP_REDUCE: begin
        memory = far_memory_line(line);
        if (hdr_op(request.header) == OP_WRITE)
          memory[sector] = request.data[0];
        else
          memory[sector] = reduce_sector(hdr_aux(request.header)[2:0], memory[sector], request.data[0]);
        far_memory[line] = memory;
        queue_ack({LINK_KIND_REQUEST, hdr_id(request.header)});
      end
      OP_EVICT:
        sharers[line] = sharers_of(line) & ~mask;
      default: ;
    endcase
  endfunction

  // requester side

  function automatic int free_link_id();
    int start;
    start = $urandom_range(0, 255);
    for (int step = 0; step < 256; step++)
      if (link_kind[(start + step) % 256] == KIND_FREE)
        return (start + step) % 256;
    return -1;
  endfunction

  function automatic void send_request(input message_t message, input int kind);
    request_t record;
    int id;
    id = hdr_id(message.header);
    link_kind[id] = kind;
    link_line[id] = hdr_addr(message.header);
    link_mask[id] = hdr_mask(message.header);
    tx_requests.push_back(message);
    record.header = message.header;
    record.data = message.data[0];
    record.serial = 0;
    record.cycle = cycle;
    record.reading = 4'b0000;
    record.group_reading = 0;
    far_requests.push_back(record);
  endfunction

  function automatic bit issue_read(input line_t line, input logic [3:0] mask);
    message_t message;
    int id;
    id = free_link_id();
    if (id < 0 || mask == 4'b0000)
      return 0;
    message = '0;
    message.header = make_header(OP_READ, 8'(id), line, mask, 8'd0);
    far_reading[line] = far_reading_mask(line) | mask;
    send_request(message, KIND_READ);
    far_reads_sent++;
    return 1;
  endfunction

  function automatic bit issue_write(input line_t line, input int sector, input sector_t data);
    message_t message;
    int id;
    id = free_link_id();
    if (id < 0)
      return 0;
    message = '0;
    message.header = make_header(OP_WRITE, 8'(id), line, 4'(1 << sector), 8'd0);
    message.data[0] = data;
    if (far_cache.exists(line))
      if (far_cache[line].valid[sector])
        far_cache[line].data[sector] = data;
    send_request(message, KIND_WRITE);
    far_writes_sent++;
    return 1;
  endfunction

  function automatic bit issue_reduce(input line_t line, input int sector, input logic [2:0] operator, input sector_t operand);
    message_t message;
    int id;
    id = free_link_id();
    if (id < 0)
      return 0;
    message = '0;
    message.header = make_header(OP_REDUCE, 8'(id), line, 4'(1 << sector), {5'd0, operator});
    message.data[0] = operand;
    send_request(message, KIND_REDUCE);
    return 1;
  endfunction

  function automatic void issue_evict(input line_t line, input logic [3:0] mask);
    message_t message;
    message = '0;
    message.header = make_header(OP_EVICT, 8'($urandom), line, mask, 8'd0);
    if (far_cache.exists(line))
      far_cache[line].valid &= ~mask;
    tx_requests.push_back(message);
  endfunction

  function automatic logic [3:0] readable(input line_t line);
    return ~(far_holds(line) | far_reading_mask(line));
  endfunction

  function automatic void generate_traffic();
    line_t line;
    int pick;

    // paced workload: rates are kept exactly, and a blocked request waits for its turn
    if (paced && !stop_traffic) begin
      if (write_credit < 2000)
        write_credit += paced_write_rate;
      if (read_credit < 2000)
        read_credit += paced_read_rate;
      if (tx_requests.size() >= QUEUE_LIMIT || outstanding() >= max_far_requests)
        return;
      if (write_credit >= 1000) begin
        line = sequence_line(0, paced_region + 1, write_index / 4);
        if (issue_write(line, write_index % 4, random_sector())) begin
          write_credit -= 1000;
          write_index++;
        end
      end
      if (read_credit >= 1000) begin
        if (issue_read(sequence_line(0, paced_region, read_index), 4'b1111)) begin
          read_credit -= 1000;
          read_index++;
        end
      end
      return;
    end

    if (stop_traffic || tx_requests.size() >= QUEUE_LIMIT || outstanding() >= max_far_requests)
      return;
    if (dut_home_lines.size() == 0)
      return;
    line = dut_home_lines[$urandom_range(0, dut_home_lines.size() - 1)];
    pick = $urandom_range(0, 999);
    if (pick < far_read_per_mille) begin
      void'(issue_read(line, random_mask(readable(line))));
      return;
    end
    pick -= far_read_per_mille;
    if (pick < far_write_per_mille) begin
      logic [3:0] allowed;
      allowed = ~far_reading_mask(line);
      if (allowed != 4'b0000)
        void'(issue_write(line, random_sector_of(allowed), random_sector()));
      return;
    end
    pick -= far_write_per_mille;
    if (pick < far_reduce_per_mille) begin
      logic [3:0] allowed;
      allowed = readable(line);
      if (allowed != 4'b0000)
        void'(issue_reduce(line, random_sector_of(allowed), 3'($urandom), random_sector()));
      return;
    end
    pick -= far_reduce_per_mille;
    if (pick < far_evict_per_mille) begin
      logic [3:0] held;
      held = far_cached_mask(line);
      if (held != 4'b0000)
        issue_evict(line, random_mask(held));
    end
  endfunction

  function automatic void generate_local_writes();
    if (stop_traffic || far_home_lines.size() == 0 || waiting_writes.size() > 2)
      return;
    if ($urandom_range(0, 999) < far_local_write_per_mille)
      local_write(far_home_lines[$urandom_range(0, far_home_lines.size() - 1)], random_mask(4'b1111));
  endfunction

  // acknowledgments from the dut
  function automatic void take_acks();
    while (rx_acks.size() > 0) begin
      logic [8:0] entry;
      int id;
      entry = rx_acks.pop_front();
      id = int'(entry[7:0]);
      if (entry[8] == LINK_KIND_INVAL) begin
        int found;
        found = -1;
        foreach (pending_writes[index])
          if (found < 0 && pending_writes[index].inval_id == id)
            found = index;
        if (id >= FAR_INVAL_IDS || !inval_busy[id] || found < 0) begin
          fail($sformatf("dut acknowledged INVAL id %0d, which the far die has not sent", id));
          continue;
        end
        inval_busy[id] = 0;
        apply_far_write(pending_writes[found]);
        pending_writes.delete(found);
      end else begin
        if (link_kind[id] != KIND_WRITE && link_kind[id] != KIND_REDUCE) begin
          fail($sformatf("dut acknowledged link id %0d, which has no far write or reduction outstanding", id));
          continue;
        end
        link_kind[id] = KIND_FREE;
        completed_far_requests++;
      end
    end
  endfunction

  // responses of the dut, drained one entry per cycle
  function automatic void take_response();
    message_t response;
    int id;
    int delay;
    line_t line;
    logic [3:0] mask;
    if (!far_response_drain || !response_waiting())
      return;
    response = rx_responses[0];
    if (response_left == 0)
      response_left = entry_count(response.header);
    response_left--;
    free_response_entry();
    if (response_left > 0)
      return;
    drop_response();
    id = hdr_id(response.header);
    line = line_of(hdr_addr(response.header));
    mask = hdr_mask(response.header);
    if (hdr_op(response.header) == OP_INVAL) begin
      if (far_cache.exists(line))
        far_cache[line].valid &= ~mask;
      delay = 0;
      if (inval_ack_delay.exists(key_of(line, lowest_sector(mask))))
        delay = inval_ack_delay[key_of(line, lowest_sector(mask))];
      if (hold_far_inval_acks)
        held_inval_acks.push_back({LINK_KIND_INVAL, 8'(id)});
      else
        queue_ack({LINK_KIND_INVAL, 8'(id)}, delay);
      return;
    end
    if (link_kind[id] != KIND_READ || link_line[id] != hdr_addr(response.header) || link_mask[id] != mask) begin
      fail($sformatf("dut sent RDATA id %0d for line %s mask %b, which the far die did not read", id,
                     line_name(hdr_addr(response.header)), mask));
      return;
    end
    link_kind[id] = KIND_FREE;
    far_reading[hdr_addr(response.header)] = far_reading_mask(hdr_addr(response.header)) & ~mask;
    far_installed(id, hdr_addr(response.header), mask, response.data);
    completed_far_requests++;
  endfunction

  function automatic void step();
    take_acks();
    if (far_request_drain && request_waiting()) begin
      message_t request;
      request = take_request();
      if (hold_far_answers && hdr_op(request.header) != OP_EVICT)
        held_answers.push_back(request);
      else
        serve_request(request);
    end
    if (!hold_far_answers && held_answers.size() > 0) begin
      int pick;
      pick = $urandom_range(0, held_answers.size() - 1);
      serve_request(held_answers[pick]);
      held_answers.delete(pick);
    end
    take_response();
    if (!hold_far_inval_acks)
      while (held_inval_acks.size() > 0)
        void'(release_inval_ack());

    // reads held behind a far write
    for (int index = 0; index < deferred_reads.size(); index++)
      if (!write_pending(hdr_addr(deferred_reads[index].header))) begin
        serve_read(deferred_reads[index]);
        deferred_reads.delete(index);
        break;
      end

    while (staged_responses.size() > 0 && staged_responses[0].due <= cycle)
      tx_responses.push_back(staged_responses.pop_front().message);

    if (waiting_writes.size() > 0 && responses_queued() < QUEUE_LIMIT)
      if (start_far_write(waiting_writes[0]))
        void'(waiting_writes.pop_front());

    begin
      int index;
      index = 0;
      while (index < delayed_acks.size())
        if (delayed_acks[index].due <= cycle) begin
          tx_acks.push_back(delayed_acks[index].entry);
          delayed_acks.delete(index);
        end else begin
          index++;
        end
    end

    if (directed.size() > 0 && tx_requests.size() < QUEUE_LIMIT) begin
      message_t message;
      message = directed.pop_front();
      case (hdr_op(message.header))
        OP_READ: if (!issue_read(hdr_addr(message.header), hdr_mask(message.header))) directed.push_front(message);
        OP_WRITE: if (!issue_write(hdr_addr(message.header), lowest_sector(hdr_mask(message.header)), message.data[0]))
          directed.push_front(message);
        OP_REDUCE: if (!issue_reduce(hdr_addr(message.header), lowest_sector(hdr_mask(message.header)), hdr_aux(message.header)[2:0],
                                     message.data[0]))
          directed.push_front(message);
        OP_EVICT: issue_evict(hdr_addr(message.header), hdr_mask(message.header));
        default: ;
      endcase
    end else begin
      for (int attempt = 0; attempt < far_requests_per_cycle; attempt++)
        generate_traffic();
    end
    generate_local_writes();
  endfunction

  // the oldest held acknowledgment of an invalidation leaves
  function automatic bit release_inval_ack();
    if (held_inval_acks.size() == 0)
      return 0;
    queue_ack(held_inval_acks.pop_front());
    return 1;
  endfunction

  // requests that a test asks of the far die
  function automatic void ask(input logic [3:0] op, input line_t line, input logic [3:0] mask, input logic [2:0] operator);
    message_t message;
    message = '0;
    message.header = make_header(op, 8'd0, line, mask, {5'd0, operator});
    message.data[0] = random_sector();
    directed.push_back(message);
  endfunction

endpackage
