`timescale 1ns/1ps

package ccb_far_link;
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;

  localparam int ENTRY_LIMIT = 4;
  localparam int HEADER_SLOT_LIMIT = 2;
  localparam int STARTUP_CYCLES = 260;

  // Init headers of the dut may go on this long after its first view of a seen bit.
  localparam int SEEN_SLACK = 16;

  // a far bridge frees an entry 3 cycles after its RX flit and returns the credit 4 cycles later
  localparam int FREE_DELAY = 3;
  localparam int CREDIT_DELAY = 4;

  // receive side
  int data_left = 0;
  message_t group_message[2];
  int group_slots[2];
  int group_filled[2];
  int group_current = 0;
  int group_size = 0;
  longint unsigned group_tx_cycle = 0;
  int request_occupancy = 0;
  int response_occupancy = 0;
  message_t rx_requests[$];
  message_t rx_responses[$];
  longint unsigned rx_request_due[$];
  longint unsigned rx_response_due[$];
  logic [8:0] rx_acks[$];

  // start-up
  bit in_reset = 1;
  int startup_left = STARTUP_CYCLES;
  bit credits_loaded = 0;
  bit seen_received = 0;
  bit dut_sent_seen = 0;
  bit init_sent = 0;
  bit first_init_seen = 0;
  longint unsigned first_init_cycle = 0;
  bit seen_sent = 0;
  longint unsigned first_seen_cycle = 0;

  // transmit side
  message_t tx_requests[$];
  message_t tx_responses[$];
  logic [8:0] tx_acks[$];
  int request_credits = 0;
  int response_credits = 0;
  int request_return = 0;
  int response_return = 0;
  longint unsigned request_return_due[$];
  longint unsigned response_return_due[$];
  logic [SLOT_BITS-1:0] carry[$];
  int future[8][3];
  longint unsigned last_ack_cycle = 0;
  int ack_spacing = 2;

  // flits of the dut sent before this cycle must be idle
  longint unsigned quiet_until = 0;

  // measurements
  longint unsigned window_start = 0;
  longint unsigned window_end = 0;
  longint unsigned idle_start = 0;
  longint unsigned idle_end = 0;
  int unsigned egress_sectors = 0;
  int unsigned ingress_slots = 0;
  int unsigned credit_stalls = 0;
  int unsigned request_credit_stalls = 0;
  int unsigned response_credit_stalls = 0;
  int unsigned idle_violations = 0;
  int unsigned flits_at_limit = 0;
  int unsigned flits_at_limit_with_carry = 0;
  int unsigned header_only_pairs = 0;
  int unsigned split_groups = 0;
  int unsigned dut_flits_at_limit = 0;
  int unsigned dut_split_groups = 0;
  int unsigned most_request_occupancy = 0;
  int unsigned most_response_occupancy = 0;
  int unsigned dut_rdata_four = 0;

  function automatic void reset();
    in_reset = 1;
    data_left = 0;
    group_current = 0;
    group_size = 0;
    request_occupancy = 0;
    response_occupancy = 0;
    rx_requests.delete();
    rx_responses.delete();
    rx_request_due.delete();
    rx_response_due.delete();
    rx_acks.delete();
    startup_left = far_startup_cycles;
    credits_loaded = 0;
    seen_received = 0;
    dut_sent_seen = 0;
    init_sent = 0;
    seen_sent = 0;
    tx_requests.delete();
    tx_responses.delete();
    tx_acks.delete();
    request_credits = 0;
    response_credits = 0;
    request_return = 0;
    response_return = 0;
    request_return_due.delete();
    response_return_due.delete();
    carry.delete();
    for (int flit = 0; flit < 8; flit++)
      for (int class_index = 0; class_index < 3; class_index++)
        future[flit][class_index] = 0;
    last_ack_cycle = 0;
  endfunction

  // entries leave the far buffers toward the far L2
  function automatic bit request_waiting();
    return rx_requests.size() > 0 && rx_request_due[0] <= cycle;
  endfunction

  function automatic bit response_waiting();
    return rx_responses.size() > 0 && rx_response_due[0] <= cycle;
  endfunction

  function automatic message_t take_request();
    void'(rx_request_due.pop_front());
    request_occupancy--;
    request_return_due.push_back(cycle + CREDIT_DELAY);
    return rx_requests.pop_front();
  endfunction

  function automatic void free_response_entry();
    response_occupancy--;
    response_return_due.push_back(cycle + CREDIT_DELAY);
  endfunction

  function automatic void drop_response();
    void'(rx_response_due.pop_front());
    void'(rx_responses.pop_front());
  endfunction

  function automatic bit known_op(input logic [3:0] op);
    return op <= OP_ACK;
  endfunction

  // rules on one header of the dut
  function automatic void check_header(input logic [HDR_BITS-1:0] header);
    logic [3:0] op;
    logic [3:0] mask;
    op = hdr_op(header);
    mask = hdr_mask(header);
    if (!known_op(op)) begin
      fail($sformatf("dut sent opcode %0d on the link (header %016h)", op, header));
      return;
    end
    // an EVICT whose every sector the bridge held back arrives with an empty mask, and its mask is checked against the L2's
    case (op)
      OP_READ, OP_RDATA, OP_INVAL:
        if (mask == 4'b0000)
          fail($sformatf("dut sent a header with an empty mask (%016h)", header));
      OP_WRITE, OP_REDUCE:
        if (sector_count(mask) != 1)
          fail($sformatf("dut sent a WRITE or REDUCE whose mask is not one-hot (%016h)", header));
      OP_ACK:
        if (header[5:0] != 6'd0)
          fail($sformatf("dut sent an ACK header with bits 5:0 set (%016h)", header));
      default: ;
    endcase
  endfunction

  function automatic void take_ack(input logic [HDR_BITS-1:0] header, input longint unsigned tx_cycle);
    int request_field;
    int response_field;
    request_field = int'(header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS]);
    response_field = int'(header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS]);
    if (header[LINK_INIT_BIT]) begin
      if (request_field != REQ_ENTRIES || response_field != RESP_ENTRIES)
        fail($sformatf("dut's init header offers %0d request and %0d response credits", request_field, response_field));
      if (header[LINK_ACK_VALID_LSB +: LINK_ACKS] != '0)
        fail($sformatf("dut's init header carries acknowledgment ids (%016h)", header));
      if (!credits_loaded) begin
        request_credits = request_field;
        response_credits = response_field;
        credits_loaded = 1;
      end else if (seen_sent && tx_cycle > first_seen_cycle + PHY_DELAY + SEEN_SLACK) begin
        fail($sformatf("dut still sends init headers %0d cycles after the far die's seen bit reached it",
                       tx_cycle - first_seen_cycle - PHY_DELAY));
      end
    end else begin
      if (!credits_loaded && (request_field != 0 || response_field != 0))
        fail("dut returned credits before it sent its initial credits");
      request_credits += request_field;
      response_credits += response_field;
      if (request_credits > REQ_ENTRIES || response_credits > RESP_ENTRIES)
        fail($sformatf("dut returned more credits than the far die spent (%0d request, %0d response)", request_credits, response_credits));
    end
    if (header[LINK_SEEN_BIT])
      seen_received = 1;
    if (dut_sent_seen && !header[LINK_SEEN_BIT])
      fail("dut cleared the seen bit after it had set it");
    if (header[LINK_SEEN_BIT])
      dut_sent_seen = 1;
    for (int entry = 0; entry < LINK_ACKS; entry++)
      if (header[LINK_ACK_VALID_LSB + entry])
        rx_acks.push_back(header[LINK_ACK_ENTRY_LSB + LINK_ACK_BITS*entry +: LINK_ACK_BITS]);
  endfunction

  // a complete message of the dut, in header order
  function automatic void deliver(input message_t message, input longint unsigned tx_cycle);
    logic [HDR_BITS-1:0] header;
    header = message.header;
    if (trace)
      note($sformatf("far receives %016h sent in cycle %0d", header, tx_cycle));
    if (!init_sent || tx_cycle < first_init_cycle + PHY_DELAY + 1)
      fail($sformatf("dut sent %016h before it could hold the far die's credits", header));
    case (hdr_op(header))
      OP_READ, OP_WRITE, OP_EVICT: begin
        far_received_request(message);
        rx_requests.push_back(message);
        rx_request_due.push_back(tx_cycle + PHY_DELAY + FREE_DELAY);
      end
      OP_REDUCE: begin
        far_received_reduce(message);
        rx_requests.push_back(message);
        rx_request_due.push_back(tx_cycle + PHY_DELAY + FREE_DELAY);
      end
      OP_RDATA: begin
        if (home_rdata_order.size() == 0)
          fail($sformatf("dut sent RDATA id %0d that the home L2 never handed over", hdr_id(header)));
        else if (home_rdata_order[0] != int'(hdr_id(header)))
          fail($sformatf("dut sent RDATA id %0d ahead of RDATA id %0d, which l2_out1 took first", hdr_id(header), home_rdata_order[0]));
        if (home_rdata_order.size() > 0)
          void'(home_rdata_order.pop_front());
        if (sector_count(hdr_mask(header)) == 4)
          dut_rdata_four++;
        far_rdata_arrived(hdr_addr(header));
        rx_responses.push_back(message);
        rx_response_due.push_back(tx_cycle + PHY_DELAY + FREE_DELAY);
      end
      OP_INVAL: begin
        far_received_inval(int'(hdr_id(header)), line_of(hdr_addr(header)), hdr_mask(header), tx_cycle);
        rx_responses.push_back(message);
        rx_response_due.push_back(tx_cycle + PHY_DELAY + FREE_DELAY);
      end
      default: ;
    endcase
  endfunction

  function automatic void complete_entry(input int class_index, ref int completions[3]);
    completions[class_index]++;
    if (class_index == CLASS_REQUEST) begin
      request_occupancy++;
      if (request_occupancy > REQ_ENTRIES)
        fail($sformatf("dut overran the far request buffer (%0d entries)", request_occupancy));
      if (request_occupancy > most_request_occupancy)
        most_request_occupancy = request_occupancy;
    end else begin
      response_occupancy++;
      if (response_occupancy > RESP_ENTRIES)
        fail($sformatf("dut overran the far response buffer (%0d entries)", response_occupancy));
      if (response_occupancy > most_response_occupancy)
        most_response_occupancy = response_occupancy;
    end
  endfunction

  function automatic void finish_group();
    for (int index = 0; index < group_size; index++)
      deliver(group_message[index], group_tx_cycle);
    group_size = 0;
  endfunction

  // a flit of the dut, sent in cycle tx_cycle
  function automatic void receive(input logic [FLIT_BITS-1:0] flit, input longint unsigned tx_cycle);
    int header_slots;
    int ack_headers;
    int completions[3];
    bit content;
    int sectors;
    if (in_reset)
      return;
    if (tx_cycle < quiet_until && flit != '0)
      fail($sformatf("dut sent a flit that is not idle in cycle %0d, before its directory clear ends in cycle %0d", tx_cycle,
                     quiet_until));
    header_slots = 0;
    ack_headers = 0;
    completions = '{0, 0, 0};
    content = data_left > 0;
    sectors = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLOT_BITS-1:0] bits;
      bits = flit[SLOT_BITS*slot +: SLOT_BITS];
      if (data_left > 0) begin
        int index;
        int beat;
        while (group_filled[group_current] == group_slots[group_current])
          group_current++;
        index = group_current;
        beat = group_filled[index] / 2;
        if (group_filled[index] % 2 == 0) begin
          group_message[index].data[beat][127:0] = bits;
        end else begin
          group_message[index].data[beat][255:128] = bits;
          complete_entry(message_class(group_message[index].header), completions);
          sectors++;
        end
        group_filled[index]++;
        data_left--;
        if (data_left == 0)
          finish_group();
        continue;
      end
      begin
        logic [HDR_BITS-1:0] headers[2];
        headers[0] = bits[63:0];
        headers[1] = bits[127:64];
        if (hdr_op(headers[0]) == OP_NOP && hdr_op(headers[1]) == OP_NOP)
          continue;
        content = 1;
        header_slots++;
        if (hdr_op(headers[0]) == OP_NOP)
          fail($sformatf("dut sent a group with NOP as header A and %016h as header B", headers[1]));
        group_size = 0;
        group_current = 0;
        group_tx_cycle = tx_cycle;
        for (int half = 0; half < 2; half++) begin
          logic [HDR_BITS-1:0] header;
          header = headers[half];
          if (hdr_op(header) == OP_NOP)
            continue;
          check_header(header);
          if (!known_op(hdr_op(header)))
            continue;
          if (hdr_op(header) == OP_ACK) begin
            ack_headers++;
            take_ack(header, tx_cycle);
            continue;
          end
          group_message[group_size] = '0;
          group_message[group_size].header = header;
          group_slots[group_size] = data_slot_count(header);
          group_filled[group_size] = 0;
          if (group_slots[group_size] == 0)
            complete_entry(message_class(header), completions);
          data_left += group_slots[group_size];
          group_size++;
        end
        if (data_left == 0)
          finish_group();
      end
    end
    if (!content && flit != '0)
      fail($sformatf("dut sent an idle flit that is not all zeros (%0h)", flit));
    if (header_slots > HEADER_SLOT_LIMIT)
      fail($sformatf("dut sent %0d header slots in one flit", header_slots));
    if (ack_headers > 1)
      fail($sformatf("dut sent %0d ACK headers in one flit", ack_headers));
    for (int class_index = 0; class_index < 2; class_index++)
      if (completions[class_index] > ENTRY_LIMIT)
        fail($sformatf("dut completed %0d %s entries in one flit", completions[class_index],
                       class_index == CLASS_REQUEST ? "request" : "response"));
    if (completions[CLASS_REQUEST] == ENTRY_LIMIT || completions[CLASS_RESPONSE] == ENTRY_LIMIT)
      dut_flits_at_limit++;
    if (data_left > 0)
      dut_split_groups++;
    if (tx_cycle >= window_start && tx_cycle < window_end)
      egress_sectors += sectors;
    if (tx_cycle >= idle_start && tx_cycle < idle_end && flit != '0)
      idle_violations++;
  endfunction

  // transmit side

  function automatic logic [SLOT_BITS-1:0] data_slot(input message_t message, input int index);
    return message.data[index / 2][SLOT_BITS*(index % 2) +: SLOT_BITS];
  endfunction

  function automatic int credits_of(input int class_index);
    return class_index == CLASS_REQUEST ? request_credits : response_credits;
  endfunction

  function automatic bit others_waiting();
    if (tx_responses.size() > 0 && response_credits >= entry_count(tx_responses[0].header))
      return 1;
    if (tx_requests.size() > 0 && request_credits >= entry_count(tx_requests[0].header))
      return 1;
    return 0;
  endfunction

  function automatic bit ack_due(input longint unsigned send_cycle);
    if (!seen_received || (far_extra_inits > 0 && credits_loaded))
      return 1;
    if (tx_acks.size() == 0 && (hold_far_credits || (request_return == 0 && response_return == 0)))
      return 0;
    return send_cycle >= last_ack_cycle + ack_spacing || !others_waiting();
  endfunction

  function automatic message_t make_ack();
    message_t message;
    logic [HDR_BITS-1:0] header;
    header = '0;
    header[HDR_OP_LSB +: 4] = OP_ACK;
    if (seen_received && far_extra_inits > 0) begin
      far_extra_inits--;
      header[LINK_INIT_BIT] = 1'b1;
      header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(REQ_ENTRIES);
      header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(RESP_ENTRIES);
    end else if (!seen_received) begin
      header[LINK_INIT_BIT] = 1'b1;
      header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(REQ_ENTRIES);
      header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(RESP_ENTRIES);
    end else begin
      int request_field;
      int response_field;
      for (int entry = 0; entry < LINK_ACKS; entry++)
        if (tx_acks.size() > 0) begin
          header[LINK_ACK_VALID_LSB + entry] = 1'b1;
          header[LINK_ACK_ENTRY_LSB + LINK_ACK_BITS*entry +: LINK_ACK_BITS] = tx_acks.pop_front();
        end
      request_field = hold_far_credits ? 0 : request_return > 63 ? 63 : request_return;
      response_field = hold_far_credits ? 0 : response_return > 63 ? 63 : response_return;
      header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(request_field);
      header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(response_field);
      request_return -= request_field;
      response_return -= response_field;
    end
    header[LINK_SEEN_BIT] = credits_loaded;
    message = '0;
    message.header = header;
    return message;
  endfunction

  // Slot offsets, from slot 0 of the current flit, at which each entry of a group completes, added to counts.
  function automatic bit group_fits(input logic [HDR_BITS-1:0] first, input logic [HDR_BITS-1:0] second, input int position,
                                    input int completions[3]);
    int counts[8][3];
    int offset;
    logic [HDR_BITS-1:0] headers[2];
    for (int flit = 0; flit < 8; flit++)
      for (int class_index = 0; class_index < 3; class_index++)
        counts[flit][class_index] = (flit == 0) ? completions[class_index] : 0;
    headers[0] = first;
    headers[1] = second;
    offset = position;
    for (int half = 0; half < 2; half++) begin
      int class_index;
      class_index = message_class(headers[half]);
      if (class_index > CLASS_RESPONSE)
        continue;
      if (data_slot_count(headers[half]) == 0)
        counts[position / 4][class_index]++;
      for (int index = 1; index <= data_slot_count(headers[half]); index++)
        if (index % 2 == 0)
          counts[(offset + index) / 4][class_index]++;
      offset += data_slot_count(headers[half]);
    end
    for (int flit = 0; flit < 8; flit++)
      for (int class_index = 0; class_index < 2; class_index++)
        if (counts[flit][class_index] > ENTRY_LIMIT)
          return 0;
    return 1;
  endfunction

  function automatic bit credits_fit(input logic [HDR_BITS-1:0] first, input logic [HDR_BITS-1:0] second);
    int needed[3];
    needed = '{0, 0, 0};
    if (message_class(first) <= CLASS_RESPONSE)
      needed[message_class(first)] += entry_count(first);
    if (message_class(second) <= CLASS_RESPONSE)
      needed[message_class(second)] += entry_count(second);
    return needed[CLASS_REQUEST] <= request_credits && needed[CLASS_RESPONSE] <= response_credits;
  endfunction

  // one flit of the far die, sent in cycle send_cycle
  function automatic logic [FLIT_BITS-1:0] transmit(input longint unsigned send_cycle);
    logic [FLIT_BITS-1:0] flit;
    int slot;
    int header_slots;
    bit ack_sent;
    int completions[3];
    int data_slots;
    bit carried_in;
    bit last_header_only;
    flit = '0;
    if (in_reset)
      return flit;
    while (request_return_due.size() > 0 && request_return_due[0] <= send_cycle) begin
      void'(request_return_due.pop_front());
      request_return++;
    end
    while (response_return_due.size() > 0 && response_return_due[0] <= send_cycle) begin
      void'(response_return_due.pop_front());
      response_return++;
    end
    if (startup_left > 0) begin
      startup_left--;
      return flit;
    end
    slot = 0;
    header_slots = 0;
    ack_sent = 0;
    data_slots = 0;
    last_header_only = 0;
    for (int class_index = 0; class_index < 3; class_index++)
      completions[class_index] = future[0][class_index];
    for (int index = 0; index < 7; index++)
      for (int class_index = 0; class_index < 3; class_index++)
        future[index][class_index] = future[index + 1][class_index];
    for (int class_index = 0; class_index < 3; class_index++)
      future[7][class_index] = 0;
    carried_in = carry.size() > 0;
    while (slot < SLOTS && carry.size() > 0) begin
      flit[SLOT_BITS*slot +: SLOT_BITS] = carry.pop_front();
      slot++;
      data_slots++;
    end
    while (slot < SLOTS && header_slots < HEADER_SLOT_LIMIT) begin
      message_t candidates[5];
      int classes[5];
      int count;
      int first;
      int second;
      message_t group[2];
      int offset;
      logic [SLOT_BITS-1:0] slots[$];
      count = 0;
      if (ack_due(send_cycle) && !ack_sent) begin
        candidates[count] = '0;
        candidates[count].header = '0;
        candidates[count].header[HDR_OP_LSB +: 4] = OP_ACK;
        classes[count] = CLASS_ACK;
        count++;
      end
      if (credits_loaded) begin
        for (int index = 0; index < 2 && index < tx_responses.size(); index++) begin
          candidates[count] = tx_responses[index];
          classes[count] = CLASS_RESPONSE;
          count++;
        end
        for (int index = 0; index < 2 && index < tx_requests.size(); index++) begin
          candidates[count] = tx_requests[index];
          classes[count] = CLASS_REQUEST;
          count++;
        end
      end
      first = -1;
      for (int index = 0; index < count && first < 0; index++) begin
        if (index > 0 && classes[index] == classes[index - 1])
          continue;
        if (credits_fit(candidates[index].header, '0) && group_fits(candidates[index].header, '0, slot, completions))
          first = index;
      end
      if (first < 0) begin
        if (credits_loaded && (tx_requests.size() > 0 || tx_responses.size() > 0))
          credit_stalls++;
        if (tx_requests.size() > 0 && request_credits < entry_count(tx_requests[0].header))
          request_credit_stalls++;
        if (tx_responses.size() > 0 && response_credits < entry_count(tx_responses[0].header))
          response_credit_stalls++;
        break;
      end
      second = -1;
      for (int index = first + 1; index < count && second < 0; index++) begin
        if (index > first + 1 && classes[index] == classes[index - 1])
          continue;
        if (classes[index] == CLASS_ACK)
          continue;
        if (credits_fit(candidates[first].header, candidates[index].header) &&
            group_fits(candidates[first].header, candidates[index].header, slot, completions))
          second = index;
      end

      // take the chosen messages off their queues
      for (int pick = 0; pick < 2; pick++) begin
        int index;
        index = (pick == 0) ? first : second;
        if (index < 0) begin
          group[pick] = '0;
          continue;
        end
        case (classes[index])
          CLASS_ACK: begin
            group[pick] = make_ack();
            ack_sent = 1;
            last_ack_cycle = send_cycle;
            if (group[pick].header[LINK_INIT_BIT] && !init_sent) begin
              init_sent = 1;
              first_init_seen = group[pick].header[LINK_SEEN_BIT];
              first_init_cycle = send_cycle;
            end
            if (group[pick].header[LINK_SEEN_BIT] && !seen_sent) begin
              seen_sent = 1;
              first_seen_cycle = send_cycle;
            end
            for (int entry = 0; entry < LINK_ACKS; entry++)
              if (group[pick].header[LINK_ACK_VALID_LSB + entry]) begin
                logic [8:0] value;
                value = group[pick].header[LINK_ACK_ENTRY_LSB + LINK_ACK_BITS*entry +: LINK_ACK_BITS];
                if (value[8])
                  far_acked_inval(int'(value[7:0]), send_cycle);
                else
                  far_acked_request(int'(value[7:0]));
              end
          end
          CLASS_RESPONSE: begin
            group[pick] = tx_responses.pop_front();
            response_credits -= entry_count(group[pick].header);
          end
          default: begin
            group[pick] = tx_requests.pop_front();
            request_credits -= entry_count(group[pick].header);
          end
        endcase
      end

      // count where each entry completes
      offset = slot;
      for (int pick = 0; pick < 2; pick++) begin
        int class_index;
        class_index = message_class(group[pick].header);
        if (hdr_op(group[pick].header) == OP_NOP || class_index > CLASS_RESPONSE)
          continue;
        if (data_slot_count(group[pick].header) == 0)
          completions[class_index]++;
        for (int index = 1; index <= data_slot_count(group[pick].header); index++)
          if (index % 2 == 0) begin
            if ((offset + index) / 4 == 0)
              completions[class_index]++;
            else
              future[(offset + index) / 4 - 1][class_index]++;
          end
        offset += data_slot_count(group[pick].header);
      end

      flit[SLOT_BITS*slot +: SLOT_BITS] = {group[1].header, group[0].header};
      if (trace)
        note($sformatf("far sends %016h %016h", group[0].header, group[1].header));
      slot++;
      header_slots++;
      if (data_slot_count(group[0].header) + data_slot_count(group[1].header) == 0) begin
        if (last_header_only)
          header_only_pairs++;
        last_header_only = 1;
      end else begin
        last_header_only = 0;
      end
      for (int pick = 0; pick < 2; pick++)
        for (int index = 0; index < data_slot_count(group[pick].header); index++)
          slots.push_back(data_slot(group[pick], index));
      while (slots.size() > 0) begin
        if (slot < SLOTS) begin
          flit[SLOT_BITS*slot +: SLOT_BITS] = slots.pop_front();
          slot++;
          data_slots++;
        end else begin
          carry.push_back(slots.pop_front());
        end
      end
      if (carry.size() > 0)
        split_groups++;
    end
    if (completions[CLASS_REQUEST] == ENTRY_LIMIT || completions[CLASS_RESPONSE] == ENTRY_LIMIT) begin
      flits_at_limit++;
      if (carried_in || carry.size() > 0)
        flits_at_limit_with_carry++;
    end
    if (send_cycle + PHY_DELAY >= window_start && send_cycle + PHY_DELAY < window_end)
      ingress_slots += data_slots;
    return flit;
  endfunction

endpackage
