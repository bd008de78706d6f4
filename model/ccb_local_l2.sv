`timescale 1ns/1ps

package ccb_local_l2;
  import ccb_pkg::*;
  import ccb_tb_pkg::*;
  import ccb_model::*;

  typedef struct packed {
    logic [BEAT_BITS-1:0] beat;
    longint unsigned due;
  } issue_t;

  typedef struct packed {
    logic [7:0] id;
    line_t line;
    logic [3:0] mask;
    longint unsigned due;
  } read_job_t;

  typedef struct packed {
    logic [7:0] tag;
    line_t line;
    logic [3:0] mask;
    line_data_t data;
    logic inval_known;
    logic expect_inval;
    logic measure;
    longint unsigned due;
  } notify_job_t;

  localparam int QUEUE_LIMIT = 12;

  // requester side
  issue_t issue_queue[$];
  int reduce_queued[256];
  logic [7:0] iack_queue[$];
  int write_credit = 0;
  int read_credit = 0;
  int write_index = 0;
  int read_index = 0;

  // home side
  read_job_t read_jobs[$];
  logic [7:0] ack_jobs[$];
  longint unsigned oldest_ack = 0;
  notify_job_t notify_queue[$];
  bit notify_tag_busy[256];

  function automatic void reset();
    issue_queue.delete();
    for (int index = 0; index < 256; index++) begin
      reduce_queued[index] = 0;
      notify_tag_busy[index] = 0;
    end
    iack_queue.delete();
    read_jobs.delete();
    ack_jobs.delete();
    notify_queue.delete();
    write_credit = 0;
    read_credit = 0;
  endfunction

  function automatic int tags_in_use();
    int count;
    count = 0;
    for (int index = 0; index < 256; index++)
      if (tag_kind[index] != KIND_FREE)
        count++;
    return count;
  endfunction

  function automatic int notifies_in_flight();
    int count;
    count = 0;
    for (int index = 0; index < 256; index++)
      if (notify_tag_busy[index])
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return tags_in_use() == 0 && issue_queue.size() == 0 && iack_queue.size() == 0 && read_jobs.size() == 0 &&
           ack_jobs.size() == 0 && notify_queue.size() == 0 && notifies_in_flight() == 0;
  endfunction

  // Long stalls come on top of the random toggling, so a port also sees ready held low for up to 200 cycles.
  function automatic logic next_ready(ref int stall_left, input int percent);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if ($urandom_range(0, 999) < stall_percent) begin
      stall_left = $urandom_range(20, 200);
      return 1'b0;
    end
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic void queue_beat(input logic [HDR_BITS-1:0] header, input sector_t data, input int delay);
    issue_t item;
    item.beat = {header, data};
    item.due = cycle + delay;
    issue_queue.push_back(item);
  endfunction

  // requests for far home lines

  function automatic bit read(input line_t line, input logic [3:0] mask, input int delay = 0);
    int tag;
    tag = free_tag();
    if (tag < 0 || mask == 4'b0000)
      return 0;
    tag_kind[tag] = KIND_READ;
    tag_issued[tag] = 0;
    tag_line[tag] = line;
    tag_mask[tag] = mask;
    read_expect_valid[tag] = 0;
    dut_reading[line] = dut_reading_mask(line) | mask;
    queue_beat(make_header(OP_READ, 8'(tag), line, mask, 8'd0), random_sector(), delay);
    return 1;
  endfunction

  function automatic bit write(input line_t line, input int sector, input sector_t data, input int delay = 0);
    int tag;
    tag = free_tag();
    if (tag < 0)
      return 0;
    tag_kind[tag] = KIND_WRITE;
    tag_line[tag] = line;
    tag_mask[tag] = 4'(1 << sector);
    tag_far_acked[tag] = 0;
    if (dut_cache.exists(line))
      if (dut_cache[line].valid[sector])
        dut_cache[line].data[sector] = data;
    queue_beat(make_header(OP_WRITE, 8'(tag), line, 4'(1 << sector), 8'd0), data, delay);
    return 1;
  endfunction

  // choice: -1 continues the open stream of this sector and operator, -2 opens a new one, else that tag
  function automatic int reduce(input line_t line, input int sector, input logic [2:0] operator, input int choice = -1,
                                input int delay = 0);
    int tag;
    tag = (choice >= 0) ? choice : (choice == -1) ? open_reduce_tag(line, sector, operator) : -1;
    if (tag >= 0 && reduce_made[tag] >= 32 && (operator == RED_AND || operator == RED_OR))
      tag = -1;
    if (tag < 0) begin
      tag = free_tag();
      if (tag < 0)
        return -1;
      tag_kind[tag] = KIND_REDUCE;
      tag_line[tag] = line;
      tag_mask[tag] = 4'(1 << sector);
      tag_operator[tag] = operator;
      reduce_cycles.delete(8'(tag));
      reduce_made[tag] = 0;
      reduce_issued[tag] = 0;
      reduce_last[tag] = '0;
    end
    reduce_queued[tag]++;
    queue_beat(make_header(OP_REDUCE, 8'(tag), line, 4'(1 << sector), {5'd0, operator}), next_operand(tag), delay);
    return tag;
  endfunction

  function automatic void evict(input line_t line, input logic [3:0] mask, input int delay = 0);
    if (dut_cache.exists(line))
      dut_cache[line].valid &= ~mask;
    queue_beat(make_header(OP_EVICT, 8'($urandom), line, mask, 8'd0), random_sector(), delay);
  endfunction

  function automatic logic [3:0] readable(input line_t line);
    return ~(dut_holds(line) | dut_reading_mask(line));
  endfunction

  function automatic void generate_requests();
    line_t line;
    int pick;

    if (paced && !stop_traffic) begin
      if (write_credit < 2000)
        write_credit += paced_write_rate;
      if (read_credit < 2000)
        read_credit += paced_read_rate;
      if (issue_queue.size() >= QUEUE_LIMIT || tags_in_use() >= max_dut_requests)
        return;
      if (write_credit >= 1000)
        if (write(sequence_line(1, paced_region + 1, write_index / 4), write_index % 4, random_sector())) begin
          write_credit -= 1000;
          write_index++;
        end
      if (read_credit >= 1000)
        if (read(sequence_line(1, paced_region, read_index), 4'b1111)) begin
          read_credit -= 1000;
          read_index++;
        end
      return;
    end

    if (stop_traffic || far_home_lines.size() == 0 || issue_queue.size() >= QUEUE_LIMIT || tags_in_use() >= max_dut_requests)
      return;
    line = far_home_lines[$urandom_range(0, far_home_lines.size() - 1)];
    pick = $urandom_range(0, 999);
    if (pick < dut_read_per_mille) begin
      logic [3:0] allowed;
      allowed = readable(line);
      if (dut_reread_per_mille > 0)
        if ($urandom_range(0, 999) < dut_reread_per_mille)
          allowed = ~dut_reading_mask(line);
      void'(read(line, random_mask(allowed)));
      return;
    end
    pick -= dut_read_per_mille;
    if (pick < dut_write_per_mille) begin
      logic [3:0] allowed;
      allowed = ~dut_reading_mask(line);
      if (allowed != 4'b0000)
        void'(write(line, random_sector_of(allowed), random_sector()));
      return;
    end
    pick -= dut_write_per_mille;
    if (pick < dut_reduce_per_mille) begin
      logic [3:0] allowed;
      allowed = readable(line);
      if (allowed != 4'b0000) begin
        int sector;
        logic [2:0] operator;
        sector = random_sector_of(allowed);
        operator = 3'($urandom);
        void'(reduce(line, sector, operator, ($urandom_range(0, 99) < reduce_stream_percent) ? -1 : -2));
      end
      return;
    end
    pick -= dut_reduce_per_mille;
    if (pick < dut_evict_per_mille) begin
      logic [3:0] held;
      held = dut_holds(line);
      if (held != 4'b0000)
        evict(line, random_mask(held));
    end
  endfunction

  // writes of the local L2 to its own home lines

  function automatic int free_notify_tag();
    int start;
    start = $urandom_range(0, 255);
    for (int step = 0; step < 256; step++)
      if (!notify_tag_busy[(start + step) % 256])
        return (start + step) % 256;
    return -1;
  endfunction

  // expect_inval: 1 the notify must invalidate, 0 it must not, -1 either
  function automatic bit notify(input line_t line, input logic [3:0] mask, input int expect_inval = -1, input bit measure = 0,
                                input int delay = 0);
    notify_job_t job;
    int tag;
    tag = free_notify_tag();
    if (tag < 0 || mask == 4'b0000)
      return 0;
    notify_tag_busy[tag] = 1;
    job.tag = 8'(tag);
    job.line = line;
    job.mask = mask;
    for (int sector = 0; sector < 4; sector++)
      job.data[sector] = random_sector();
    job.inval_known = expect_inval >= 0;
    job.expect_inval = expect_inval > 0;
    job.measure = measure;
    job.due = cycle + delay;
    notify_queue.push_back(job);
    return 1;
  endfunction

  function automatic void generate_notifies();
    if (stop_traffic || dut_home_lines.size() == 0 || notify_queue.size() >= 4 || notifies_in_flight() >= max_notifies)
      return;
    if ($urandom_range(0, 999) < dut_notify_per_mille)
      void'(notify(dut_home_lines[$urandom_range(0, dut_home_lines.size() - 1)], random_mask(4'b1111)));
  endfunction

endpackage
