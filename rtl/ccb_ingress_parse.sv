module ccb_ingress_parse
  import ccb_pkg::*;
#(
  parameter int BANKS = 5,
  localparam int SOURCES = 2 * SLOTS,
  localparam int OPTIONS = 2 * SLOTS + 2
) (
  input  logic                          clk_free,
  input  logic                          rst,
  input  logic                          link_enable,
  input  logic                          rx_valid,
  input  logic [FLIT_BITS-1:0]          rx_data,
  output logic                          group_may_continue,

  // entry sources in stream order, two per slot, ranked within each class
  output logic [SOURCES-1:0][BANKS-1:0] request_rank,
  output logic [SOURCES:0]              request_count,
  output logic [SOURCES-1:0][BANKS-1:0] response_rank,
  output logic [SOURCES:0]              response_count,
  output logic [SOURCES-1:0][OPTIONS-1:0] source_option,
  output logic [SOURCES-1:0]            source_cont,
  output logic [SLOTS-1:0]              slot_sector,
  output logic [SLOTS-1:0]              hold_select,

  output logic                          ack_valid,
  output logic [HDR_BITS-1:0]           ack_header
);

  localparam int HELD_A = 2 * SLOTS;
  localparam int HELD_B = 2 * SLOTS + 1;

  function automatic logic header_entry(input logic [3:0] op);
    return op == OP_READ || op == OP_EVICT || op == OP_INVAL;
  endfunction

  function automatic logic response_class(input logic [3:0] op);
    return op == OP_RDATA || op == OP_INVAL;
  endfunction

  // a header-only message behind a data message of its own class waits for that message's last entry
  // to keep message order, and because the packer counts it in the flit of its header, a flit can
  // bring five entries of one class
  function automatic logic deferred(input logic [3:0] op_a, input logic [3:0] op_b, input logic [3:0] length_a);
    return length_a != 4'd0 && header_entry(op_b) && response_class(op_a) == response_class(op_b);
  endfunction

  // group that continues from the previous flit
  logic [4:0] remaining;
  logic [3:0] held_length_a;
  logic [3:0] held_length_b;
  logic [3:0] held_op_a;
  logic [3:0] held_op_b;

  // header decode of every slot
  logic [SLOTS-1:0][HDR_BITS-1:0] header_a;
  logic [SLOTS-1:0][HDR_BITS-1:0] header_b;
  logic [SLOTS-1:0][3:0]          op_a;
  logic [SLOTS-1:0][3:0]          op_b;
  logic [SLOTS-1:0][3:0]          length_a;
  logic [SLOTS-1:0][3:0]          length_b;
  logic [SLOTS-1:0][4:0]          group_length;
  logic [SLOTS-1:0][16:0]         group_slots;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      header_a[k] = rx_data[SLOT_BITS * k +: HDR_BITS];
      header_b[k] = rx_data[SLOT_BITS * k + HDR_BITS +: HDR_BITS];
      op_a[k] = hdr_op(header_a[k]);
      op_b[k] = hdr_op(header_b[k]);
      length_a[k] = msg_data_slots(header_a[k]);
      length_b[k] = msg_data_slots(header_b[k]);
      group_length[k] = {1'b0, length_a[k]} + {1'b0, length_b[k]};
      group_slots[k] = '0;
      for (int x = 0; x <= 8; x += 2)
        for (int y = 0; y <= 8; y += 2)
          group_slots[k][x + y] = group_slots[k][x + y] | (length_a[k] == 4'(x) && length_b[k] == 4'(y));
    end
  end

  // slot k is a header slot when the held count ends just before it or a header slot j < k has exactly
  // k - j - 1 data slots, and the one-hot group lengths make each step of the chain an AND-OR
  logic [SLOTS-1:0] is_header;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      is_header[k] = remaining == 5'(k);
      for (int j = 0; j < k; j++)
        is_header[k] = is_header[k] | (is_header[j] && group_slots[j][k - j - 1]);
    end
  end

  // owner of each data slot
  logic [SLOTS-1:0]            held_owner;
  logic [SLOTS-1:0][SLOTS-1:0] slot_owner;
  logic [SLOTS-1:0]            spill;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      held_owner[k] = remaining > 5'(k);
      slot_owner[k] = '0;
      for (int j = 0; j < k; j++)
        slot_owner[k][j] = is_header[j] && (group_slots[j] & 17'((1 << (k - j)) - 1)) == '0;
      spill[k] = is_header[k] && (group_slots[k] & 17'((1 << (SLOTS - k)) - 1)) == '0;
    end
  end

  // data slots of the held group
  logic [SLOTS-1:0]      held_second;
  logic [SLOTS-1:0]      held_in_a;
  logic [SLOTS-1:0]      held_first;
  logic [SLOTS-1:0]      held_last_a;
  logic                  held_deferred;

  assign held_deferred = deferred(held_op_a, held_op_b, held_length_a);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [4:0] left;
      left = remaining - 5'(k);
      held_second[k] = held_owner[k] && left[0];
      held_in_a[k] = left > {1'b0, held_length_b};
      held_first[k] = held_in_a[k] ? left == {1'b0, held_length_a} + {1'b0, held_length_b} - 5'd1
                                   : left == {1'b0, held_length_b} - 5'd1;
      held_last_a[k] = left == {1'b0, held_length_b} + 5'd1;
    end
  end

  // sources
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_response;

  always_comb begin
    source_valid = '0;
    source_response = '0;
    source_option = '0;
    source_cont = '0;
    slot_sector = '0;
    for (int k = 0; k < SLOTS; k++) begin
      // header-only messages of a header slot
      if (is_header[k]) begin
        source_valid[2 * k] = header_entry(op_a[k]);
        source_response[2 * k] = response_class(op_a[k]);
        source_option[2 * k][2 * k] = 1'b1;
        source_valid[2 * k + 1] = header_entry(op_b[k]) && !deferred(op_a[k], op_b[k], length_a[k]);
        source_response[2 * k + 1] = response_class(op_b[k]);
        source_option[2 * k + 1][2 * k + 1] = 1'b1;
      end

      // second half of a sector of the held group
      if (held_second[k]) begin
        source_valid[2 * k] = 1'b1;
        source_response[2 * k] = response_class(held_in_a[k] ? held_op_a : held_op_b);
        source_option[2 * k][HELD_A] = held_first[k] && held_in_a[k];
        source_option[2 * k][HELD_B] = held_first[k] && !held_in_a[k];
        source_cont[2 * k] = !held_first[k];
        slot_sector[k] = 1'b1;
        source_valid[2 * k + 1] = held_in_a[k] && held_last_a[k] && held_deferred;
        source_response[2 * k + 1] = response_class(held_op_b);
        source_option[2 * k + 1][HELD_B] = 1'b1;
      end
    end

    // second half of the first sector of a group that starts two slots earlier
    for (int k = 2; k < SLOTS; k++) begin
      if (slot_owner[k][k - 2]) begin
        source_valid[2 * k] = 1'b1;
        source_response[2 * k] = response_class(length_a[k - 2] != 4'd0 ? op_a[k - 2] : op_b[k - 2]);
        source_option[2 * k][2 * k - 4] = length_a[k - 2] != 4'd0;
        source_option[2 * k][2 * k - 3] = length_a[k - 2] == 4'd0;
        slot_sector[k] = 1'b1;
        source_valid[2 * k + 1] = length_a[k - 2] == 4'd2 && deferred(op_a[k - 2], op_b[k - 2], length_a[k - 2]);
        source_response[2 * k + 1] = response_class(op_b[k - 2]);
        source_option[2 * k + 1][2 * k - 3] = 1'b1;
      end
    end
    source_valid = source_valid & {SOURCES{rx_valid}};
  end

  // rank within each class, kept one-hot to stay off an adder chain
  always_comb begin
    logic [SOURCES:0] request_seen;
    logic [SOURCES:0] response_seen;
    request_seen = (SOURCES + 1)'(1);
    response_seen = (SOURCES + 1)'(1);
    for (int i = 0; i < SOURCES; i++) begin
      logic request_source;
      logic response_source;
      request_source = source_valid[i] && !source_response[i];
      response_source = source_valid[i] && source_response[i];
      request_rank[i] = request_seen[BANKS-1:0] & {BANKS{request_source}};
      response_rank[i] = response_seen[BANKS-1:0] & {BANKS{response_source}};
      request_seen = request_source ? request_seen << 1 : request_seen;
      response_seen = response_source ? response_seen << 1 : response_seen;
    end
    request_count = request_seen;
    response_count = response_seen;
  end

  // group left open at the end of the flit
  logic [4:0] next_remaining;

  always_comb begin
    next_remaining = remaining >= 5'd4 ? remaining - 5'd4 : 5'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (spill[j])
        next_remaining = group_length[j] - 5'(SLOTS - 1 - j);
    end
  end

  assign hold_select = spill & {SLOTS{rx_valid}};

  // the RX gate opens for any slot that would start a group reaching past the flit, header slot or
  // not, which keeps the header chain off the gate enable at the cost of an occasional idle capture
  logic [SLOTS-1:0] long_group;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      long_group[k] = (group_slots[k] & 17'((1 << (SLOTS - k)) - 1)) == '0;
  end

  assign group_may_continue = rx_valid && (remaining > 5'd4 || long_group != '0);

  always_ff @(posedge clk_free) begin
    if (rst || !link_enable) begin
      remaining <= '0;
      held_length_a <= '0;
      held_length_b <= '0;
      held_op_a <= OP_NOP;
      held_op_b <= OP_NOP;
    end else if (rx_valid) begin
      remaining <= next_remaining;
      for (int j = 0; j < SLOTS; j++) begin
        if (spill[j]) begin
          held_length_a <= length_a[j];
          held_length_b <= length_b[j];
          held_op_a <= op_a[j];
          held_op_b <= op_b[j];
        end
      end
    end
  end

  // acknowledgment header, at most one per flit
  logic [SOURCES-1:0] ack_hit;

  always_comb begin
    ack_header = '0;
    for (int k = 0; k < SLOTS; k++) begin
      ack_hit[2 * k] = rx_valid && is_header[k] && op_a[k] == OP_ACK;
      ack_hit[2 * k + 1] = rx_valid && is_header[k] && op_b[k] == OP_ACK;
      ack_header = ack_header | (header_a[k] & {HDR_BITS{ack_hit[2 * k]}})
                              | (header_b[k] & {HDR_BITS{ack_hit[2 * k + 1]}});
    end
  end

  assign ack_valid = ack_hit != '0;

  // link rules, with a header-only message counted in the flit of its header
  always_ff @(posedge clk_free) begin
    if (!rst && rx_valid) begin
      automatic int request_link = 0;
      automatic int response_link = 0;
      for (int k = 0; k < SLOTS; k++) begin
        if (is_header[k]) begin
          request_link += int'(header_entry(op_a[k]) && !response_class(op_a[k]));
          request_link += int'(header_entry(op_b[k]) && !response_class(op_b[k]));
          response_link += int'(header_entry(op_a[k]) && response_class(op_a[k]));
          response_link += int'(header_entry(op_b[k]) && response_class(op_b[k]));
        end
        if (slot_sector[k]) begin
          request_link += int'(!source_response[2 * k]);
          response_link += int'(source_response[2 * k]);
        end
      end
      assert (request_link <= 4 && response_link <= 4) else $error("more than four entries of a class complete in one flit");
      assert ((ack_hit & (ack_hit - 1'b1)) == '0) else $error("more than one ACK header in a flit");
    end
  end

endmodule
