module ccb_egress_former
  import ccb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic                room,

  // queue heads
  input  logic                request_valid,
  input  logic [HDR_BITS-1:0] request_header,
  input  logic                request_data,
  input  logic                request_next_valid,
  input  logic [HDR_BITS-1:0] request_next_header,
  input  logic                request_next_data,
  input  logic                response_valid,
  input  logic [HDR_BITS-1:0] response_header,
  input  logic [2:0]          response_sectors,
  input  logic                response_next_valid,
  input  logic [HDR_BITS-1:0] response_next_header,
  input  logic [2:0]          response_next_sectors,
  input  logic                response_sector_pushed,
  input  logic [4:0]          ack_count,
  input  logic [3:0][8:0]     ack_entry,

  // credits
  input  logic                credit_load,
  input  logic [5:0]          load_request_credits,
  input  logic [5:0]          load_response_credits,
  input  logic                credit_valid,
  input  logic [5:0]          request_credit_inc,
  input  logic [5:0]          response_credit_inc,
  input  logic                credits_owed,
  input  logic                ack_pending,
  input  logic                reply_owed,

  // formed group
  output logic                group_valid,
  output logic [127:0]        group_header_slot,
  output logic [2:0]          group_a_sectors,
  output logic                group_a_class,
  output logic [2:0]          group_b_sectors,
  output logic                group_b_class,
  output logic [3:0]          group_sectors,
  output logic                group_first_class,
  output logic                group_second_class,
  output logic [1:0]          group_request_only,
  output logic [1:0]          group_inval_count,
  output logic                group_has_ack,
  output logic [1:0]          request_take,
  output logic [1:0]          response_take,
  output logic [2:0]          ack_take,
  output logic                busy
);

  logic [5:0] request_credits;
  logic [5:0] response_credits;
  logic [5:0] request_available;
  logic [5:0] response_available;
  logic [4:0] unclaimed_sectors;
  logic       ack_recent;
  logic       prefer_response;

  // eligibility
  logic [2:0] response_entries;
  logic [2:0] response_next_entries;
  logic [3:0] response_pair_entries;
  logic [3:0] response_pair_sectors;
  logic       request_ok;
  logic       request_next_ok;
  logic       response_ok;
  logic       response_next_ok;
  logic       ack_wanted;
  logic       ack_ok;

  // an invalidation has no sector and takes one entry
  assign response_entries = response_sectors == 3'd0 ? 3'd1 : response_sectors;
  assign response_next_entries = response_next_sectors == 3'd0 ? 3'd1 : response_next_sectors;
  assign response_pair_entries = {1'b0, response_entries} + {1'b0, response_next_entries};
  assign response_pair_sectors = {1'b0, response_sectors} + {1'b0, response_next_sectors};

  // credits returned in this cycle count at once, because the credit loop sets the rate of each class
  always_comb begin
    if (credit_load) begin
      request_available = load_request_credits;
      response_available = load_response_credits;
    end else begin
      request_available = request_credits + (credit_valid ? request_credit_inc : 6'd0);
      response_available = response_credits + (credit_valid ? response_credit_inc : 6'd0);
    end
  end

  // the checks test the held and the returned credits against each need separately, which keeps the
  // adder out of the decision
  logic [8:0] request_held;
  logic [8:0] request_back;
  logic [8:0] request_enough;
  logic [8:0] response_held;
  logic [8:0] response_back;
  logic [8:0] response_enough;

  always_comb begin
    for (int n = 0; n <= 8; n++) begin
      request_held[n] = request_credits >= 6'(n);
      request_back[n] = n == 0 || (credit_valid && request_credit_inc >= 6'(n));
      response_held[n] = response_credits >= 6'(n);
      response_back[n] = n == 0 || (credit_valid && response_credit_inc >= 6'(n));
    end
    for (int n = 0; n <= 8; n++) begin
      request_enough[n] = 1'b0;
      response_enough[n] = 1'b0;
      for (int j = 0; j <= n; j++) begin
        request_enough[n] |= request_held[j] && request_back[n - j];
        response_enough[n] |= response_held[j] && response_back[n - j];
      end
      if (credit_load) begin
        request_enough[n] = load_request_credits >= 6'(n);
        response_enough[n] = load_response_credits >= 6'(n);
      end
    end
  end

  assign request_ok = request_valid && request_enough[1];
  assign request_next_ok = request_next_valid && request_enough[2];
  assign response_ok = response_valid && response_enough[{1'b0, response_entries}]
                    && unclaimed_sectors >= 5'(response_sectors);
  assign response_next_ok = response_next_valid && response_enough[response_pair_entries]
                         && unclaimed_sectors >= 5'(response_pair_sectors);

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int n = 0; n <= 8; n++)
        assert (request_enough[n] == (request_available >= 6'(n)) && response_enough[n] == (response_available >= 6'(n)))
          else $error("ccb_egress_former: credit check for %0d disagrees with the sum", n);
    end
  end

  // the streamer writes the returned credits into an ACK header as it places it, so credits alone ask
  // for a new ACK header only when none is waiting, and an ACK header waits a flit while other messages
  // can go, to keep its share of the link near one header per two flits
  assign ack_wanted = ack_count != 5'd0 || ((credits_owed || reply_owed) && !ack_pending);
  assign ack_ok = ack_wanted && !(ack_recent && (request_ok || response_ok));

  // pairing
  logic response_data;
  logic take_ack;
  logic take_request;
  logic take_request_next;
  logic take_response;
  logic take_response_next;

  assign response_data = response_sectors != 3'd0;

  always_comb begin
    take_ack = 1'b0;
    take_request = 1'b0;
    take_request_next = 1'b0;
    take_response = 1'b0;
    take_response_next = 1'b0;
    if (ack_ok) begin
      take_ack = 1'b1;
      if (request_ok && response_ok) begin
        if (request_data != response_data)
          take_response = response_data;
        else
          take_response = prefer_response;
        take_request = !take_response;
      end else begin
        take_request = request_ok;
        take_response = response_ok;
      end
    end else if (request_ok && response_ok) begin
      take_request = 1'b1;
      take_response = 1'b1;
    end else if (request_ok) begin
      take_request = 1'b1;
      take_request_next = request_next_ok;
    end else if (response_ok) begin
      take_response = 1'b1;
      take_response_next = response_next_ok;
    end
  end

  assign group_valid = enable && room && (take_ack || take_request || take_response);

  // ACK header
  logic [2:0]          ack_ids;
  logic [HDR_BITS-1:0] ack_header;

  assign ack_ids = ack_count >= 5'd4 ? 3'd4 : ack_count[2:0];

  always_comb begin
    ack_header = '0;
    ack_header[HDR_OP_LSB +: 4] = OP_ACK;
    for (int k = 0; k < LINK_ACKS; k++) begin
      if (3'(k) < ack_ids) begin
        ack_header[LINK_ACK_VALID_LSB + k] = 1'b1;
        ack_header[LINK_ACK_ENTRY_LSB + LINK_ACK_BITS * k +: LINK_ACK_BITS] = ack_entry[k];
      end
    end
    ack_header[LINK_SEEN_BIT] = 1'b1;
  end

  // group contents
  logic [HDR_BITS-1:0] header_a;
  logic [HDR_BITS-1:0] header_b;
  logic                class_a;
  logic                class_b;
  logic [2:0]          sectors_a;
  logic [2:0]          sectors_b;

  always_comb begin
    header_b = '0;
    class_b = 1'b0;
    sectors_b = '0;
    if (take_request) begin
      header_a = request_header;
      class_a = 1'b0;
      sectors_a = {2'b00, request_data};
      if (take_response) begin
        header_b = response_header;
        class_b = 1'b1;
        sectors_b = response_sectors;
      end
    end else begin
      header_a = response_header;
      class_a = 1'b1;
      sectors_a = response_sectors;
    end
    if (take_request_next) begin
      header_b = request_next_header;
      sectors_b = {2'b00, request_next_data};
    end
    if (take_response_next) begin
      header_b = response_next_header;
      class_b = 1'b1;
      sectors_b = response_next_sectors;
    end
    if (take_ack) begin
      if (!take_request && !take_response) begin
        header_a = ack_header;
        sectors_a = '0;
      end else begin
        header_b = ack_header;
      end
    end
  end

  assign group_header_slot = {header_b, header_a};
  assign group_a_sectors = sectors_a;
  assign group_a_class = class_a;
  assign group_b_sectors = sectors_b;
  assign group_b_class = class_b;
  assign group_sectors = {1'b0, group_a_sectors} + {1'b0, group_b_sectors};
  assign group_first_class = group_a_sectors != 3'd0 ? class_a : class_b;
  assign group_second_class = group_a_sectors >= 3'd2 ? class_a : class_b;
  assign group_request_only = 2'(take_request && !request_data) + 2'(take_request_next && !request_next_data);
  assign group_inval_count = 2'(take_response && !response_data) + 2'(take_response_next && response_next_sectors == 3'd0);
  assign group_has_ack = take_ack;

  // queue pops
  logic [2:0] request_spent;
  logic [3:0] response_spent;
  logic [3:0] sectors_claimed;

  assign request_take = group_valid ? 2'(take_request) + 2'(take_request_next) : 2'd0;
  assign response_take = group_valid ? 2'(take_response) + 2'(take_response_next) : 2'd0;
  assign ack_take = group_valid && take_ack ? ack_ids : 3'd0;
  assign request_spent = 3'(request_take);
  assign response_spent = group_valid ? (take_response_next ? response_pair_entries : take_response ? 4'(response_entries) : 4'd0) : 4'd0;
  assign sectors_claimed = group_valid ? (take_response_next ? response_pair_sectors : take_response ? 4'(response_sectors) : 4'd0) : 4'd0;

  // credits and returns
  always_ff @(posedge clk) begin
    if (rst) begin
      request_credits <= '0;
      response_credits <= '0;
      unclaimed_sectors <= '0;
      ack_recent <= 1'b0;
      prefer_response <= 1'b0;
    end else begin
      request_credits <= request_available - 6'(request_spent);
      response_credits <= response_available - 6'(response_spent);
      unclaimed_sectors <= unclaimed_sectors + 5'(response_sector_pushed) - 5'(sectors_claimed);
      ack_recent <= group_valid && take_ack;
      if (group_valid && take_ack && request_ok && response_ok && request_data == response_data)
        prefer_response <= !prefer_response;
    end
  end

  assign busy = ack_wanted || ack_recent;

endmodule
