module ccb_inv_tracker
  import ccb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  output logic                             wake,

  input  logic                             alloc_valid,
  input  logic [35:0]                      alloc_line,
  input  logic [3:0]                       alloc_mask,
  input  logic [ID_BITS-1:0]               alloc_tag,
  input  logic                             alloc_victim,
  input  logic                             alloc_send_inval,
  input  logic                             alloc_parity,
  output logic                             can_take,

  output logic                             inval_valid,
  output logic [HDR_BITS-1:0]              inval_header,

  input  logic [LINK_ACKS-1:0]             ack_valid,
  input  logic [LINK_ACKS-1:0][ID_BITS-1:0] ack_id,

  output logic                             release_valid,
  input  logic                             release_ready,
  output logic [15:0]                      release_data,

  output logic                             full,
  output logic                             inval_sent,
  output logic                             release_sent
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FREE_COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [DEPTH-1:0] lowest_entry(input logic [DEPTH-1:0] entries);
    logic [DEPTH-1:0] below;
    below = entries << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2)
      below = below | (below << shift);
    return entries & ~below;
  endfunction

  // the upper half repeats the entries so that the search wraps round
  function automatic logic [DEPTH-1:0] lowest_from(input logic [DEPTH-1:0] entries, input logic [DEPTH-1:0] start);
    logic [2*DEPTH-1:0] both;
    logic [2*DEPTH-1:0] below;
    both = {entries, entries & start};
    below = both << 1;
    for (int shift = 1; shift < 2 * DEPTH; shift = shift * 2)
      below = below | (below << shift);
    below = both & ~below;
    return below[2*DEPTH-1:DEPTH] | below[DEPTH-1:0];
  endfunction

  // entries
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             outstanding;
  logic [DEPTH-1:0]             victim;
  logic [DEPTH-1:0]             sent;
  logic [DEPTH-1:0]             parity;
  logic [35:0]                  line [DEPTH];
  logic [ID_BITS-1:0]           tag [DEPTH];
  logic [DEPTH-1:0]             wait_mask [DEPTH];

  logic [DEPTH-1:0]             alloc_entry;
  logic [INDEX_BITS-1:0]        alloc_index;
  logic [DEPTH-1:0]             same_line;
  logic [DEPTH-1:0]             acked;
  logic [DEPTH-1:0]             settled;
  logic [DEPTH-1:0]             releasable;
  logic [DEPTH-1:0]             freed;
  logic [DEPTH-1:0]             released;

  // free entry and room
  logic [DEPTH-1:0]             free_entries;
  logic [FREE_COUNT_BITS-1:0]   free_count;

  assign free_entries = ~valid;
  assign alloc_entry = lowest_entry(free_entries);

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < DEPTH; i++)
      if (alloc_entry[i])
        alloc_index = alloc_index | INDEX_BITS'(i);
  end

  always_comb begin
    free_count = '0;
    for (int i = 0; i < DEPTH; i++)
      free_count = free_count + FREE_COUNT_BITS'(free_entries[i]);
  end

  // the directory stops at fewer than four free entries and at most three lookups are in flight, so the last
  // entry is never taken. Full therefore reports that the tracker is holding the directory.
  assign can_take = free_count >= FREE_COUNT_BITS'(4);
  assign full = ~can_take;

  // address match and acknowledgments
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_line[i] = valid[i] & (line[i] == alloc_line);
      acked[i] = 1'b0;
      for (int k = 0; k < LINK_ACKS; k++)
        acked[i] = acked[i] | (ack_valid[k] & (ack_id[k] == ID_BITS'(i)));
    end
  end

  // release selection, round-robin from the entry after the last one released
  logic [DEPTH-1:0]             release_start;
  logic [DEPTH-1:0]             release_pick;
  logic                         release_take;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      settled[i] = valid[i] & ~released[i] & ~outstanding[i] & ~|wait_mask[i];
  end

  assign releasable = settled & ~victim;
  assign release_pick = lowest_from(releasable, release_start);
  assign release_valid = |releasable;
  assign release_take = release_valid & release_ready;

  always_comb begin
    release_data = '0;
    for (int i = 0; i < DEPTH; i++)
      if (release_pick[i])
        release_data = release_data | {6'b0, parity[i], sent[i], tag[i]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      release_start <= '1;
    else if (release_take)
      for (int i = 0; i < DEPTH; i++)
        release_start[i] <= |(release_pick & ((DEPTH'(1) << i) - 1'b1));
  end

  // a released entry is freed one cycle after its release, which keeps the selection off the wait-mask update.
  // a victim entry leaves without a release once settled.
  always_ff @(posedge clk) begin
    if (rst)
      released <= '0;
    else
      released <= release_pick & {DEPTH{release_take}};
  end

  assign freed = (settled & victim) | released;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      outstanding <= '0;
    end else begin
      valid <= (valid & ~freed) | (alloc_entry & {DEPTH{alloc_valid}});
      outstanding <= (outstanding & ~acked) | (alloc_entry & {DEPTH{alloc_valid & alloc_send_inval}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_valid & alloc_entry[i]) begin
        victim[i] <= alloc_victim;
        sent[i] <= alloc_send_inval;
        parity[i] <= alloc_parity;
        line[i] <= alloc_line;
        tag[i] <= alloc_tag;
        wait_mask[i] <= same_line & ~freed;
      end else begin
        wait_mask[i] <= wait_mask[i] & ~freed;
      end
    end
  end

  // invalidation to the egress
  always_ff @(posedge clk) begin
    if (rst)
      inval_valid <= 1'b0;
    else
      inval_valid <= alloc_valid & alloc_send_inval;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid)
      inval_header <= make_header(OP_INVAL, ID_BITS'(alloc_index), {alloc_line, 4'b0000}, alloc_mask, 8'h00);
  end

  assign inval_sent = inval_valid;
  assign release_sent = release_take;

  assign wake = alloc_valid | |ack_valid | inval_valid | |settled | |released;

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc_valid & (&valid)));
    end
  end

endmodule
