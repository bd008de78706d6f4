module ccb_egress_streamer
  import ccb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   link_enable,
  input  logic                   init_mode,
  input  logic [HDR_BITS-1:0]    init_header,

  // the two oldest formed groups
  input  logic [1:0]             group_valid,
  input  logic [1:0][127:0]      group_header_slot,
  input  logic [1:0][2:0]        group_a_sectors,
  input  logic [1:0]             group_a_class,
  input  logic [1:0][2:0]        group_b_sectors,
  input  logic [1:0]             group_b_class,
  input  logic [1:0][1:0]        group_request_only,
  input  logic [1:0][1:0]        group_inval_count,
  input  logic [1:0]             group_has_ack,

  // sector queue heads
  input  logic [SECTOR_BITS-1:0] request_sector,
  input  logic [SECTOR_BITS-1:0] request_next_sector,
  input  logic [SECTOR_BITS-1:0] response_sector,
  input  logic [SECTOR_BITS-1:0] response_next_sector,

  output logic [1:0]             group_take,
  output logic [1:0]             request_sector_pop,
  output logic [1:0]             response_sector_pop,
  output logic [FLIT_BITS-1:0]   tx_flit,
  output logic                   busy
);

  localparam logic [2:0] PICK_IDLE = 3'd0;
  localparam logic [2:0] PICK_CARRY = 3'd1;
  localparam logic [2:0] PICK_HEADER0 = 3'd2;
  localparam logic [2:0] PICK_HEADER1 = 3'd3;
  localparam logic [2:0] PICK_LOW0 = 3'd4;
  localparam logic [2:0] PICK_HIGH0 = 3'd5;
  localparam logic [2:0] PICK_LOW1 = 3'd6;
  localparam logic [2:0] PICK_HIGH1 = 3'd7;

  // group in flight and the upper half of a split sector
  logic                 carry_valid;
  logic                 carry_class;
  logic [SLOT_BITS-1:0] carry_data;
  logic [2:0]           current_a;
  logic                 current_a_class;
  logic [2:0]           current_b;
  logic                 current_b_class;
  logic                 tx_busy;

  // slot walk
  logic [3:0][2:0] pick;
  logic [1:0]      sector_class;
  logic [1:0]      sector_started;
  logic            carry_out;
  logic            carry_from;
  logic [2:0]      remaining_a;
  logic            remaining_a_class;
  logic [2:0]      remaining_b;
  logic            remaining_b_class;

  logic [3:0][2:0] trial_pick;
  logic [1:0]      trial_class;
  logic [1:0]      trial_started;
  logic            trial_carry_out;
  logic            trial_carry_from;
  logic [2:0]      trial_position;
  logic [2:0]      trial_a;
  logic            trial_a_class;
  logic [2:0]      trial_b;
  logic            trial_b_class;
  logic [2:0]      trial_request_done;
  logic [2:0]      trial_response_done;
  logic            trial_open;
  logic            this_class;

  logic [2:0]      position;
  logic [2:0]      request_done;
  logic [2:0]      response_done;
  logic [1:0]      headers;
  logic            ack_placed;

  // The walk fills the four slots in stream order: the carried half, the rest of the group in flight,
  // then up to two new groups. A new group is placed only whole at a group boundary and only if the flit
  // stays within two header slots, one ACK header and four completed entries of each class.
  always_comb begin
    pick = {4{PICK_IDLE}};
    this_class = 1'b0;
    sector_class = '0;
    sector_started = '0;
    carry_out = 1'b0;
    carry_from = 1'b0;
    remaining_a = current_a;
    remaining_a_class = current_a_class;
    remaining_b = current_b;
    remaining_b_class = current_b_class;
    position = {2'b00, carry_valid};
    request_done = {2'b00, carry_valid && !carry_class};
    response_done = {2'b00, carry_valid && carry_class};
    headers = '0;
    ack_placed = 1'b0;
    group_take = '0;
    if (carry_valid)
      pick[0] = PICK_CARRY;

    for (int phase = 0; phase < 3; phase++) begin
      trial_pick = pick;
      trial_class = sector_class;
      trial_started = sector_started;
      trial_carry_out = carry_out;
      trial_carry_from = carry_from;
      trial_position = position;
      trial_a = remaining_a;
      trial_a_class = remaining_a_class;
      trial_b = remaining_b;
      trial_b_class = remaining_b_class;
      trial_request_done = request_done;
      trial_response_done = response_done;
      trial_open = 1'b1;

      // header slot of a new group
      if (phase != 0) begin
        trial_open = group_valid[phase-1] && (phase == 1 || group_take[0])
                  && remaining_a == 3'd0 && remaining_b == 3'd0 && position < 3'd4
                  && headers < 2'd2 && !(ack_placed && group_has_ack[phase-1]);
        if (position < 3'd4)
          trial_pick[position[1:0]] = phase == 1 ? PICK_HEADER0 : PICK_HEADER1;
        trial_position = position + 3'd1;
        trial_a = group_a_sectors[phase-1];
        trial_a_class = group_a_class[phase-1];
        trial_b = group_b_sectors[phase-1];
        trial_b_class = group_b_class[phase-1];
        trial_request_done = request_done + 3'(group_request_only[phase-1]);
        trial_response_done = response_done + 3'(group_inval_count[phase-1]);
      end

      // sectors of the group, A first
      for (int step = 0; step < 2; step++) begin
        if (trial_position < 3'd4 && (trial_a != 3'd0 || trial_b != 3'd0)) begin
          this_class = trial_a != 3'd0 ? trial_a_class : trial_b_class;
          if (trial_a != 3'd0)
            trial_a = trial_a - 3'd1;
          else
            trial_b = trial_b - 3'd1;
          trial_class[trial_started[0]] = this_class;
          trial_pick[trial_position[1:0]] = trial_started[0] ? PICK_LOW1 : PICK_LOW0;
          if (trial_position < 3'd3) begin
            trial_pick[trial_position[1:0] + 2'd1] = trial_started[0] ? PICK_HIGH1 : PICK_HIGH0;
            if (this_class)
              trial_response_done = trial_response_done + 3'd1;
            else
              trial_request_done = trial_request_done + 3'd1;
          end else begin
            trial_carry_out = 1'b1;
            trial_carry_from = trial_started[0];
          end
          trial_started[trial_started[0]] = 1'b1;
          trial_position = trial_position + 3'd2;
        end
      end

      if (phase != 0)
        trial_open = trial_open && trial_request_done <= 3'd4 && trial_response_done <= 3'd4;

      if (trial_open) begin
        pick = trial_pick;
        sector_class = trial_class;
        sector_started = trial_started;
        carry_out = trial_carry_out;
        carry_from = trial_carry_from;
        position = trial_position;
        remaining_a = trial_a;
        remaining_a_class = trial_a_class;
        remaining_b = trial_b;
        remaining_b_class = trial_b_class;
        request_done = trial_request_done;
        response_done = trial_response_done;
        if (phase != 0) begin
          group_take[phase-1] = 1'b1;
          headers = headers + 2'd1;
          ack_placed = ack_placed || group_has_ack[phase-1];
        end
      end
    end
  end

  // sector sources
  logic [SECTOR_BITS-1:0] sector0;
  logic [SECTOR_BITS-1:0] sector1;

  assign sector0 = sector_class[0] ? response_sector : request_sector;
  always_comb begin
    if (sector_class[1])
      sector1 = sector_class[0] ? response_next_sector : response_sector;
    else
      sector1 = sector_class[0] ? request_sector : request_next_sector;
  end

  assign request_sector_pop = 2'(sector_started[0] && !sector_class[0]) + 2'(sector_started[1] && !sector_class[1]);
  assign response_sector_pop = 2'(sector_started[0] && sector_class[0]) + 2'(sector_started[1] && sector_class[1]);

  // slot data
  logic [3:0][SLOT_BITS-1:0] slot;
  logic                      placed;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      case (pick[k])
        PICK_CARRY: slot[k] = carry_data;
        PICK_HEADER0: slot[k] = group_header_slot[0];
        PICK_HEADER1: slot[k] = group_header_slot[1];
        PICK_LOW0: slot[k] = sector0[SLOT_BITS-1:0];
        PICK_HIGH0: slot[k] = sector0[SECTOR_BITS-1:SLOT_BITS];
        PICK_LOW1: slot[k] = sector1[SLOT_BITS-1:0];
        PICK_HIGH1: slot[k] = sector1[SECTOR_BITS-1:SLOT_BITS];
        default: slot[k] = '0;
      endcase
    end
  end

  assign placed = pick[0] != PICK_IDLE;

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
      tx_busy <= 1'b0;
    end else begin
      carry_valid <= carry_out;
      carry_class <= sector_class[carry_from];
      current_a <= remaining_a;
      current_a_class <= remaining_a_class;
      current_b <= remaining_b;
      current_b_class <= remaining_b_class;
      tx_busy <= link_enable && (init_mode || placed);
    end
  end

  always_ff @(posedge clk) begin
    if (carry_out)
      carry_data <= carry_from ? sector1[SECTOR_BITS-1:SLOT_BITS] : sector0[SECTOR_BITS-1:SLOT_BITS];
  end

  assign busy = tx_busy || carry_valid || current_a != 3'd0 || current_b != 3'd0;

endmodule
