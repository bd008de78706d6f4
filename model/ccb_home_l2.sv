`timescale 1ns/1ps

module ccb_home_l2
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;
  import ccb_local_l2::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 l2_in0_valid,
  output logic                 l2_in0_ready,
  input  logic [BEAT_BITS-1:0] l2_in0_data,

  output logic                 l2_out1_valid,
  input  logic                 l2_out1_ready,
  output logic [BEAT_BITS-1:0] l2_out1_data,

  output logic                 l2_wnotify_valid,
  input  logic                 l2_wnotify_ready,
  output logic [47:0]          l2_wnotify_data,

  input  logic                 l2_release_valid,
  output logic                 l2_release_ready,
  input  logic [15:0]          l2_release_data
);

  int in0_stall = 0;
  int release_stall = 0;

  // response port
  logic out1_pending = 0;
  logic [BEAT_BITS-1:0] out1_beat = '0;
  logic rdata_active = 0;
  line_t rdata_line = '0;
  logic [3:0] rdata_mask = '0;
  logic [7:0] rdata_id = '0;
  line_data_t rdata_data = '0;
  int rdata_sent = 0;
  int rdata_beats = 0;
  line_t finished_line = '0;
  longint unsigned finished_cycle = 0;

  // write-notify port
  logic notify_pending = 0;
  notify_job_t notify_job;

  logic in0_waiting = 0;
  logic [BEAT_BITS-1:0] in0_last = '0;
  logic release_waiting = 0;
  logic [15:0] release_last = '0;

  function automatic logic [59:0] ack_field();
    logic [59:0] field;
    field = '0;
    for (int entry = 0; entry < PORT_ACKS; entry++)
      if (ack_jobs.size() > 0 && !hold_home_acks)
        field[PORT_ACK_BITS*entry +: PORT_ACK_BITS] = {1'b1, 6'd1, ack_jobs.pop_front()};
    if (ack_jobs.size() > 0)
      oldest_ack = cycle;
    return field;
  endfunction

  function automatic void queue_ack(input logic [7:0] id);
    if (ack_jobs.size() == 0)
      oldest_ack = cycle;
    ack_jobs.push_back(id);
  endfunction

  function automatic void take_request(input logic [BEAT_BITS-1:0] beat);
    logic [HDR_BITS-1:0] header;
    line_t line;
    int sector;
    line_data_t memory;
    read_job_t job;
    header = beat[BEAT_BITS-1 -: HDR_BITS];
    home_received_request(beat);
    line = hdr_addr(header);
    sector = lowest_sector(hdr_mask(header));
    case (hdr_op(header))
      OP_READ: begin
        job.id = hdr_id(header);
        job.line = line;
        job.mask = hdr_mask(header);
        job.due = cycle + home_read_delay;
        read_jobs.push_back(job);
      end
      OP_WRITE, OP_REDUCE: begin
        memory = dut_memory_line(line);
        if (hdr_op(header) == OP_WRITE)
          memory[sector] = beat[SECTOR_BITS-1:0];
        else
          memory[sector] = reduce_sector(hdr_aux(header)[2:0], memory[sector], beat[SECTOR_BITS-1:0]);
        dut_memory[line] = memory;
        queue_ack(hdr_id(header));
      end
      default: ;
    endcase
  endfunction

  // a far read may start once no notify of its line is outstanding or presented
  function automatic int eligible_read();
    foreach (read_jobs[index]) begin
      if (read_jobs[index].due > cycle)
        continue;
      if (hold_home_reads && read_jobs[index].line == held_read_line)
        continue;
      if (notify_outstanding(read_jobs[index].line))
        continue;
      if (notify_pending && notify_job.line == read_jobs[index].line)
        continue;
      return index;
    end
    return -1;
  endfunction

  // a notify may be presented once no read data of its line is on l2_out1; one line's notifies stay in order
  function automatic int eligible_notify();
    foreach (notify_queue[index]) begin
      bit earlier;
      earlier = 0;
      if (notify_queue[index].due > cycle)
        continue;
      for (int prior = 0; prior < index; prior++)
        if (notify_queue[prior].line == notify_queue[index].line)
          earlier = 1;
      if (earlier)
        continue;
      if (rdata_active && rdata_line == notify_queue[index].line)
        continue;
      if (finished_cycle == cycle && finished_line == notify_queue[index].line)
        continue;
      return index;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (!reset_n) begin
      out1_pending = 0;
      rdata_active = 0;
      notify_pending = 0;
      in0_waiting = 0;
      release_waiting = 0;
      in0_stall = 0;
      release_stall = 0;
      l2_in0_ready = 0;
      l2_out1_valid = 0;
      l2_out1_data = '0;
      l2_wnotify_valid = 0;
      l2_wnotify_data = '0;
      l2_release_ready = 0;
    end else begin

      // far requests
      if (in0_waiting && (!l2_in0_valid || l2_in0_data != in0_last))
        fail("l2_in0 dropped valid or changed its data before the transfer");
      l2_in0_ready = next_ready(in0_stall, in0_ready_percent);
      if (l2_in0_valid && l2_in0_ready) begin
        if (trace)
          note($sformatf("l2_in0 %016h", l2_in0_data[BEAT_BITS-1 -: HDR_BITS]));
        take_request(l2_in0_data);
      end
      in0_waiting = l2_in0_valid && !l2_in0_ready;
      in0_last = l2_in0_data;

      // responses: read data, acknowledgments riding in its CONT beats, or ACK beats
      if (!out1_pending) begin
        if (rdata_active && rdata_sent > 0) begin
          out1_beat = {OP_CONT, ack_field(), rdata_data[rdata_sent]};
          out1_pending = 1;
        end else begin
          int index;
          index = eligible_read();
          if (index >= 0) begin
            read_job_t job;
            line_data_t memory;
            job = read_jobs[index];
            read_jobs.delete(index);
            assert (!notify_outstanding(job.line) && !(notify_pending && notify_job.line == job.line))
            else fail($sformatf("home L2 presents read data of line %s while a write-notify of it is outstanding", line_name(job.line)));
            memory = dut_memory_line(job.line);
            rdata_data = '0;
            for (int beat = 0; beat < sector_count(job.mask); beat++)
              rdata_data[beat] = memory[beat_sector(job.mask, beat)];
            rdata_active = 1;
            rdata_line = job.line;
            rdata_mask = job.mask;
            rdata_id = job.id;
            rdata_sent = 0;
            rdata_beats = sector_count(job.mask);
            out1_beat = {make_header(OP_RDATA, job.id, job.line, job.mask, 8'd0), rdata_data[0]};
            out1_pending = 1;
          end else if (!hold_home_acks &&
                       (ack_jobs.size() >= PORT_ACKS || (ack_jobs.size() > 0 && cycle >= oldest_ack + home_ack_wait))) begin
            out1_beat = {OP_ACK, ack_field(), random_sector()};
            out1_pending = 1;
          end
        end
      end
      l2_out1_valid = out1_pending;
      l2_out1_data = out1_pending ? out1_beat : '0;
      if (out1_pending && l2_out1_ready) begin
        if (trace)
          note($sformatf("l2_out1 %016h", out1_beat[BEAT_BITS-1 -: HDR_BITS]));
        out1_pending = 0;
        if (rdata_active) begin
          if (rdata_sent == 0) begin
            home_rdata_handed(int'(rdata_id), rdata_line, rdata_mask, rdata_data);
            if (notify_after_rdata && notify_after_line == rdata_line) begin
              notify_after_count--;
              if (notify_after_count == 0) begin
                notify_after_rdata = 0;
                void'(notify(rdata_line, notify_after_mask, 1));
              end
            end
          end
          rdata_sent++;
          if (rdata_sent == rdata_beats) begin
            rdata_active = 0;
            finished_line = rdata_line;
            finished_cycle = cycle;
          end
        end
      end

      // local writes
      generate_notifies();
      if (!notify_pending) begin
        int index;
        index = eligible_notify();
        if (index >= 0) begin
          notify_job = notify_queue[index];
          notify_queue.delete(index);
          notify_pending = 1;
        end
      end
      l2_wnotify_valid = notify_pending;
      l2_wnotify_data = notify_pending ? {notify_job.tag, notify_job.line[39:4], notify_job.mask} : '0;
      if (notify_pending && l2_wnotify_ready) begin
        if (trace)
          note($sformatf("l2_wnotify %012h", l2_wnotify_data));
        assert (!(rdata_active && rdata_line == notify_job.line) && !(finished_cycle == cycle && finished_line == notify_job.line))
        else fail($sformatf("home L2 notifies a write of line %s before its read data completed on l2_out1", line_name(notify_job.line)));
        notify_handshake(notify_job.tag, notify_job.line, notify_job.mask, notify_job.data, notify_job.inval_known,
                         notify_job.expect_inval, notify_job.measure);
        notify_pending = 0;
      end

      // releases
      if (release_waiting && (!l2_release_valid || l2_release_data != release_last))
        fail("l2_release dropped valid or changed its data before the transfer");
      l2_release_ready = next_ready(release_stall, release_ready_percent);
      if (l2_release_valid)
        release_presented(l2_release_data);
      if (l2_release_valid && l2_release_ready) begin
        if (trace)
          note($sformatf("l2_release %04h", l2_release_data));
        release_handshake(l2_release_data[7:0]);
        notify_tag_busy[l2_release_data[7:0]] = 0;
      end
      release_waiting = l2_release_valid && !l2_release_ready;
      release_last = l2_release_data;
    end
  end

endmodule
