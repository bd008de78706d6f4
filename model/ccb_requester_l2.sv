`timescale 1ns/1ps

module ccb_requester_l2
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;
  import ccb_local_l2::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  output logic                 l2_out0_valid,
  input  logic                 l2_out0_ready,
  output logic [BEAT_BITS-1:0] l2_out0_data,

  input  logic                 l2_in1_valid,
  output logic                 l2_in1_ready,
  input  logic [BEAT_BITS-1:0] l2_in1_data,

  input  logic                 l2_inval_valid,
  output logic                 l2_inval_ready,
  input  logic [47:0]          l2_inval_data,

  output logic                 l2_iack_valid,
  input  logic                 l2_iack_ready,
  output logic [15:0]          l2_iack_data
);

  logic out0_pending = 0;
  logic [BEAT_BITS-1:0] out0_beat = '0;
  logic iack_pending = 0;
  logic [15:0] iack_word = '0;
  logic inval_checked = 0;
  int in1_stall = 0;
  int inval_stall = 0;

  // RDATA in progress on l2_in1
  int rdata_tag = 0;
  int rdata_beat = 0;
  int rdata_beats = 0;

  // last cycle's view of the dut's outputs
  logic in1_waiting = 0;
  logic [BEAT_BITS-1:0] in1_last = '0;
  logic inval_waiting = 0;
  logic [47:0] inval_last = '0;

  function automatic void take_acks(input logic [HDR_BITS-1:0] header, input bit in_cont);
    for (int entry = 0; entry < PORT_ACKS; entry++) begin
      logic [PORT_ACK_BITS-1:0] value;
      value = header[PORT_ACK_BITS*entry +: PORT_ACK_BITS];
      if (!value[14])
        continue;
      dut_ack_received(value[7:0], int'(value[13:8]), in_cont);
      close_reduce_stream(int'(value[7:0]), reduce_queued[value[7:0]]);
    end
  endfunction

  function automatic void install(input int tag, input int beat, input sector_t data);
    int sector;
    line_t line;
    cached_t entry;
    line = tag_line[tag];
    sector = beat_sector(tag_mask[tag], beat);
    if (data != read_expect[tag][beat])
      fail($sformatf("l2_in1 RDATA tag %0d line %s sector %0d carries other data than the far die sent", tag, line_name(line), sector));
    if (far_version_of(line, sector) != read_versions[tag][sector])
      fail($sformatf("dut's L2 installs line %s sector %0d after a far write to it was applied", line_name(line), sector));
    entry = '0;
    if (dut_cache.exists(line))
      entry = dut_cache[line];
    entry.valid[sector] = 1;
    entry.data[sector] = data;
    dut_cache[line] = entry;
  endfunction

  function automatic void finish_read(input int tag);
    incomplete_rdata.delete(read_response_sequence[tag]);
    dut_reading[tag_line[tag]] = dut_reading_mask(tag_line[tag]) & ~tag_mask[tag];
    tag_kind[tag] = KIND_FREE;
    tag_issued[tag] = 0;
    read_done_cycle = cycle;
    completed_dut_requests++;
  endfunction

  function automatic void take_in1(input logic [BEAT_BITS-1:0] beat);
    logic [HDR_BITS-1:0] header;
    logic [3:0] op;
    int tag;
    header = beat[BEAT_BITS-1 -: HDR_BITS];
    op = hdr_op(header);
    in1_beats++;
    if (rdata_beats > 0) begin
      if (op != OP_CONT) begin
        fail($sformatf("RDATA of tag %0d interrupted on l2_in1 by a beat with opcode %0d", rdata_tag, op));
        rdata_beats = 0;
        return;
      end
      install(rdata_tag, rdata_beat, beat[SECTOR_BITS-1:0]);
      take_acks(header, 1);
      rdata_beat++;
      if (rdata_beat == rdata_beats) begin
        finish_read(rdata_tag);
        rdata_beats = 0;
      end
      return;
    end
    case (op)
      OP_RDATA: begin
        tag = hdr_id(header);
        if (tag_kind[tag] != KIND_READ || hdr_addr(header) != tag_line[tag] || hdr_mask(header) != tag_mask[tag]) begin
          fail($sformatf("l2_in1 RDATA %016h does not answer a READ of the L2", header));
          return;
        end
        if (!read_expect_valid[tag]) begin
          fail($sformatf("l2_in1 RDATA tag %0d before the far die answered it", tag));
          return;
        end
        if (hdr_aux(header) != 8'd0)
          fail($sformatf("l2_in1 RDATA %016h has aux bits set", header));
        rdata_tag = tag;
        rdata_beat = 0;
        rdata_beats = sector_count(tag_mask[tag]);
        install(tag, 0, beat[SECTOR_BITS-1:0]);
        rdata_beat = 1;
        if (rdata_beats == 1) begin
          finish_read(tag);
          rdata_beats = 0;
        end
      end
      OP_ACK: begin
        in1_ack_beats++;
        take_acks(header, 0);
      end
      OP_CONT: fail("CONT beat on l2_in1 outside an RDATA");
      default: fail($sformatf("l2_in1 beat with opcode %0d", op));
    endcase
  endfunction

  function automatic void take_inval(input logic [47:0] payload);
    line_t line;
    line = line_of({payload[39:4], 4'd0});
    if (far_invals.size() > 0)
      void'(far_invals.pop_front());
    if (dut_cache.exists(line))
      dut_cache[line].valid &= ~payload[3:0];
    iack_queue.push_back(payload[47:40]);
  endfunction

  always @(negedge clk) begin
    if (!reset_n) begin
      reset();
      out0_pending = 0;
      iack_pending = 0;
      inval_checked = 0;
      rdata_beats = 0;
      in1_waiting = 0;
      inval_waiting = 0;
      in1_stall = 0;
      inval_stall = 0;
      l2_out0_valid = 0;
      l2_out0_data = '0;
      l2_in1_ready = 0;
      l2_inval_ready = 0;
      l2_iack_valid = 0;
      l2_iack_data = '0;
    end else begin

      // requests
      generate_requests();
      if (!out0_pending && issue_queue.size() > 0 && issue_queue[0].due <= cycle) begin
        out0_beat = issue_queue.pop_front().beat;
        out0_pending = 1;
      end
      l2_out0_valid = out0_pending;
      l2_out0_data = out0_pending ? out0_beat : '0;
      if (out0_pending && l2_out0_ready) begin
        if (trace)
          note($sformatf("l2_out0 %016h", out0_beat[BEAT_BITS-1 -: HDR_BITS]));
        dut_request_issued(out0_beat[BEAT_BITS-1 -: HDR_BITS], out0_beat[SECTOR_BITS-1:0]);
        if (hdr_op(out0_beat[BEAT_BITS-1 -: HDR_BITS]) == OP_REDUCE)
          reduce_queued[hdr_id(out0_beat[BEAT_BITS-1 -: HDR_BITS])]--;
        out0_pending = 0;
      end

      // responses
      if (in1_waiting && (!l2_in1_valid || l2_in1_data != in1_last))
        fail("l2_in1 dropped valid or changed its data before the transfer");
      l2_in1_ready = next_ready(in1_stall, in1_ready_percent);
      if (l2_in1_valid && l2_in1_ready) begin
        if (trace)
          note($sformatf("l2_in1 %016h", l2_in1_data[BEAT_BITS-1 -: HDR_BITS]));
        take_in1(l2_in1_data);
      end
      in1_waiting = l2_in1_valid && !l2_in1_ready;
      in1_last = l2_in1_data;

      // invalidations
      if (inval_waiting && (!l2_inval_valid || l2_inval_data != inval_last))
        fail("l2_inval dropped valid or changed its data before the transfer");
      l2_inval_ready = next_ready(inval_stall, inval_ready_percent);
      if (l2_inval_valid && !inval_checked) begin
        inval_presented(l2_inval_data);
        inval_checked = 1;
      end
      if (l2_inval_valid && l2_inval_ready) begin
        if (trace)
          note($sformatf("l2_inval %012h", l2_inval_data));
        take_inval(l2_inval_data);
        inval_checked = 0;
      end
      inval_waiting = l2_inval_valid && !l2_inval_ready;
      inval_last = l2_inval_data;

      // acknowledgments of invalidations
      if (!iack_pending && iack_queue.size() > 0) begin
        iack_word = {8'($urandom), iack_queue.pop_front()};
        iack_pending = 1;
      end
      l2_iack_valid = iack_pending;
      l2_iack_data = iack_word;
      if (iack_pending && l2_iack_ready)
        iack_pending = 0;
    end
  end

endmodule
