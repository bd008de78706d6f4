module ccb_req_tracker
  import ccb_pkg::*;
#(
  localparam int ENTRY_BITS = 62,
  localparam int HALF_ENTRIES = REQ_TRACKER_ENTRIES / 2
) (
  input  logic                             clk,
  input  logic                             rst,
  output logic                             wake,
  output logic                             full,

  // allocation by the request path
  output logic                             free_valid,
  output logic [ID_BITS-1:0]               free_id,
  input  logic                             alloc_request,
  input  logic                             alloc_valid,
  input  logic [ENTRY_BITS-1:0]            alloc_entry,

  // acknowledgments from the ingress
  input  logic [LINK_ACKS-1:0]             req_ack_valid,
  input  logic [LINK_ACKS-1:0][ID_BITS-1:0] req_ack_id,

  // response path
  input  logic                             response_busy,
  input  logic                             restore_valid,
  input  logic [ID_BITS-1:0]               restore_id,
  output logic [ID_BITS-1:0]               restore_tag,
  input  logic [1:0]                       gather_limit,
  output logic [1:0]                       gathered_valid,
  output logic [1:0][PORT_ACK_BITS-1:0]    gathered_entry,
  output logic [1:0][ID_BITS-1:0]          gathered_id,
  input  logic [PORT_ACKS:0]               retire_valid,
  input  logic [PORT_ACKS:0][ID_BITS-1:0]  retire_id
);

  // entry word: {2'b0, op[61:58], tag[57:50], addr[49:10], mask[9:6], count[5:0]}
  localparam int WORD_TAG_LSB = 50;

  function automatic logic [7:0] find_first128(input logic [HALF_ENTRIES-1:0] bits);
    logic [HALF_ENTRIES-1:0] found;
    logic [HALF_ENTRIES-1:0][6:0] index;
    for (int n = 0; n < HALF_ENTRIES; n++) begin
      found[n] = bits[n];
      index[n] = 7'(n);
    end
    for (int step = 1; step < HALF_ENTRIES; step = step * 2) begin
      for (int n = 0; n < HALF_ENTRIES; n = n + 2 * step) begin
        if (!found[n])
          index[n] = index[n + step];
        found[n] = found[n] | found[n + step];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [REQ_TRACKER_ENTRIES-1:0] free_map;
  logic [REQ_TRACKER_ENTRIES-1:0] done_map;
  logic [1:0]                     read_enable;
  logic [1:0][6:0]                read_address;
  logic [1:0][63:0]               read_data;
  logic [1:0]                     write_enable;

  // macros, ids 0-127 in g_ram[0] and 128-255 in g_ram[1]
  for (genvar half = 0; half < 2; half++) begin : g_ram
    assign write_enable[half] = alloc_valid & (free_id[7] == 1'(half));

    ccb_tracker_ram u_ram (
      .clk(clk),
      .read_enable(read_enable[half]),
      .read_address(read_address[half]),
      .read_data(read_data[half]),
      .write_enable(write_enable[half]),
      .write_address(free_id[6:0]),
      .write_data({2'b00, alloc_entry})
    );
  end

  // free list. An id leaves the map when it is offered rather than when it is
  // taken, so the search needs no exclusion and a new id is ready in the cycle
  // after an allocation. Retired ids are seen one cycle later.
  logic [REQ_TRACKER_ENTRIES-1:0] free_next;
  logic [7:0]                     low_first;
  logic [7:0]                     high_first;
  logic                           offer_load;
  logic                           offer_found;
  logic [ID_BITS-1:0]             offer_id;

  assign low_first = find_first128(free_map[HALF_ENTRIES-1:0]);
  assign high_first = find_first128(free_map[REQ_TRACKER_ENTRIES-1:HALF_ENTRIES]);
  assign offer_load = alloc_valid | ~free_valid;
  assign offer_found = low_first[7] | high_first[7];
  assign offer_id = low_first[7] ? {1'b0, low_first[6:0]} : {1'b1, high_first[6:0]};

  always_comb begin
    free_next = free_map;
    if (offer_load & offer_found)
      free_next[offer_id] = 1'b0;
    for (int k = 0; k <= PORT_ACKS; k++) begin
      if (retire_valid[k])
        free_next[retire_id[k]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_map <= free_next;
      if (offer_load) begin
        free_valid <= offer_found;
        free_id <= offer_id;
      end
    end
  end

  assign full = ~free_valid & ~offer_found;

  // done flags and one acknowledgment candidate per half
  logic [1:0]      candidate_valid;
  logic [1:0][6:0] candidate;
  logic [1:0]      restore_half;
  logic [1:0]      gather_want;
  logic [1:0]      gather_issue;
  logic            gather_priority;

  assign restore_half[0] = restore_valid & ~restore_id[7];
  assign restore_half[1] = restore_valid & restore_id[7];
  assign gather_want = candidate_valid & ~restore_half;

  always_comb begin
    gather_issue = 2'b00;
    if (gather_limit >= 2'd2)
      gather_issue = gather_want;
    else if (gather_limit == 2'd1) begin
      if (gather_want == 2'b11)
        gather_issue = gather_priority ? 2'b10 : 2'b01;
      else
        gather_issue = gather_want;
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      read_enable[half] = restore_half[half] | gather_issue[half];
      read_address[half] = restore_half[half] ? restore_id[6:0] : candidate[half];
    end
  end

  // a done flag moves into its half's candidate register when found, so the
  // search again needs no exclusion
  logic [REQ_TRACKER_ENTRIES-1:0] done_next;
  logic [1:0][7:0]                done_first;
  logic [1:0]                     candidate_load;

  assign done_first[0] = find_first128(done_map[HALF_ENTRIES-1:0]);
  assign done_first[1] = find_first128(done_map[REQ_TRACKER_ENTRIES-1:HALF_ENTRIES]);
  assign candidate_load = gather_issue | ~candidate_valid;

  always_comb begin
    done_next = done_map;
    for (int half = 0; half < 2; half++) begin
      if (candidate_load[half] & done_first[half][7])
        done_next[{half[0], done_first[half][6:0]}] = 1'b0;
    end
    for (int k = 0; k < LINK_ACKS; k++) begin
      if (req_ack_valid[k])
        done_next[req_ack_id[k]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_map <= '0;
      gather_priority <= 1'b0;
    end else begin
      done_map <= done_next;
      if (gather_issue == 2'b01)
        gather_priority <= 1'b1;
      else if (gather_issue == 2'b10)
        gather_priority <= 1'b0;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_gather
    logic       found;
    logic [6:0] index;
    logic [7:0] read_id;

    always_ff @(posedge clk) begin
      if (rst) begin
        found <= 1'b0;
        index <= '0;
        read_id <= '0;
      end else begin
        if (candidate_load[half]) begin
          found <= done_first[half][7];
          index <= done_first[half][6:0];
        end
        if (gather_issue[half])
          read_id <= {1'(half), index};
      end
    end

    assign candidate_valid[half] = found;
    assign candidate[half] = index;
    assign gathered_id[half] = read_id;
    assign gathered_entry[half] = {1'b1, read_data[half][COUNT_BITS-1:0], read_data[half][WORD_TAG_LSB +: ID_BITS]};
  end

  // read results
  logic restore_from_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered_valid <= '0;
      restore_from_high <= 1'b0;
    end else begin
      gathered_valid <= gather_issue;
      if (restore_valid)
        restore_from_high <= restore_id[7];
    end
  end

  assign restore_tag = restore_from_high ? read_data[1][WORD_TAG_LSB +: ID_BITS] : read_data[0][WORD_TAG_LSB +: ID_BITS];

  // a done entry is either a candidate or still in the map. The free list
  // settles in the cycle after a retirement, hence the offer term.
  assign wake = alloc_request | response_busy | (|req_ack_valid) | (|gathered_valid) | (~free_valid & ~full)
              | candidate_valid[0] | candidate_valid[1] | done_first[0][7] | done_first[1][7];

endmodule
