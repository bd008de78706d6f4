module ccb_request_path
  import ccb_pkg::*;
#(
  localparam int ENTRY_BITS = 62
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  output logic                   wake,

  // l2_out0 port register
  input  logic                   o0_valid,
  output logic                   o0_ready,
  input  logic [BEAT_BITS-1:0]   o0_beat,
  input  logic                   o0_skid,

  // request tracker
  input  logic                   free_valid,
  input  logic [ID_BITS-1:0]     free_id,
  output logic                   alloc_request,
  output logic                   alloc_valid,
  output logic [ENTRY_BITS-1:0]  alloc_entry,

  // atomic merge
  output logic                   load_valid,
  output logic [HDR_BITS-1:0]    load_header,
  output logic                   reduce_valid,
  input  logic                   reduce_ready,
  output logic [BEAT_BITS-1:0]   reduce_beat,
  output logic                   probe_valid,
  input  logic                   probe_hit,
  input  logic                   merged_valid,
  output logic                   merged_ready,
  input  logic [HDR_BITS-1:0]    merged_header,
  input  logic [COUNT_BITS-1:0]  merged_count,
  input  logic [SECTOR_BITS-1:0] merged_operand,

  // egress request queue
  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [BEAT_BITS-1:0]   rq_beat,
  output logic                   rq_sector,

  // l2_in1 pins, for the READs still outstanding
  input  logic                   in1_valid,
  input  logic                   in1_ready,
  input  logic [HDR_BITS-1:0]    in1_header,
  input  logic                   in1_empty
);

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;

  logic [HDR_BITS-1:0]  head_header;
  logic                 head_tracked;
  logic                 head_ordered;
  logic                 head_reduce;
  logic                 head_evict;
  logic                 head_write;

  assign head_header = head_beat[BEAT_BITS-1:SECTOR_BITS];

  // requests that keep their order behind held reductions of the same sector
  assign head_ordered = head_tracked | head_evict;

  // request queue arbitration between the head and merged reductions
  logic head_go;
  logic merged_go;
  logic pick_merged;
  logic merged_first;
  logic rq_fire;
  logic head_sent;
  logic head_leave;

  // a READ, WRITE or EVICT waits while a merge entry holds one of its sectors
  assign head_go = head_valid & head_ordered & ~probe_hit & (head_evict | free_valid);
  assign merged_go = merged_valid & free_valid;
  assign pick_merged = merged_go & (~head_go | merged_first);
  assign rq_valid = head_go | merged_go;
  assign rq_fire = rq_valid & rq_ready;
  assign merged_ready = rq_fire & pick_merged;
  assign head_sent = rq_fire & ~pick_merged;

  // opcodes that never come on l2_out0 are dropped at the head
  assign head_leave = head_sent | (head_reduce & reduce_ready)
                    | (head_valid & ~head_tracked & ~head_reduce & ~head_evict);
  assign o0_ready = ~head_valid | head_leave;

  // sectors of an EVICT that a READ of the line still fetches stay present at the home
  // (the filter counts the beats between the pins and the head at a completion; a head beat that leaves
  // in that cycle was checked in it, so it counts only if it stays)
  logic       read_sent;
  logic [3:0] evict_mask;
  logic       filter_wake;
  logic       head_stays;

  assign read_sent = head_sent & head_tracked & ~head_write;
  assign head_stays = head_valid & ~head_leave;

  ccb_evict_filter u_evict_filter (
    .clk         (clk),
    .rst         (rst),
    .wake        (filter_wake),
    .head_load   (load_valid),
    .path_beats  (2'(head_stays) + 2'(o0_valid) + 2'(o0_skid)),
    .read_sent   (read_sent),
    .head_header (head_header),
    .evict_mask  (evict_mask),
    .in1_valid   (in1_valid),
    .in1_ready   (in1_ready),
    .in1_header  (in1_header),
    .in1_empty   (in1_empty)
  );

  // the beat is an AND-OR of two selects that are never high together, which
  // maps to one cell per bit, and it is zero in a cycle without rq_valid
  logic                 pick_head;
  logic [BEAT_BITS-1:0] merged_beat;
  logic [BEAT_BITS-1:0] head_out_beat;

  assign pick_head = head_go & ~pick_merged;
  assign merged_beat = {hdr_op(merged_header), free_id, merged_header[HDR_ID_LSB-1:0], merged_operand};

  always_comb begin
    head_out_beat = head_beat;
    head_out_beat[SECTOR_BITS+HDR_ID_LSB +: ID_BITS] = head_evict ? '0 : free_id;
    if (head_evict)
      head_out_beat[SECTOR_BITS+HDR_MASK_LSB +: 4] = evict_mask;
  end

  assign rq_beat = (merged_beat & {BEAT_BITS{pick_merged}}) | (head_out_beat & {BEAT_BITS{pick_head}});
  assign rq_sector = pick_merged | (pick_head & head_write);

  always_comb begin
    if (pick_merged)
      alloc_entry = {hdr_op(merged_header), hdr_id(merged_header), hdr_addr(merged_header),
                     hdr_mask(merged_header), merged_count};
    else
      alloc_entry = {hdr_op(head_header), hdr_id(head_header), hdr_addr(head_header),
                     hdr_mask(head_header), COUNT_BITS'(1)};
  end

  assign alloc_valid = rq_fire & (pick_merged | head_tracked);
  assign alloc_request = (head_valid & head_tracked) | merged_valid;

  assign reduce_valid = head_valid & head_reduce;
  assign reduce_beat = head_beat;

  // the atomic unit matches each beat as it enters the head
  assign load_valid = o0_valid & o0_ready;
  assign load_header = o0_beat[BEAT_BITS-1:SECTOR_BITS];
  assign probe_valid = head_valid & head_ordered;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      merged_first <= 1'b0;
    end else begin
      if (o0_ready)
        head_valid <= o0_valid;
      if (rq_fire)
        merged_first <= ~pick_merged;
    end
  end

  // the head beat is clocked through its own gate in place of a hold mux on each of its 320 flops,
  // and its opcode is decoded as it loads
  logic                 head_clk;
  logic [3:0]           load_op;

  assign load_op = hdr_op(load_header);

  ccb_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= o0_beat;
    head_tracked <= (load_op == OP_READ) | (load_op == OP_WRITE);
    head_reduce <= load_op == OP_REDUCE;
    head_evict <= load_op == OP_EVICT;
    head_write <= load_op == OP_WRITE;
  end

  assign wake = o0_valid | head_valid | merged_valid | filter_wake;

endmodule
