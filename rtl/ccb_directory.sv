module ccb_directory
  import ccb_pkg::*;
(
  input  logic                   clk_front,
  input  logic [DIR_BANKS-1:0]   clk_bank,
  input  logic                   rst,
  output logic                   wake_front,
  output logic [DIR_BANKS-1:0]   wake_bank,

  input  logic                   notify_valid,
  output logic                   notify_ready,
  input  logic [47:0]            notify_data,

  input  logic                   rdata_valid,
  output logic                   rdata_ready,
  // the slice bits (3:0) are the same for every line of this slice
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]   rdata_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]             rdata_mask,

  input  logic                   evict_valid,
  output logic                   evict_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]   evict_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]             evict_mask,

  input  logic [5:0]             resp_free,
  input  logic [5:0]             inv_free,
  input  logic                   inval_pending,

  output logic                   alloc_valid,
  output logic [35:0]            alloc_line,
  output logic [3:0]             alloc_mask,
  output logic [ID_BITS-1:0]     alloc_tag,
  output logic                   alloc_victim,
  output logic                   alloc_send_inval,
  output logic                   alloc_parity,

  input  logic                   inject_parity,
  output logic                   inject_done,
  output logic                   clear_done,
  output logic                   parity_seen
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // the line is address bits 39:4, so bank, set and tag sit at fixed offsets within it.
  localparam int LINE_BANK_LSB = BANK_LSB - SLICE_BITS;
  localparam int LINE_SET_LSB = SET_LSB - SLICE_BITS;
  localparam int LINE_TAG_LSB = TAG_LSB - SLICE_BITS;

  typedef struct packed {
    logic                notify;
    logic                evict;
    logic [35:0]         line;
    logic [3:0]          mask;
    logic [ID_BITS-1:0]  tag;
  } operation_t;

  // clear after reset
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk_front) begin
    if (rst) begin
      clear_set <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_set <= clear_set + 1'b1;
      if (&clear_set)
        clear_done <= 1'b1;
    end
  end

  // round-robin over notify, presence set and presence clear
  logic [2:0]  request;
  logic [2:0]  grant;
  logic [1:0]  first_source;
  logic        accept_enable;
  logic        accept;
  operation_t  incoming;

  assign request = {evict_valid, rdata_valid, notify_valid};

  always_comb begin
    case (first_source)
      2'd1:    grant = request[1] ? 3'b010 : (request[2] ? 3'b100 : (request[0] ? 3'b001 : 3'b000));
      2'd2:    grant = request[2] ? 3'b100 : (request[0] ? 3'b001 : (request[1] ? 3'b010 : 3'b000));
      default: grant = request[0] ? 3'b001 : (request[1] ? 3'b010 : (request[2] ? 3'b100 : 3'b000));
    endcase
  end

  logic queue_full;

  assign accept_enable = clear_done & ~queue_full;
  assign accept = accept_enable & |request;
  assign notify_ready = accept_enable & grant[0];
  assign rdata_ready = accept_enable & grant[1];
  assign evict_ready = accept_enable & grant[2];

  always_ff @(posedge clk_front) begin
    if (rst)
      first_source <= 2'd0;
    else if (accept)
      first_source <= grant[0] ? 2'd1 : (grant[1] ? 2'd2 : 2'd0);
  end

  always_comb begin
    incoming = '0;
    if (grant[0]) begin
      incoming.notify = 1'b1;
      incoming.line = notify_data[39:4];
      incoming.mask = notify_data[3:0];
      incoming.tag = notify_data[47:40];
    end else if (grant[1]) begin
      incoming.line = rdata_addr[ADDR_BITS-1:SLICE_BITS];
      incoming.mask = rdata_mask;
    end else begin
      incoming.evict = 1'b1;
      incoming.line = evict_addr[ADDR_BITS-1:SLICE_BITS];
      incoming.mask = evict_mask;
    end
  end

  // operation queue
  operation_t                queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]   queue_head;
  logic [POINTER_BITS-1:0]   queue_tail;
  logic [POINTER_BITS:0]     queue_count;
  logic                      queue_empty;
  logic                      push;
  logic                      pop;
  operation_t                head;
  operation_t                queued;
  logic                      head_valid;
  logic [BANK_BITS-1:0]      head_bank;
  logic [DIR_BANKS-1:0]      write_busy;
  logic                      issue;

  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH);

  // an operation accepted into an empty queue goes straight to D0 when its bank is free.
  assign queued = queue[queue_head];
  assign head = queue_empty ? incoming : queued;
  assign head_valid = ~queue_empty | accept;
  assign head_bank = head.line[LINE_BANK_LSB +: BANK_BITS];

  // operations in D1 and D2 may each still take a tracker entry and a response-queue entry, and an invalidation
  // leaving the tracker is not yet counted in resp_free, so issue waits for room beyond all of them.
  logic       d1_issued;
  logic       d2_issued;
  logic [1:0] in_flight;
  logic       inv_room;
  logic       resp_room;

  assign in_flight = 2'(d1_issued) + 2'(d2_issued);
  assign inv_room = inv_free > 6'(in_flight);
  assign resp_room = resp_free > 6'(in_flight) + 6'(inval_pending);
  assign issue = head_valid & resp_room & inv_room & ~write_busy[head_bank];

  always_ff @(posedge clk_front) begin
    if (rst) begin
      d1_issued <= 1'b0;
      d2_issued <= 1'b0;
    end else begin
      d1_issued <= issue;
      d2_issued <= d1_issued;
    end
  end
  assign push = accept & ~(queue_empty & issue);
  assign pop = issue & ~queue_empty;

  always_ff @(posedge clk_front) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 1'b1;
      if (pop)
        queue_head <= queue_head + 1'b1;
      if (push & ~pop)
        queue_count <= queue_count + 1'b1;
      else if (pop & ~push)
        queue_count <= queue_count - 1'b1;
    end
  end

  // every accepted operation is written at the tail and counted only on push, so the write leaves out the issue
  always_ff @(posedge clk_front) begin
    if (accept)
      queue[queue_tail] <= incoming;
  end

  // lookup stages, shared by the banks because at most one operation issues in each cycle. They load in every
  // cycle, and each bank reads them only under its own stage valid bits.
  operation_t                d1_operation;
  logic                      d1_tag_parity;
  logic [35:0]               d2_line;
  logic [ID_BITS-1:0]        d2_tag;
  logic                      same_set;

  always_ff @(posedge clk_front) begin
    d1_operation <= head;
    d1_tag_parity <= ^head.line[LINE_TAG_LSB +: DIR_TAG_BITS];
    d2_line <= d1_operation.line;
    d2_tag <= d1_operation.tag;
  end

  // the set of D1 is compared with each source before the grant select, which comes late from the ingress head
  logic [SET_BITS-1:0]       d1_set;
  logic                      same_incoming;

  assign d1_set = d1_operation.line[LINE_SET_LSB +: SET_BITS];

  always_comb begin
    if (grant[0])
      same_incoming = notify_data[SET_LSB +: SET_BITS] == d1_set;
    else if (grant[1])
      same_incoming = rdata_addr[SET_LSB +: SET_BITS] == d1_set;
    else
      same_incoming = evict_addr[SET_LSB +: SET_BITS] == d1_set;
  end

  assign same_set = queue_empty ? same_incoming : queued.line[LINE_SET_LSB +: SET_BITS] == d1_set;

  // banks
  logic [DIR_BANKS-1:0]      bank_busy;
  logic [DIR_BANKS-1:0]      bank_inject_done;
  logic [DIR_BANKS-1:0]      bank_parity_seen;
  logic [DIR_BANKS-1:0]      bank_alloc_valid;
  logic [DIR_BANKS-1:0]      bank_alloc_victim;
  logic [DIR_TAG_BITS-1:0]   bank_alloc_victim_tag [DIR_BANKS];
  logic [3:0]                bank_alloc_mask [DIR_BANKS];
  logic [DIR_BANKS-1:0]      bank_alloc_parity;

  for (genvar b = 0; b < DIR_BANKS; b++) begin : g_bank
    ccb_dir_bank u_bank (
      .clk              (clk_bank[b]),
      .rst              (rst),
      .clearing         (~clear_done),
      .clear_set        (clear_set),
      .issue            (issue & (head_bank == BANK_BITS'(b))),
      .issue_set        (head.line[LINE_SET_LSB +: SET_BITS]),
      .write_busy       (write_busy[b]),
      .busy             (bank_busy[b]),
      .d1_notify        (d1_operation.notify),
      .d1_evict         (d1_operation.evict),
      .d1_tag           (d1_operation.line[LINE_TAG_LSB +: DIR_TAG_BITS]),
      .d1_tag_parity    (d1_tag_parity),
      .d1_mask          (d1_operation.mask),
      .same_set         (same_set),
      .d2_set           (d2_line[LINE_SET_LSB +: SET_BITS]),
      .inject_parity    (inject_parity),
      .inject_done      (bank_inject_done[b]),
      .parity_seen      (bank_parity_seen[b]),
      .alloc_valid      (bank_alloc_valid[b]),
      .alloc_victim     (bank_alloc_victim[b]),
      .alloc_victim_tag (bank_alloc_victim_tag[b]),
      .alloc_mask       (bank_alloc_mask[b]),
      .alloc_parity     (bank_alloc_parity[b])
    );
  end

  // tracker entry from the bank in D2
  logic [DIR_TAG_BITS-1:0] victim_tag;

  always_comb begin
    victim_tag = '0;
    alloc_mask = '0;
    for (int b = 0; b < DIR_BANKS; b++) begin
      victim_tag = victim_tag | ({DIR_TAG_BITS{bank_alloc_valid[b] & bank_alloc_victim[b]}} & bank_alloc_victim_tag[b]);
      alloc_mask = alloc_mask | ({4{bank_alloc_valid[b]}} & bank_alloc_mask[b]);
    end
  end

  assign alloc_valid = |bank_alloc_valid;
  assign alloc_victim = |(bank_alloc_valid & bank_alloc_victim);
  assign alloc_line = {alloc_victim ? victim_tag : d2_line[LINE_TAG_LSB +: DIR_TAG_BITS], d2_line[LINE_TAG_LSB-1:0]};
  assign alloc_tag = d2_tag;
  assign alloc_send_inval = |alloc_mask;
  assign alloc_parity = |(bank_alloc_valid & bank_alloc_parity);
  assign inject_done = |bank_inject_done;
  assign parity_seen = |bank_parity_seen;

  // clock enables
  assign wake_front = ~clear_done | ~queue_empty | |request | |bank_busy;

  for (genvar b = 0; b < DIR_BANKS; b++) begin : g_wake
    assign wake_bank[b] = ~clear_done
                        | bank_busy[b]
                        | (~queue_empty & (queued.line[LINE_BANK_LSB +: BANK_BITS] == BANK_BITS'(b)))
                        | (notify_valid & (notify_data[BANK_LSB +: BANK_BITS] == BANK_BITS'(b)))
                        | (rdata_valid & (rdata_addr[BANK_LSB +: BANK_BITS] == BANK_BITS'(b)))
                        | (evict_valid & (evict_addr[BANK_LSB +: BANK_BITS] == BANK_BITS'(b)));
  end

  // assertions
  always_ff @(posedge clk_front) begin
    if (!rst) begin
      assert ((bank_alloc_valid & (bank_alloc_valid - 1'b1)) == '0);
      assert (!(push & queue_full));
    end
  end

endmodule
