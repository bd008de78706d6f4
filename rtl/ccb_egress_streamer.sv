module ccb_egress_streamer
  import ccb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   link_enable,
  input  logic                   init_mode,
  input  logic [HDR_BITS-1:0]    init_header,
  input  logic [2:0]             request_freed,
  input  logic [2:0]             response_freed,

  // the two oldest formed groups
  input  logic [1:0]             group_valid,
  input  logic [1:0][127:0]      group_header_slot,
  input  logic [1:0][2:0]        group_a_sectors,
  input  logic [1:0]             group_a_class,
  input  logic [1:0][2:0]        group_b_sectors,
  input  logic [1:0]             group_b_class,
  input  logic [1:0][3:0]        group_sectors,
  input  logic [1:0]             group_first_class,
  input  logic                   head_second_class,
  input  logic [1:0][1:0]        group_request_only,
  input  logic [1:0][1:0]        group_inval_count,
  input  logic [1:0]             group_has_ack,

  // sector queue banks
  input  logic [SECTOR_BITS-1:0] request_even,
  input  logic [SECTOR_BITS-1:0] request_odd,
  input  logic                   request_head_odd,
  input  logic [SECTOR_BITS-1:0] response_even,
  input  logic [SECTOR_BITS-1:0] response_odd,
  input  logic                   response_head_odd,

  output logic                   credits_owed,
  output logic                   ack_placed,
  output logic [1:0]             group_take,
  output logic [1:0]             request_sector_pop,
  output logic [1:0]             response_sector_pop,
  output logic [FLIT_BITS-1:0]   tx_flit,
  output logic                   busy
);

  localparam logic [2:0] SOURCE_CARRY = 3'd1;
  localparam logic [2:0] SOURCE_HEADER0 = 3'd2;
  localparam logic [2:0] SOURCE_HEADER1 = 3'd3;
  localparam logic [2:0] SOURCE_LOW0 = 3'd4;
  localparam logic [2:0] SOURCE_HIGH0 = 3'd5;
  localparam logic [2:0] SOURCE_LOW1 = 3'd6;
  localparam logic [2:0] SOURCE_HIGH1 = 3'd7;

  // group in flight and the upper half of a split sector
  logic                 carry_valid;
  logic                 carry_class;
  logic [SLOT_BITS-1:0] carry_data;
  logic [2:0]           current_a;
  logic                 current_a_class;
  logic [2:0]           current_b;
  logic                 current_b_class;
  logic                 tx_busy;

  function automatic logic [7:0] remainder(input logic [2:0] a, input logic a_class, input logic [2:0] b,
                                           input logic b_class, input logic [1:0] started);
    logic [2:0] from_a;
    from_a = a < 3'(started) ? a : 3'(started);
    return {a - from_a, a_class, b - (3'(started) - from_a), b_class};
  endfunction

  // rest of the group in flight, decoded when it is registered
  logic current_one;
  logic current_many;
  logic current_first_class;
  logic current_second_class;

  // the first new group never breaks the four-entry limit, because the carried half and the group in
  // flight complete at most two entries, and when they complete two the group gets no data slot
  logic       open0;
  logic [1:0] position0;
  logic       take0;

  assign open0 = !current_many;
  assign position0 = {current_one, carry_valid};
  assign take0 = group_valid[0] && open0;

  // second new group, only after a first group without data or with one sector from slot 1
  logic       open1;
  logic [1:0] position1;
  logic       first_done1;
  logic [1:0] base_done;
  logic [3:0] request_done;
  logic [3:0] response_done;
  logic       try1;
  logic       take1;

  always_comb begin
    open1 = 1'b0;
    position1 = 2'd3;
    if (group_sectors[0] == 4'd0 && position0 != 2'd3) begin
      open1 = 1'b1;
      position1 = position0 + 2'd1;
    end else if (group_sectors[0] == 4'd1 && position0 == 2'd0) begin
      open1 = 1'b1;
      position1 = 2'd3;
    end
  end

  // with a second group, the entries completed before it are the carried half or the sector in
  // flight, of either class, or the one sector of the first group
  // a class can only pass four entries with a carried half or a sector in flight of that class and two
  // header-only entries of it in each group, so take1 tests that case and the sums stay in an assertion
  logic over_request;
  logic over_response;

  assign base_done = {current_one && current_first_class, current_one && !current_first_class}
                   | {carry_valid && carry_class, carry_valid && !carry_class}
                   | {group_sectors[0] == 4'd1 && group_first_class[0], group_sectors[0] == 4'd1 && !group_first_class[0]};
  assign first_done1 = group_sectors[1] != 4'd0 && position1 == 2'd1;
  assign request_done = 4'(base_done[0]) + 4'(group_request_only[0]) + 4'(group_request_only[1])
                      + 4'(first_done1 && !group_first_class[1]);
  assign response_done = 4'(base_done[1]) + 4'(group_inval_count[0]) + 4'(group_inval_count[1])
                       + 4'(first_done1 && group_first_class[1]);

  assign over_request = ((current_one && !current_first_class) || (carry_valid && !carry_class))
                     && group_request_only[0] == 2'd2 && group_request_only[1] == 2'd2;
  assign over_response = ((current_one && current_first_class) || (carry_valid && carry_class))
                      && group_inval_count[0] == 2'd2 && group_inval_count[1] == 2'd2;

  // the flit is laid out for try1 and the slots of the second group are cleared if it is not taken,
  // which keeps take1 off the slot selects
  assign try1 = take0 && open1 && group_valid[1];
  assign take1 = try1 && !over_request && !over_response && !(group_has_ack[0] && group_has_ack[1]);

  always_ff @(posedge clk) begin
    if (!rst && try1)
      assert ((over_request || over_response) == (request_done > 4'd4 || response_done > 4'd4))
        else $error("ccb_egress_streamer: entry limit test disagrees with the sums");
  end

  assign group_take = {take1, take0};
  assign ack_placed = (take0 && group_has_ack[0]) || (take1 && group_has_ack[1]);

  // sectors started in this flit, at most two
  logic [1:0]      sector_started;
  logic [1:0]      sector_class;
  logic [1:0][1:0] sector_position;
  logic [1:0]      started_current;
  logic [1:0]      started0;
  logic            started1;

  always_comb begin
    sector_started = '0;
    sector_class = '0;
    sector_position = '0;
    started_current = '0;
    started0 = '0;
    started1 = 1'b0;
    if (current_many) begin
      sector_started = 2'b11;
      sector_class = {current_second_class, current_first_class};
      sector_position = {carry_valid ? 2'd3 : 2'd2, {1'b0, carry_valid}};
      started_current = 2'd2;
    end else if (current_one) begin
      sector_started[0] = 1'b1;
      sector_class[0] = current_first_class;
      sector_position[0] = {1'b0, carry_valid};
      started_current = 2'd1;
      if (take0 && group_sectors[0] != 4'd0 && !carry_valid) begin
        sector_started[1] = 1'b1;
        sector_class[1] = group_first_class[0];
        sector_position[1] = 2'd3;
        started0 = 2'd1;
      end
    end else if (take0 && group_sectors[0] != 4'd0 && position0 != 2'd3) begin
      sector_started[0] = 1'b1;
      sector_class[0] = group_first_class[0];
      sector_position[0] = position0 + 2'd1;
      started0 = 2'd1;
      if (position0 == 2'd0 && group_sectors[0] != 4'd1) begin
        sector_started[1] = 1'b1;
        sector_class[1] = head_second_class;
        sector_position[1] = 2'd3;
        started0 = 2'd2;
      end else if (try1 && group_sectors[1] != 4'd0 && position1 != 2'd3) begin
        sector_started[1] = 1'b1;
        sector_class[1] = group_first_class[1];
        sector_position[1] = position1 + 2'd1;
        started1 = 1'b1;
      end
    end else if (try1 && group_sectors[1] != 4'd0 && position1 != 2'd3) begin
      sector_started[0] = 1'b1;
      sector_class[0] = group_first_class[1];
      sector_position[0] = position1 + 2'd1;
      started1 = 1'b1;
    end
  end

  // slot contents, at most one source for each slot
  // each slot mux is built from the sources that SLOT_SOURCES allows in that slot
  localparam logic [SLOTS-1:0][7:0] SLOT_SOURCES = {8'b1111_1100, 8'b0111_1100, 8'b0011_1100, 8'b0001_0110};

  logic [SLOTS-1:0][7:0] place;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      place[k] = '0;
      place[k][SOURCE_CARRY] = carry_valid && k == 0;
      place[k][SOURCE_HEADER0] = take0 && position0 == 2'(k);
      place[k][SOURCE_HEADER1] = try1 && position1 == 2'(k);
      place[k][SOURCE_LOW0] = sector_started[0] && sector_position[0] == 2'(k);
      place[k][SOURCE_HIGH0] = sector_started[0] && sector_position[0] != 2'd3 && sector_position[0] + 2'd1 == 2'(k);
      place[k][SOURCE_LOW1] = sector_started[1] && sector_position[1] == 2'(k);
      place[k][SOURCE_HIGH1] = sector_started[1] && sector_position[1] != 2'd3 && sector_position[1] + 2'd1 == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < SLOTS; k++)
        assert ((place[k] & (place[k] - 8'd1)) == '0 && (place[k] & ~SLOT_SOURCES[k]) == '0)
          else $error("ccb_egress_streamer: slot %0d places %b", k, place[k]);
    end
  end

  // slots of the second group, cleared when it is not taken
  logic [SLOTS-1:0] second_slots;
  logic             drop1;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      second_slots[k] = try1 && (position1 == 2'(k)
                                 || (started1 && position1 + 2'd1 == 2'(k))
                                 || (started1 && position1 == 2'd1 && k == 3));
  end

  assign drop1 = try1 && !take1;

  // the sector whose lower half takes slot 3 leaves its upper half for the next flit
  logic carry_out;
  logic carry_from;

  assign carry_out = ((sector_started[0] && sector_position[0] == 2'd3) || (sector_started[1] && sector_position[1] == 2'd3))
                  && !(drop1 && second_slots[3]);
  assign carry_from = sector_started[1] && sector_position[1] == 2'd3;

  // group in flight after this flit
  logic [7:0] remaining;
  logic [2:0] remaining_a;
  logic [2:0] remaining_b;

  assign remaining_a = remaining[7:5];
  assign remaining_b = remaining[3:1];

  always_comb begin
    if (take1)
      remaining = remainder(group_a_sectors[1], group_a_class[1], group_b_sectors[1], group_b_class[1], {1'b0, started1});
    else if (take0)
      remaining = remainder(group_a_sectors[0], group_a_class[0], group_b_sectors[0], group_b_class[0], started0);
    else
      remaining = remainder(current_a, current_a_class, current_b, current_b_class, started_current);
  end

  // sector sources
  logic [3:0][SECTOR_BITS-1:0] bank;

  assign bank = {response_odd, response_even, request_odd, request_even};

  // a second sector of the same class is that queue's next entry, which sits in the other bank
  logic       odd0;
  logic       odd1;
  logic [3:0] select0;
  logic [3:0] select1;

  assign odd0 = sector_class[0] ? response_head_odd : request_head_odd;
  assign odd1 = (sector_class[1] ? response_head_odd : request_head_odd) ^ (sector_class[1] == sector_class[0]);
  assign select0 = {sector_class[0] && odd0, sector_class[0] && !odd0, !sector_class[0] && odd0, !sector_class[0] && !odd0};
  assign select1 = {sector_class[1] && odd1, sector_class[1] && !odd1, !sector_class[1] && odd1, !sector_class[1] && !odd1};

  assign request_sector_pop = 2'(sector_started[0] && !sector_class[0]) + 2'(sector_started[1] && !sector_class[1])
                            - 2'(drop1 && started1 && !group_first_class[1]);
  assign response_sector_pop = 2'(sector_started[0] && sector_class[0]) + 2'(sector_started[1] && sector_class[1])
                             - 2'(drop1 && started1 && group_first_class[1]);

  // returned credits go into the ACK header of the group being placed
  logic [5:0]              owed_request;
  logic [5:0]              owed_response;
  logic [1:0][127:0]       header_slot;

  for (genvar g = 0; g < 2; g++) begin : g_credit_fields
    logic ack_low;
    logic ack_high;

    assign ack_low = group_header_slot[g][HDR_OP_LSB +: 4] == OP_ACK;
    assign ack_high = group_header_slot[g][HDR_BITS + HDR_OP_LSB +: 4] == OP_ACK;

    always_comb begin
      header_slot[g] = group_header_slot[g];
      if (ack_low) begin
        header_slot[g][LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = owed_request;
        header_slot[g][LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = owed_response;
      end
      if (ack_high) begin
        header_slot[g][HDR_BITS + LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = owed_request;
        header_slot[g][HDR_BITS + LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = owed_response;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_request <= '0;
      owed_response <= '0;
    end else begin
      owed_request <= (ack_placed ? 6'd0 : owed_request) + 6'(request_freed);
      owed_response <= (ack_placed ? 6'd0 : owed_response) + 6'(response_freed);
    end
  end

  assign credits_owed = owed_request != 6'd0 || owed_response != 6'd0;

  // slot data
  // sector halves come straight from the bank outputs, with one enable per slot and source

  logic [SLOTS-1:0]          use_carry;
  logic [SLOTS-1:0]          use_header0;
  logic [SLOTS-1:0]          use_header1;
  logic [SLOTS-1:0][3:0]     use_low;
  logic [SLOTS-1:0][3:0]     use_high;
  logic [3:0][SLOT_BITS-1:0] slot;
  logic                      placed;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic keep;
      keep = !(drop1 && second_slots[k]);
      use_carry[k] = keep && SLOT_SOURCES[k][SOURCE_CARRY] && place[k][SOURCE_CARRY];
      use_header0[k] = keep && SLOT_SOURCES[k][SOURCE_HEADER0] && place[k][SOURCE_HEADER0];
      use_header1[k] = keep && SLOT_SOURCES[k][SOURCE_HEADER1] && place[k][SOURCE_HEADER1];
      use_low[k] = {4{keep && SLOT_SOURCES[k][SOURCE_LOW0] && place[k][SOURCE_LOW0]}} & select0
                 | {4{keep && SLOT_SOURCES[k][SOURCE_LOW1] && place[k][SOURCE_LOW1]}} & select1;
      use_high[k] = {4{keep && SLOT_SOURCES[k][SOURCE_HIGH0] && place[k][SOURCE_HIGH0]}} & select0
                  | {4{keep && SLOT_SOURCES[k][SOURCE_HIGH1] && place[k][SOURCE_HIGH1]}} & select1;
      slot[k] = {SLOT_BITS{use_carry[k]}} & carry_data
              | {SLOT_BITS{use_header0[k]}} & header_slot[0]
              | {SLOT_BITS{use_header1[k]}} & header_slot[1];
      for (int b = 0; b < 4; b++)
        slot[k] |= {SLOT_BITS{use_low[k][b]}} & bank[b][SLOT_BITS-1:0]
                 | {SLOT_BITS{use_high[k][b]}} & bank[b][SECTOR_BITS-1:SLOT_BITS];
    end
  end

  assign placed = place[0] != '0;

  // flit register
  always_ff @(posedge clk) begin
    if (rst || !link_enable)
      tx_flit <= '0;
    else if (init_mode)
      tx_flit <= {{(FLIT_BITS - HDR_BITS){1'b0}}, init_header};
    else
      tx_flit <= slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      carry_class <= 1'b0;
      current_a <= '0;
      current_a_class <= 1'b0;
      current_b <= '0;
      current_b_class <= 1'b0;
      current_one <= 1'b0;
      current_many <= 1'b0;
      current_first_class <= 1'b0;
      current_second_class <= 1'b0;
      tx_busy <= 1'b0;
    end else begin
      carry_valid <= carry_out;
      carry_class <= sector_class[carry_from];
      {current_a, current_a_class, current_b, current_b_class} <= remaining;
      current_one <= (remaining_a == 3'd1 && remaining_b == 3'd0) || (remaining_a == 3'd0 && remaining_b == 3'd1);
      current_many <= {1'b0, remaining_a} + {1'b0, remaining_b} >= 4'd2;
      current_first_class <= remaining_a != 3'd0 ? remaining[4] : remaining[0];
      current_second_class <= remaining_a >= 3'd2 ? remaining[4] : remaining[0];
      tx_busy <= link_enable && (init_mode || placed);
    end
  end

  // loaded in every cycle, and read only when carry_valid is set
  logic [3:0]           carry_select;
  logic [SLOT_BITS-1:0] carry_next;

  assign carry_select = carry_from ? select1 : select0;

  always_comb begin
    carry_next = '0;
    for (int b = 0; b < 4; b++)
      carry_next |= {SLOT_BITS{carry_select[b]}} & bank[b][SECTOR_BITS-1:SLOT_BITS];
  end

  always_ff @(posedge clk)
    carry_data <= carry_next;

  assign busy = tx_busy || carry_valid || current_a != 3'd0 || current_b != 3'd0 || credits_owed;

endmodule
