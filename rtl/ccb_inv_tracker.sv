module ccb_inv_tracker
  import ccb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,
  output logic                             wake,

  input  logic                             alloc_valid,
  input  logic [35:0]                      alloc_line,
  input  logic [3:0]                       alloc_mask,
  input  logic [ID_BITS-1:0]               alloc_tag,
  input  logic                             alloc_victim,
  input  logic                             alloc_send_inval,
  input  logic                             alloc_parity,
  output logic [$clog2(DEPTH+1)-1:0]       free_count,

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
  localparam int FREE_BITS = $clog2(DEPTH + 1);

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

  function automatic logic [INDEX_BITS-1:0] index_of(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++)
      if (one_hot[i])
        index = index | INDEX_BITS'(i);
    return index;
  endfunction

  // entry flags
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             outstanding;
  logic [DEPTH-1:0]             newest;
  logic [DEPTH-1:0]             waiting;

  // entry contents, written only when the entry is taken
  logic [35:0]                  line [DEPTH];
  logic [ID_BITS-1:0]           tag [DEPTH];
  logic [INDEX_BITS-1:0]        link [DEPTH];
  logic [DEPTH-1:0]             victim;
  logic [DEPTH-1:0]             sent;
  logic [DEPTH-1:0]             parity;

  logic [DEPTH-1:0]             alloc_entry;
  logic [INDEX_BITS-1:0]        alloc_index;
  logic [DEPTH-1:0]             taken;
  logic [DEPTH-1:0]             older;
  logic                         alloc_waits;
  logic [INDEX_BITS-1:0]        alloc_link;
  logic [DEPTH-1:0]             acked;
  logic [DEPTH-1:0]             settled;
  logic [DEPTH-1:0]             freed;
  logic [DEPTH-1:0]             link_freed;

  // at most one entry leaves per cycle, so a waiting entry compares its link with a single index. A release goes
  // first, and a settled victim leaves in a cycle without one.
  logic                         leaving;
  logic [INDEX_BITS-1:0]        leaving_index;

  assign freed = {DEPTH{leaving}} & (DEPTH'(1) << leaving_index);

  // free entry and room
  logic [FREE_BITS-1:0]         free_count_next;

  assign alloc_entry = lowest_entry(~valid);
  assign alloc_index = index_of(alloc_entry);
  assign taken = alloc_entry & {DEPTH{alloc_valid}};

  assign free_count_next = free_count
                         + FREE_BITS'(leaving)
                         - FREE_BITS'(alloc_valid);

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= FREE_BITS'(DEPTH);
    else
      free_count <= free_count_next;
  end

  assign full = free_count == '0;

  // the older entries of a line form a chain, each entry waiting for the newest older one. Entries leave in
  // chain order, so waiting for that one entry covers every older entry of the line.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      older[i] = valid[i] & newest[i] & ~freed[i] & (line[i] == alloc_line);
  end

  assign alloc_waits = |older;
  assign alloc_link = index_of(older);

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      link_freed[i] = leaving & (link[i] == leaving_index);
  end

  // acknowledgments, decoded from the link ids
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      acked[i] = 1'b0;
      for (int k = 0; k < LINK_ACKS; k++)
        acked[i] = acked[i] | (ack_valid[k] & (ack_id[k] == ID_BITS'(i)));
    end
  end

  // release selection, round-robin from the entry after the last one released
  logic [DEPTH-1:0]             releasable;
  logic [DEPTH-1:0]             release_start;
  logic [DEPTH-1:0]             release_pick;
  logic                         release_take;
  logic [DEPTH-1:0]             victim_pick;

  assign settled = valid & ~outstanding & ~waiting & ~freed;
  assign releasable = settled & ~victim;
  assign release_pick = lowest_from(releasable, release_start);
  assign release_valid = |releasable;
  assign release_take = release_valid & release_ready;
  assign victim_pick = lowest_entry(settled & victim);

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

  always_ff @(posedge clk) begin
    if (rst)
      leaving <= 1'b0;
    else
      leaving <= release_take | |victim_pick;
  end

  always_ff @(posedge clk) begin
    leaving_index <= release_take ? index_of(release_pick) : index_of(victim_pick);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      outstanding <= '0;
      newest <= '0;
      waiting <= '0;
    end else begin
      valid <= (valid & ~freed) | taken;
      outstanding <= (outstanding & ~acked) | (taken & {DEPTH{alloc_send_inval}});
      newest <= (newest & ~(older & {DEPTH{alloc_valid}})) | taken;
      waiting <= (waiting & ~link_freed & ~taken) | (taken & {DEPTH{alloc_waits}});
    end
  end

  // entry contents on their own clock gates, to avoid a hold mux on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [35:0]           entry_line;
    logic [ID_BITS-1:0]    entry_tag;
    logic [INDEX_BITS-1:0] entry_link;
    logic                  entry_victim;
    logic                  entry_sent;
    logic                  entry_parity;

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= alloc_line;
      entry_tag <= alloc_tag;
      entry_link <= alloc_link;
      entry_victim <= alloc_victim;
      entry_sent <= alloc_send_inval;
      entry_parity <= alloc_parity;
    end

    assign line[i] = entry_line;
    assign tag[i] = entry_tag;
    assign link[i] = entry_link;
    assign victim[i] = entry_victim;
    assign sent[i] = entry_sent;
    assign parity[i] = entry_parity;
  end

  // invalidation to the egress
  always_ff @(posedge clk) begin
    if (rst)
      inval_valid <= 1'b0;
    else
      inval_valid <= alloc_valid & alloc_send_inval;
  end

  always_ff @(posedge clk) begin
    inval_header <= make_header(OP_INVAL, ID_BITS'(alloc_index), {alloc_line, 4'b0000}, alloc_mask, 8'h00);
  end

  assign inval_sent = inval_valid;
  assign release_sent = release_take;

  assign wake = alloc_valid | |ack_valid | inval_valid | |settled | leaving;

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc_valid & (&valid)));
      assert (free_count == FREE_BITS'($countones(~valid)));
    end
  end

endmodule
