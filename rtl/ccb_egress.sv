module ccb_egress
  import ccb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 wake,
  input  logic                 test_enable,
  input  logic                 link_enable,

  // request queue push
  input  logic                 rq_valid,
  output logic                 rq_ready,
  input  logic [BEAT_BITS-1:0] rq_beat,
  input  logic                 rq_sector,

  // l2_out1 beats and the presence set
  input  logic                 o1_valid,
  output logic                 o1_ready,
  input  logic [BEAT_BITS-1:0] o1_beat,
  output logic                 dir_rdata_valid,
  input  logic                 dir_rdata_ready,
  output logic [39:0]          dir_rdata_addr,
  output logic [3:0]           dir_rdata_mask,
  output logic [5:0]           resp_free,

  // invalidations
  input  logic                 inval_valid,
  input  logic [63:0]          inval_header,
  input  logic                 iack_valid,
  output logic                 iack_ready,
  input  logic [7:0]           iack_id,

  // credits
  input  logic                 far_init_valid,
  input  logic [5:0]           far_init_req_credits,
  input  logic [5:0]           far_init_resp_credits,
  input  logic                 far_seen,
  input  logic                 far_credit_valid,
  input  logic [5:0]           far_req_credit_inc,
  input  logic [5:0]           far_resp_credit_inc,
  input  logic [2:0]           req_freed,
  input  logic [2:0]           resp_freed,

  output logic [FLIT_BITS-1:0] tx_flit,
  output logic                 link_up
);

  localparam int REQUEST_DEPTH = 8;
  localparam int RESPONSE_DEPTH = 16;
  localparam int ACK_DEPTH = 16;
  localparam int GROUP_DEPTH = 4;
  localparam int GROUP_INFO = 3 + 1 + 3 + 1 + 2 + 2 + 1 + 4 + 1 + 1;

  // link start-up
  logic credits_loaded;
  logic seen_received;
  logic init_mode;
  logic credit_load;

  assign credit_load = far_init_valid && !credits_loaded;
  assign init_mode = link_enable && !seen_received;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_loaded <= 1'b0;
      seen_received <= 1'b0;
    end else begin
      if (far_init_valid)
        credits_loaded <= 1'b1;
      // far_seen counts only with the far credits in, so init stops only after a header with seen has gone out
      if (far_seen && (credits_loaded || far_init_valid))
        seen_received <= 1'b1;
    end
  end

  assign link_up = credits_loaded && seen_received;

  // the far bridge may have flagged seen in its first init header, and it repeats init until a header
  // flagged seen comes back, so loading the far credits owes one ACK header even with nothing to
  // acknowledge (the ingress reports only the first init header)
  logic reply_owed;
  logic ack_placed;

  always_ff @(posedge clk) begin
    if (rst)
      reply_owed <= 1'b0;
    else if (credit_load)
      reply_owed <= 1'b1;
    else if (ack_placed)
      reply_owed <= 1'b0;
  end

  logic [HDR_BITS-1:0] init_header;

  always_comb begin
    init_header = '0;
    init_header[HDR_OP_LSB +: 4] = OP_ACK;
    init_header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(REQ_ENTRIES);
    init_header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS] = CREDIT_BITS'(RESP_ENTRIES);
    init_header[LINK_INIT_BIT] = 1'b1;
    init_header[LINK_SEEN_BIT] = credits_loaded || far_init_valid;
  end

  // request queue
  logic [HDR_BITS-1:0] rq_header;
  logic                rq_push;
  logic                request_valid;
  logic [HDR_BITS-1:0] request_head;
  logic                request_head_data;
  logic                request_next_valid;
  logic [HDR_BITS-1:0] request_next;
  logic                request_next_data;
  logic [3:0]          request_count;
  logic [3:0]          request_sector_count;
  logic [1:0]          request_take;
  logic [1:0]          request_sector_pop;
  logic                request_room;

  assign rq_header = rq_beat[BEAT_BITS-1:SECTOR_BITS];
  assign rq_push = rq_valid && request_room;
  assign rq_ready = request_room;

  ccb_egress_header_queue #(
    .DATA_WIDTH(HDR_BITS),
    .INFO_WIDTH(1),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_headers (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .early_push(1'b0),
    .early_data('0),
    .early_info('0),
    .late_write(rq_valid),
    .late_push(rq_push),
    .late_data(rq_header),
    .late_info(rq_sector),
    .pop_count(request_take),
    .head_valid(request_valid),
    .head_data(request_head),
    .head_info(request_head_data),
    .next_valid(request_next_valid),
    .next_data(request_next),
    .next_info(request_next_data),
    .count(request_count)
  );

  logic [SECTOR_BITS-1:0] request_even;
  logic [SECTOR_BITS-1:0] request_odd;
  logic                   request_head_odd;

  ccb_egress_sector_queue #(
    .DEPTH(REQUEST_DEPTH)
  ) u_request_sectors (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .write(rq_valid && rq_sector),
    .push(rq_push && rq_sector),
    .push_data(rq_beat[SECTOR_BITS-1:0]),
    .pop_count(request_sector_pop),
    .even_data(request_even),
    .odd_data(request_odd),
    .head_odd(request_head_odd),
    .count(request_sector_count)
  );

  // l2_out1 decode
  logic [HDR_BITS-1:0] o1_header;
  logic                o1_rdata;
  logic                o1_cont;
  logic                o1_entries;
  logic [3:0]          rdata_room;
  logic                o1_ack_room;
  logic                o1_first_room;
  logic [1:0]          o1_later_beats;
  logic                o1_take;

  assign o1_header = o1_beat[BEAT_BITS-1:SECTOR_BITS];
  assign o1_rdata = hdr_op(o1_header) == OP_RDATA;
  assign o1_cont = hdr_op(o1_header) == OP_CONT;
  assign o1_entries = o1_cont || hdr_op(o1_header) == OP_ACK;

  assign o1_later_beats = 2'(popcount4(hdr_mask(o1_header))) - 2'd1;
  assign o1_first_room = rdata_room[o1_later_beats];

  assign dir_rdata_valid = o1_valid && o1_rdata && o1_first_room;
  assign dir_rdata_addr = hdr_addr(o1_header);
  assign dir_rdata_mask = hdr_mask(o1_header);
  assign o1_ready = o1_rdata ? o1_first_room && dir_rdata_ready : o1_ack_room;
  assign o1_take = o1_valid && o1_ready;

  // response queue
  // an invalidation that finds the queue empty also goes straight to the former, which keeps the
  // notify-to-flit latency at two cycles through the egress, and it is popped in its push cycle when
  // the former takes it
  logic                response_valid;
  logic [HDR_BITS-1:0] response_head;
  logic [2:0]          response_head_sectors;
  logic                response_next_valid;
  logic [HDR_BITS-1:0] response_next;
  logic [2:0]          response_next_sectors;
  logic [4:0]          response_count;
  logic [4:0]          response_sector_count;
  logic [1:0]          response_take;
  logic [1:0]          response_sector_pop;
  logic                response_sector_push;

  assign response_sector_push = o1_take && (o1_rdata || o1_cont);

  ccb_egress_header_queue #(
    .DATA_WIDTH(HDR_BITS),
    .INFO_WIDTH(3),
    .DEPTH(RESPONSE_DEPTH)
  ) u_response_headers (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .early_push(inval_valid),
    .early_data(inval_header),
    .early_info(3'd0),
    .late_write(o1_valid && o1_rdata),
    .late_push(o1_take && o1_rdata),
    .late_data(o1_header),
    .late_info(popcount4(hdr_mask(o1_header))),
    .pop_count(response_take),
    .head_valid(response_valid),
    .head_data(response_head),
    .head_info(response_head_sectors),
    .next_valid(response_next_valid),
    .next_data(response_next),
    .next_info(response_next_sectors),
    .count(response_count)
  );

  logic [SECTOR_BITS-1:0] response_even;
  logic [SECTOR_BITS-1:0] response_odd;
  logic                   response_head_odd;

  ccb_egress_sector_queue #(
    .DEPTH(RESPONSE_DEPTH)
  ) u_response_sectors (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .write(o1_valid && (o1_rdata || o1_cont)),
    .push(response_sector_push),
    .push_data(o1_beat[SECTOR_BITS-1:0]),
    .pop_count(response_sector_pop),
    .even_data(response_even),
    .odd_data(response_odd),
    .head_odd(response_head_odd),
    .count(response_sector_count)
  );

  // acknowledgment queue
  logic [4:0]      ack_push_valid;
  logic [4:0][8:0] ack_push_entry;
  logic [3:0][8:0] ack_entry;
  logic [4:0]      ack_count;
  logic [2:0]      ack_take;
  logic            iack_room;

  always_comb begin
    for (int k = 0; k < PORT_ACKS; k++) begin
      ack_push_valid[k] = o1_valid && o1_entries && o1_ack_room && o1_header[PORT_ACK_BITS * k + 14];
      ack_push_entry[k] = {LINK_KIND_REQUEST, o1_header[PORT_ACK_BITS * k +: ID_BITS]};
    end
    ack_push_valid[4] = iack_valid && iack_room;
    ack_push_entry[4] = {LINK_KIND_INVAL, iack_id};
  end

  assign iack_ready = iack_room;

  ccb_egress_ack_queue #(
    .DEPTH(ACK_DEPTH)
  ) u_ack_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push_valid(ack_push_valid),
    .push_entry(ack_push_entry),
    .pop_count(ack_take),
    .head_entry(ack_entry),
    .count(ack_count)
  );

  // room, from flops
  // the first beat of an RDATA takes room for all its beats and for four invalidations that the
  // directory may already have issued, and its later beats are held back from resp_free, so that
  // invalidations cannot fill the queue behind an RDATA that is not yet whole and may not leave
  // an l2_iack id needs five ack entries because four may come with an l2_out1 beat
  // entries freed in a cycle count only from the next cycle, to keep the former and the streamer out
  // of these paths
  logic [1:0] cont_pending;
  logic [1:0] cont_pending_next;
  logic [4:0] response_header_free_next;
  logic [4:0] response_sector_free_next;
  logic [4:0] response_free_next;
  logic [4:0] ack_free_next;
  logic [2:0] ack_push_count;
  logic [2:0] group_count;
  logic       group_push;
  logic       group_room;

  assign response_header_free_next = 5'(RESPONSE_DEPTH) - response_count - 5'(inval_valid) - 5'(o1_take && o1_rdata);
  assign response_sector_free_next = 5'(RESPONSE_DEPTH) - response_sector_count - 5'(response_sector_push)
                                   - 5'(cont_pending_next);
  assign response_free_next = response_header_free_next < response_sector_free_next ? response_header_free_next
                                                                                    : response_sector_free_next;
  assign ack_push_count = 3'(popcount4(ack_push_valid[3:0])) + 3'(ack_push_valid[4]);
  assign ack_free_next = 5'(ACK_DEPTH) - ack_count - 5'(ack_push_count);

  always_comb begin
    cont_pending_next = cont_pending;
    if (o1_take && o1_rdata)
      cont_pending_next = o1_later_beats;
    else if (o1_take && o1_cont && cont_pending != 2'd0)
      cont_pending_next = cont_pending - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cont_pending <= '0;
      resp_free <= '0;
      rdata_room <= '0;
      o1_ack_room <= 1'b0;
      iack_room <= 1'b0;
      request_room <= 1'b0;
      group_room <= 1'b0;
    end else begin
      cont_pending <= cont_pending_next;
      resp_free <= 6'(response_free_next);
      for (int k = 0; k < 4; k++)
        rdata_room[k] <= response_free_next >= 5'(k + 5);
      o1_ack_room <= ack_free_next >= 5'd4;
      iack_room <= ack_free_next >= 5'd5;
      request_room <= request_count + 4'(rq_push) < 4'(REQUEST_DEPTH)
                   && request_sector_count + 4'(rq_push && rq_sector) < 4'(REQUEST_DEPTH);
      group_room <= group_count + 3'(group_push) < 3'(GROUP_DEPTH);
    end
  end

  // group former
  logic [127:0]          formed_header_slot;
  logic [2:0]            formed_a_sectors;
  logic                  formed_a_class;
  logic [2:0]            formed_b_sectors;
  logic                  formed_b_class;
  logic [3:0]            formed_sectors;
  logic                  formed_first_class;
  logic                  formed_second_class;
  logic [1:0]            formed_request_only;
  logic [1:0]            formed_inval_count;
  logic                  formed_has_ack;
  logic                  former_busy;
  logic                  credits_owed;
  logic [2:0]            ack_pending;

  ccb_egress_former u_former (
    .clk(clk),
    .rst(rst),
    .enable(link_up),
    .room(group_room),
    .request_valid(request_valid),
    .request_header(request_head),
    .request_data(request_head_data),
    .request_next_valid(request_next_valid),
    .request_next_header(request_next),
    .request_next_data(request_next_data),
    .response_valid(response_valid || inval_valid),
    .response_header(response_valid ? response_head : inval_header),
    .response_sectors(response_valid ? response_head_sectors : 3'd0),
    .response_next_valid(response_next_valid),
    .response_next_header(response_next),
    .response_next_sectors(response_next_sectors),
    .response_sector_pushed(response_sector_push),
    .ack_count(ack_count),
    .ack_entry(ack_entry),
    .credit_load(credit_load),
    .load_request_credits(far_init_req_credits),
    .load_response_credits(far_init_resp_credits),
    .credit_valid(far_credit_valid),
    .request_credit_inc(far_req_credit_inc),
    .response_credit_inc(far_resp_credit_inc),
    .credits_owed(credits_owed),
    .ack_pending(ack_pending != 3'd0),
    .reply_owed(reply_owed),
    .group_valid(group_push),
    .group_header_slot(formed_header_slot),
    .group_a_sectors(formed_a_sectors),
    .group_a_class(formed_a_class),
    .group_b_sectors(formed_b_sectors),
    .group_b_class(formed_b_class),
    .group_sectors(formed_sectors),
    .group_first_class(formed_first_class),
    .group_second_class(formed_second_class),
    .group_request_only(formed_request_only),
    .group_inval_count(formed_inval_count),
    .group_has_ack(formed_has_ack),
    .request_take(request_take),
    .response_take(response_take),
    .ack_take(ack_take),
    .busy(former_busy)
  );

  // ACK headers formed and not yet placed
  always_ff @(posedge clk) begin
    if (rst)
      ack_pending <= '0;
    else
      ack_pending <= ack_pending + 3'(group_push && formed_has_ack) - 3'(ack_placed);
  end

  // formed groups
  logic [1:0][SLOT_BITS-1:0]  group_header_slot;
  logic [1:0][GROUP_INFO-1:0] group_info;
  logic                       group_head_valid;
  logic                       group_next_valid;
  logic [1:0]                 group_take;

  ccb_egress_header_queue #(
    .DATA_WIDTH(SLOT_BITS),
    .INFO_WIDTH(GROUP_INFO),
    .DEPTH(GROUP_DEPTH)
  ) u_groups (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .early_push(1'b0),
    .early_data('0),
    .early_info('0),
    .late_write(1'b1),
    .late_push(group_push),
    .late_data(formed_header_slot),
    .late_info({formed_second_class, formed_first_class, formed_sectors, formed_has_ack, formed_inval_count,
                formed_request_only, formed_b_class, formed_b_sectors, formed_a_class, formed_a_sectors}),
    .pop_count(2'(group_take[0]) + 2'(group_take[1])),
    .head_valid(group_head_valid),
    .head_data(group_header_slot[0]),
    .head_info(group_info[0]),
    .next_valid(group_next_valid),
    .next_data(group_header_slot[1]),
    .next_info(group_info[1]),
    .count(group_count)
  );

  // slot streamer and flit register
  logic streamer_busy;

  ccb_egress_streamer u_streamer (
    .clk(clk),
    .rst(rst),
    .link_enable(link_enable),
    .init_mode(init_mode),
    .init_header(init_header),
    .request_freed(req_freed),
    .response_freed(resp_freed),
    .credits_owed(credits_owed),
    .ack_placed(ack_placed),
    .group_valid({group_next_valid, group_head_valid}),
    .group_header_slot(group_header_slot),
    .group_a_sectors({group_info[1][2:0], group_info[0][2:0]}),
    .group_a_class({group_info[1][3], group_info[0][3]}),
    .group_b_sectors({group_info[1][6:4], group_info[0][6:4]}),
    .group_b_class({group_info[1][7], group_info[0][7]}),
    .group_request_only({group_info[1][9:8], group_info[0][9:8]}),
    .group_inval_count({group_info[1][11:10], group_info[0][11:10]}),
    .group_has_ack({group_info[1][12], group_info[0][12]}),
    .group_sectors({group_info[1][16:13], group_info[0][16:13]}),
    .group_first_class({group_info[1][17], group_info[0][17]}),
    .head_second_class(group_info[0][18]),
    .request_even(request_even),
    .request_odd(request_odd),
    .request_head_odd(request_head_odd),
    .response_even(response_even),
    .response_odd(response_odd),
    .response_head_odd(response_head_odd),
    .group_take(group_take),
    .request_sector_pop(request_sector_pop),
    .response_sector_pop(response_sector_pop),
    .tx_flit(tx_flit),
    .busy(streamer_busy)
  );

  // clock request
  assign wake = rq_valid || o1_valid || inval_valid || iack_valid || far_init_valid || far_credit_valid
             || req_freed != 3'd0 || resp_freed != 3'd0 || init_mode
             || request_count != 4'd0 || request_sector_count != 4'd0
             || response_count != 5'd0 || response_sector_count != 5'd0
             || ack_count != 5'd0 || group_head_valid || former_busy || streamer_busy;

endmodule
