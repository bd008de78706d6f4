module ccb_ingress
  import ccb_pkg::*;
(
  input  logic                 clk_free,
  input  logic                 clk,
  input  logic                 rst,
  output logic                 wake,
  input  logic                 test_enable,
  input  logic                 link_enable,

  // PHY
  input  logic [FLIT_BITS-1:0] rx_flit,

  // request buffer head
  output logic                 in0_valid,
  input  logic                 in0_ready,
  output logic [BEAT_BITS-1:0] in0_beat,
  output logic                 evict_valid,
  input  logic                 evict_ready,
  output logic [ADDR_BITS-1:0] evict_addr,
  output logic [3:0]           evict_mask,

  // response buffer head
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [BEAT_BITS-1:0] rsp_beat,

  // acknowledgments
  output logic [3:0]           req_ack_valid,
  output logic [3:0][7:0]      req_ack_id,
  output logic [3:0]           inv_ack_valid,
  output logic [3:0][7:0]      inv_ack_id,

  // credits
  output logic                 far_init_valid,
  output logic [5:0]           far_init_req_credits,
  output logic [5:0]           far_init_resp_credits,
  output logic                 far_seen,
  output logic                 far_credit_valid,
  output logic [5:0]           far_req_credit_inc,
  output logic [5:0]           far_resp_credit_inc,
  output logic [2:0]           req_freed,
  output logic [2:0]           resp_freed
);

  localparam int BANKS = 5;
  localparam int SOURCES = 2 * SLOTS;
  localparam int OPTIONS = 2 * SLOTS + 2;

  // RX register
  logic                 group_may_continue;
  logic                 rx_enable;
  logic                 rx_clk;
  logic                 rx_valid;
  logic [FLIT_BITS-1:0] rx_data;

  assign rx_enable = link_enable && (rx_flit != '0 || group_may_continue);

  ccb_clock_gate u_rx_gate (
    .clk         (clk_free),
    .enable      (rx_enable),
    .test_enable (test_enable),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk)
    rx_data <= rx_flit;

  always_ff @(posedge clk_free) begin
    if (rst)
      rx_valid <= 1'b0;
    else
      rx_valid <= rx_enable;
  end

  // slot parse
  logic [SOURCES-1:0][BANKS-1:0]   request_rank;
  logic [SOURCES:0]                request_count;
  logic [SOURCES-1:0][BANKS-1:0]   response_rank;
  logic [SOURCES:0]                response_count;
  logic [SOURCES-1:0][OPTIONS-1:0] source_option;
  logic [SOURCES-1:0]              source_cont;
  logic [SLOTS-1:0]                slot_sector;
  logic [SLOTS-1:0]                hold_select;
  logic                            ack_valid;
  logic [HDR_BITS-1:0]             ack_header;

  ccb_ingress_parse #(
    .BANKS (BANKS)
  ) u_parse (
    .clk_free        (clk_free),
    .rst             (rst),
    .link_enable     (link_enable),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .group_may_continue (group_may_continue),
    .request_rank    (request_rank),
    .request_count   (request_count),
    .response_rank   (response_rank),
    .response_count  (response_count),
    .source_option   (source_option),
    .source_cont     (source_cont),
    .slot_sector     (slot_sector),
    .hold_select     (hold_select),
    .ack_valid       (ack_valid),
    .ack_header      (ack_header)
  );

  // positions in the two class buffers
  logic [1:0][BANKS-1:0][SOURCES-1:0] steer_bank_source;
  logic [REQ_ENTRIES-1:0]             request_entry_write;
  logic [3:0]                         request_write_count;
  logic [RESP_ENTRIES-1:0]            response_entry_write;
  logic [3:0]                         response_write_count;

  ccb_ingress_alloc #(
    .ENTRIES (REQ_ENTRIES),
    .BANKS   (BANKS)
  ) u_request_alloc (
    .clk          (clk),
    .rst          (rst),
    .source_rank  (request_rank),
    .source_count (request_count),
    .bank_source  (steer_bank_source[0]),
    .entry_write  (request_entry_write),
    .write_count  (request_write_count)
  );

  ccb_ingress_alloc #(
    .ENTRIES (RESP_ENTRIES),
    .BANKS   (BANKS)
  ) u_response_alloc (
    .clk          (clk),
    .rst          (rst),
    .source_rank  (response_rank),
    .source_count (response_count),
    .bank_source  (steer_bank_source[1]),
    .entry_write  (response_entry_write),
    .write_count  (response_write_count)
  );

  // steering register
  logic                               steer_valid;
  logic [FLIT_BITS-1:0]               steer_data;
  logic [SOURCES-1:0][OPTIONS-1:0]    steer_option;
  logic [SOURCES-1:0]                 steer_cont;
  logic [SLOTS-1:0]                   steer_sector;
  logic [SLOTS-1:0]                   steer_hold;
  logic                               steer_ack;
  logic [HDR_BITS-1:0]                steer_ack_header;

  always_ff @(posedge clk) begin
    steer_data <= rx_data;
    steer_option <= source_option;
    steer_cont <= source_cont;
    steer_sector <= slot_sector;
    steer_ack_header <= ack_header;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
      steer_hold <= '0;
      steer_ack <= 1'b0;
    end else begin
      steer_valid <= rx_valid;
      steer_hold <= hold_select;
      steer_ack <= ack_valid;
    end
  end

  // header slot and half sector held for a group that crosses the flit boundary
  logic [SLOT_BITS-1:0] held_header;
  logic [SLOT_BITS-1:0] held_half;

  always_ff @(posedge clk) begin
    held_half <= steer_data[SLOT_BITS * (SLOTS - 1) +: SLOT_BITS];
    for (int j = 0; j < SLOTS; j++) begin
      if (steer_hold[j])
        held_header <= steer_data[SLOT_BITS * j +: SLOT_BITS];
    end
  end

  // entry contents
  logic [SLOTS-1:0][SLOT_BITS-1:0] slot;
  logic [OPTIONS-1:0][HDR_BITS-1:0] option_header;
  logic [SECTOR_BITS-1:0]          lane_low;
  logic [SECTOR_BITS-1:0]          lane_high;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot[k] = steer_data[SLOT_BITS * k +: SLOT_BITS];
      option_header[2 * k] = slot[k][HDR_BITS-1:0];
      option_header[2 * k + 1] = slot[k][SLOT_BITS-1:HDR_BITS];
    end
    option_header[2 * SLOTS] = held_header[HDR_BITS-1:0];
    option_header[2 * SLOTS + 1] = held_header[SLOT_BITS-1:HDR_BITS];
  end

  // a flit completes at most one sector in slots 0 and 1 and one in slots 2 and 3
  assign lane_low = steer_sector[0] ? {slot[0], held_half} : {slot[1], slot[0]};
  assign lane_high = steer_sector[2] ? {slot[2], slot[1]} : {slot[3], slot[2]};

  logic [1:0][BANKS-1:0][BEAT_BITS-1:0] bank_data;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [OPTIONS-1:0]  option_select;
        logic                cont_select;
        logic                low_select;
        logic                high_select;
        logic [HDR_BITS-1:0] header;

        option_select = '0;
        cont_select = 1'b0;
        for (int i = 0; i < SOURCES; i++) begin
          option_select = option_select | (steer_option[i] & {OPTIONS{steer_bank_source[c][b][i]}});
          cont_select = cont_select | (steer_cont[i] & steer_bank_source[c][b][i]);
        end
        low_select = (steer_bank_source[c][b][0] & steer_sector[0]) | (steer_bank_source[c][b][2] & steer_sector[1]);
        high_select = (steer_bank_source[c][b][4] & steer_sector[2]) | (steer_bank_source[c][b][6] & steer_sector[3]);

        header = {HDR_BITS{cont_select}} & {OP_CONT, 60'b0};
        for (int o = 0; o < OPTIONS; o++)
          header = header | (option_header[o] & {HDR_BITS{option_select[o]}});
        bank_data[c][b] = {header, (lane_low & {SECTOR_BITS{low_select}}) | (lane_high & {SECTOR_BITS{high_select}})};
      end
    end
  end

  // class buffers
  logic                 request_pop;
  logic                 request_valid;
  logic [BEAT_BITS-1:0] request_head;
  logic                 response_pop;

  ccb_ingress_buffer #(
    .ENTRIES (REQ_ENTRIES),
    .BANKS   (BANKS)
  ) u_request_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .bank_data   (bank_data[0]),
    .entry_write (request_entry_write),
    .write_count (request_write_count),
    .pop         (request_pop),
    .head_valid  (request_valid),
    .head_data   (request_head)
  );

  ccb_ingress_buffer #(
    .ENTRIES (RESP_ENTRIES),
    .BANKS   (BANKS)
  ) u_response_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .bank_data   (bank_data[1]),
    .entry_write (response_entry_write),
    .write_count (response_write_count),
    .pop         (response_pop),
    .head_valid  (rsp_valid),
    .head_data   (rsp_beat)
  );

  // request head to l2_in0 or to the directory
  logic head_evict;

  assign head_evict = hdr_op(request_head[BEAT_BITS-1 -: HDR_BITS]) == OP_EVICT;
  assign in0_valid = request_valid && !head_evict;
  assign in0_beat = request_head;
  assign evict_valid = request_valid && head_evict;
  assign evict_addr = hdr_addr(request_head[BEAT_BITS-1 -: HDR_BITS]);
  assign evict_mask = hdr_mask(request_head[BEAT_BITS-1 -: HDR_BITS]);

  assign request_pop = (in0_valid && in0_ready) || (evict_valid && evict_ready);
  assign response_pop = rsp_valid && rsp_ready;

  // freed counts are registered to keep the directory arbiter out of the egress credit path
  always_ff @(posedge clk) begin
    if (rst) begin
      req_freed <= '0;
      resp_freed <= '0;
    end else begin
      req_freed <= {2'b00, request_pop};
      resp_freed <= {2'b00, response_pop};
    end
  end

  // acknowledgment header
  logic init_loaded;
  logic ack_init;

  assign ack_init = steer_ack_header[LINK_INIT_BIT];

  always_comb begin
    for (int k = 0; k < LINK_ACKS; k++) begin
      logic [LINK_ACK_BITS-1:0] entry;
      logic                     present;
      entry = steer_ack_header[LINK_ACK_ENTRY_LSB + LINK_ACK_BITS * k +: LINK_ACK_BITS];
      present = steer_ack && steer_ack_header[LINK_ACK_VALID_LSB + k];
      req_ack_valid[k] = present && entry[8] == LINK_KIND_REQUEST;
      inv_ack_valid[k] = present && entry[8] == LINK_KIND_INVAL;
      req_ack_id[k] = entry[7:0];
      inv_ack_id[k] = entry[7:0];
    end
  end

  assign far_init_valid = steer_ack && ack_init && !init_loaded;
  assign far_init_req_credits = steer_ack_header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS];
  assign far_init_resp_credits = steer_ack_header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS];
  assign far_seen = steer_ack && steer_ack_header[LINK_SEEN_BIT];
  assign far_credit_valid = steer_ack && !ack_init
                         && steer_ack_header[LINK_RESP_CREDIT_LSB +: 2 * CREDIT_BITS] != '0;
  assign far_req_credit_inc = steer_ack_header[LINK_REQ_CREDIT_LSB +: CREDIT_BITS];
  assign far_resp_credit_inc = steer_ack_header[LINK_RESP_CREDIT_LSB +: CREDIT_BITS];

  always_ff @(posedge clk) begin
    if (rst)
      init_loaded <= 1'b0;
    else if (far_init_valid)
      init_loaded <= 1'b1;
  end

  assign wake = rx_valid || steer_valid || request_valid || rsp_valid || req_freed != '0 || resp_freed != '0;

endmodule
