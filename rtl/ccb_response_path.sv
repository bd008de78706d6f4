module ccb_response_path
  import ccb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,
  output logic                              wake,

  // response buffer head from the ingress
  input  logic                              rsp_valid,
  output logic                              rsp_ready,
  input  logic [BEAT_BITS-1:0]              rsp_beat,

  // l2_in1 port register
  output logic                              in1_valid,
  input  logic                              in1_ready,
  output logic [BEAT_BITS-1:0]              in1_beat,
  input  logic                              in1_empty,

  // l2_inval port register
  output logic                              inval_valid,
  input  logic                              inval_ready,
  output logic [47:0]                       inval_data,

  // request tracker
  output logic                              busy,
  output logic                              restore_valid,
  output logic [ID_BITS-1:0]                restore_id,
  input  logic [ID_BITS-1:0]                restore_tag,
  output logic [1:0]                        gather_limit,
  input  logic [1:0]                        gathered_valid,
  input  logic [1:0][PORT_ACK_BITS-1:0]     gathered_entry,
  input  logic [1:0][ID_BITS-1:0]           gathered_id,
  output logic [PORT_ACKS:0]                retire_valid,
  output logic [PORT_ACKS:0][ID_BITS-1:0]   retire_id
);

  logic [HDR_BITS-1:0] rsp_header;
  logic [3:0]          rsp_op;

  assign rsp_header = rsp_beat[BEAT_BITS-1:SECTOR_BITS];
  assign rsp_op = hdr_op(rsp_header);

  // beat held between the response buffer and the port registers
  logic                   hold_valid;
  logic                   hold_first;
  logic                   hold_cont;
  logic                   hold_inval;
  logic [BEAT_BITS-1:0]   hold_beat;
  logic [HDR_BITS-1:0]    hold_header;
  logic                   tag_fresh;
  logic [ID_BITS-1:0]     tag_saved;
  logic [ID_BITS-1:0]     tag;
  logic [ID_BITS-1:0]     rdata_id;
  logic [2:0]             cont_left;
  logic [2:0]             sector_count;

  assign hold_header = hold_beat[BEAT_BITS-1:SECTOR_BITS];
  assign tag = tag_fresh ? restore_tag : tag_saved;
  assign sector_count = popcount4(hdr_mask(hold_header));

  // acknowledgment staging
  logic [PORT_ACKS-1:0]                    stage_valid;
  logic [PORT_ACKS-1:0][PORT_ACK_BITS-1:0] stage_entry;
  logic [PORT_ACKS-1:0][ID_BITS-1:0]       stage_id;
  logic [PORT_ACKS*PORT_ACK_BITS-1:0]      ack_field;

  always_comb begin
    for (int k = 0; k < PORT_ACKS; k++)
      ack_field[k*PORT_ACK_BITS +: PORT_ACK_BITS] = stage_valid[k] ? stage_entry[k] : '0;
  end

  // beat selection
  logic data_beat;
  logic ack_beat;
  logic in1_fire;
  logic first_sent;
  logic cont_sent;
  logic entries_sent;
  logic last_sent;
  logic inval_fire;
  logic hold_leave;
  logic rsp_fire;

  // an ACK beat never splits an RDATA, and it also waits behind an INVAL so
  // that in1_empty can rise and the INVAL is not starved.
  assign data_beat = hold_valid & (hold_first | hold_cont);
  assign ack_beat = ~hold_valid & (cont_left == 3'd0) & (|stage_valid);
  assign in1_valid = data_beat | ack_beat;

  always_comb begin
    if (hold_valid & hold_first)
      in1_beat = {OP_RDATA, tag, hold_header[HDR_ID_LSB-1:0], hold_beat[SECTOR_BITS-1:0]};
    else if (hold_valid & hold_cont)
      in1_beat = {OP_CONT, ack_field, hold_beat[SECTOR_BITS-1:0]};
    else
      in1_beat = {OP_ACK, ack_field, {SECTOR_BITS{1'b0}}};
  end

  assign in1_fire = in1_valid & in1_ready;
  assign first_sent = in1_fire & hold_valid & hold_first;
  assign cont_sent = in1_fire & hold_valid & hold_cont;
  assign entries_sent = in1_fire & ~first_sent;
  assign last_sent = (first_sent & (sector_count <= 3'd1)) | (cont_sent & (cont_left == 3'd1));

  // every earlier RDATA beat has left this stage and the port register
  assign inval_valid = hold_valid & hold_inval & in1_empty;
  assign inval_data = {hdr_id(hold_header), hold_header[HDR_ADDR_LSB+SLICE_BITS +: ADDR_BITS-SLICE_BITS], hdr_mask(hold_header)};
  assign inval_fire = inval_valid & inval_ready;

  assign hold_leave = (data_beat & in1_ready) | inval_fire;
  assign rsp_ready = ~hold_valid | hold_leave;
  assign rsp_fire = rsp_valid & rsp_ready;

  // tag restore, read in the cycle the first beat is taken
  assign restore_valid = rsp_fire & (rsp_op == OP_RDATA);
  assign restore_id = hdr_id(rsp_header);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_cont <= 1'b0;
      hold_inval <= 1'b0;
      tag_fresh <= 1'b0;
      tag_saved <= '0;
      rdata_id <= '0;
      cont_left <= '0;
    end else begin
      if (rsp_fire) begin
        hold_valid <= (rsp_op == OP_RDATA) | (rsp_op == OP_CONT) | (rsp_op == OP_INVAL);
        hold_first <= rsp_op == OP_RDATA;
        hold_cont <= rsp_op == OP_CONT;
        hold_inval <= rsp_op == OP_INVAL;
      end else if (hold_leave) begin
        hold_valid <= 1'b0;
      end

      tag_fresh <= restore_valid;
      if (tag_fresh)
        tag_saved <= restore_tag;
      if (restore_valid)
        rdata_id <= restore_id;

      if (first_sent)
        cont_left <= (sector_count == 3'd0) ? 3'd0 : sector_count - 3'd1;
      else if (cont_sent & (cont_left != 3'd0))
        cont_left <= cont_left - 3'd1;
    end
  end

  // the held beat is clocked through its own gate in place of a hold mux on each of its 320 flops
  logic hold_clk;

  ccb_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (rsp_fire),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_beat <= rsp_beat;

  // staging fill, up to two arrivals into the lowest free slots
  logic [PORT_ACKS-1:0] stage_base;
  logic [PORT_ACKS-1:0] slot_first;
  logic [PORT_ACKS-1:0] slot_second;
  logic [2:0]           stage_count;
  logic [2:0]           stage_room;

  assign stage_base = entries_sent ? '0 : stage_valid;

  always_comb begin
    slot_first = '0;
    slot_second = '0;
    for (int k = PORT_ACKS - 1; k >= 0; k--) begin
      if (!stage_base[k]) begin
        slot_second = slot_first;
        slot_first = '0;
        slot_first[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_entry <= '0;
      stage_id <= '0;
    end else begin
      stage_valid <= stage_base;
      for (int k = 0; k < PORT_ACKS; k++) begin
        if (gathered_valid[0] & slot_first[k]) begin
          stage_valid[k] <= 1'b1;
          stage_entry[k] <= gathered_entry[0];
          stage_id[k] <= gathered_id[0];
        end else if (gathered_valid[1] & (gathered_valid[0] ? slot_second[k] : slot_first[k])) begin
          stage_valid[k] <= 1'b1;
          stage_entry[k] <= gathered_entry[1];
          stage_id[k] <= gathered_id[1];
        end
      end
    end
  end

  // reads already in flight are counted against the room, so a gathered entry
  // always finds a slot even if no beat leaves.
  assign stage_count = {2'b00, stage_valid[0]} + {2'b00, stage_valid[1]} + {2'b00, stage_valid[2]}
                     + {2'b00, stage_valid[3]} + {2'b00, gathered_valid[0]} + {2'b00, gathered_valid[1]};
  assign stage_room = 3'd4 - stage_count;
  assign gather_limit = (stage_room >= 3'd2) ? 2'd2 : stage_room[1:0];

  // entries leave the tracker once in the port register
  always_comb begin
    for (int k = 0; k < PORT_ACKS; k++) begin
      retire_valid[k] = entries_sent & stage_valid[k];
      retire_id[k] = stage_id[k];
    end
    retire_valid[PORT_ACKS] = last_sent;
    retire_id[PORT_ACKS] = rdata_id;
  end

  assign busy = rsp_valid | hold_valid | (|stage_valid);
  assign wake = busy | (|gathered_valid);

endmodule
