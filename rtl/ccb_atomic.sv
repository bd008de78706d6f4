module ccb_atomic
  import ccb_pkg::*;
#(
  localparam int LINE_BITS = ADDR_BITS - SLICE_BITS,
  localparam int INDEX_BITS = $clog2(MERGE_ENTRIES),
  localparam int RAMS = 6,
  localparam int RAM_BITS = 46,
  localparam int LANES = SECTOR_BITS / 32
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   wake,
  input  logic [7:0]             merge_window,

  // reductions from the request path
  input  logic                   reduce_valid,
  output logic                   reduce_ready,
  input  logic [BEAT_BITS-1:0]   reduce_beat,

  // sector probe of the READ or WRITE at the request path head
  input  logic                   probe_valid,
  input  logic [LINE_BITS-1:0]   probe_line,
  input  logic [3:0]             probe_mask,
  output logic                   probe_hit,

  // merged reductions back to the request path
  output logic                   merged_valid,
  input  logic                   merged_ready,
  output logic [HDR_BITS-1:0]    merged_header,
  output logic [COUNT_BITS-1:0]  merged_count,
  output logic [SECTOR_BITS-1:0] merged_operand
);

  function automatic logic [INDEX_BITS:0] find_first(input logic [MERGE_ENTRIES-1:0] bits);
    logic [MERGE_ENTRIES-1:0] found;
    logic [MERGE_ENTRIES-1:0][INDEX_BITS-1:0] index;
    for (int n = 0; n < MERGE_ENTRIES; n++) begin
      found[n] = bits[n];
      index[n] = INDEX_BITS'(n);
    end
    for (int step = 1; step < MERGE_ENTRIES; step = step * 2) begin
      for (int n = 0; n < MERGE_ENTRIES; n = n + 2 * step) begin
        if (!found[n])
          index[n] = index[n + step];
        found[n] = found[n] | found[n + step];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [MERGE_ENTRIES-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int n = 0; n < MERGE_ENTRIES; n++) begin
      if (one_hot[n])
        index = index | INDEX_BITS'(n);
    end
    return index;
  endfunction

  // {found, age, index}, the older of two
  function automatic logic [13:0] older(input logic [13:0] first, input logic [13:0] second);
    if (second[13] & (~first[13] | (second[12:5] > first[12:5])))
      return second;
    return first;
  endfunction

  // incoming reduction
  logic [HDR_BITS-1:0]    in_header;
  logic [LINE_BITS-1:0]   in_line;
  logic [3:0]             in_mask;
  logic [2:0]             in_operator;
  logic [ID_BITS-1:0]     in_tag;

  assign in_header = reduce_beat[BEAT_BITS-1:SECTOR_BITS];
  assign in_line = in_header[HDR_ADDR_LSB+SLICE_BITS +: LINE_BITS];
  assign in_mask = hdr_mask(in_header);
  assign in_operator = in_header[HDR_AUX_LSB +: 3];
  assign in_tag = hdr_id(in_header);

  // open entries
  logic [MERGE_ENTRIES-1:0]                   entry_valid;
  logic [MERGE_ENTRIES-1:0]                   entry_closing;
  logic [MERGE_ENTRIES-1:0][LINE_BITS-1:0]    entry_line;
  logic [MERGE_ENTRIES-1:0][SLICE_BITS-1:0]   entry_slice;
  logic [MERGE_ENTRIES-1:0][3:0]              entry_mask;
  logic [MERGE_ENTRIES-1:0][2:0]              entry_operator;
  logic [MERGE_ENTRIES-1:0][ID_BITS-1:0]      entry_tag;
  logic [MERGE_ENTRIES-1:0][7:0]              entry_age;
  logic [MERGE_ENTRIES-1:0][COUNT_BITS-1:0]   entry_count;

  // M1, the reduction being matched (also stage A1)
  logic                     m1_valid;
  logic [LINE_BITS-1:0]     m1_line;
  logic [SLICE_BITS-1:0]    m1_slice;
  logic [3:0]               m1_mask;
  logic [2:0]               m1_operator;
  logic [ID_BITS-1:0]       m1_tag;
  logic [SECTOR_BITS-1:0]   m1_operand;
  logic [MERGE_ENTRIES-1:0] m1_key_hit;
  logic [MERGE_ENTRIES-1:0] m1_sector_hit;

  // decision
  logic [MERGE_ENTRIES-1:0] hit_vector;
  logic [MERGE_ENTRIES-1:0] conflict_vector;
  logic [INDEX_BITS-1:0]    hit_index;
  logic [INDEX_BITS:0]      free_first;
  logic                     m1_hit;
  logic                     m1_conflict;
  logic                     m1_open;
  logic                     m1_full;
  logic                     m1_update;
  logic                     m1_advance;
  logic                     m1_load;
  logic                     drain_issue;
  logic                     any_closing;

  assign hit_vector = m1_key_hit & entry_valid & ~entry_closing;
  assign conflict_vector = m1_sector_hit & entry_valid;
  assign hit_index = encode(hit_vector);
  assign free_first = find_first(~entry_valid);
  assign any_closing = |entry_closing;

  assign m1_hit = m1_valid & (|hit_vector);
  assign m1_conflict = m1_valid & ~m1_hit & (|conflict_vector);
  assign m1_open = m1_valid & ~m1_hit & ~m1_conflict & free_first[INDEX_BITS];
  assign m1_full = m1_valid & ~m1_hit & ~m1_conflict & ~free_first[INDEX_BITS];
  assign m1_update = m1_hit & ~drain_issue;
  assign m1_advance = m1_update | m1_open;
  assign reduce_ready = ~m1_valid | m1_advance;
  assign m1_load = reduce_valid & reduce_ready;

  // Match the incoming reduction. An entry opened by M1 in this cycle is not
  // in the table yet, so it is compared directly. While M1 holds, only M1 can
  // open an entry, so its registered match stays valid and is kept.
  logic [MERGE_ENTRIES-1:0] key_match;
  logic [MERGE_ENTRIES-1:0] sector_match;
  logic                     bypass_sector;
  logic                     bypass_key;

  assign bypass_sector = m1_open & (m1_line == in_line) & (m1_mask == in_mask);
  assign bypass_key = bypass_sector & (m1_operator == in_operator) & (m1_tag == in_tag);

  always_comb begin
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      sector_match[i] = entry_valid[i] & (entry_line[i] == in_line) & (entry_mask[i] == in_mask);
      key_match[i] = sector_match[i] & (entry_operator[i] == in_operator) & (entry_tag[i] == in_tag);
    end
    sector_match[free_first[INDEX_BITS-1:0]] = sector_match[free_first[INDEX_BITS-1:0]] | bypass_sector;
    key_match[free_first[INDEX_BITS-1:0]] = key_match[free_first[INDEX_BITS-1:0]] | bypass_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_key_hit <= '0;
      m1_sector_hit <= '0;
    end else begin
      if (reduce_ready) begin
        m1_valid <= reduce_valid;
        m1_key_hit <= key_match;
        m1_sector_hit <= sector_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m1_load) begin
      m1_line <= in_line;
      m1_slice <= in_header[HDR_ADDR_LSB +: SLICE_BITS];
      m1_mask <= in_mask;
      m1_operator <= in_operator;
      m1_tag <= in_tag;
      m1_operand <= reduce_beat[SECTOR_BITS-1:0];
    end
  end

  // oldest open entry, three stages of eight, two and one
  logic [7:0][13:0]      oldest_of_four;
  logic [1:0][13:0]      oldest_of_sixteen;
  logic                  oldest_second;
  logic                  oldest_found;
  logic [INDEX_BITS-1:0] oldest_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_of_four <= '0;
      oldest_of_sixteen <= '0;
      oldest_found <= 1'b0;
      oldest_index <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        logic [3:0][13:0] member;
        for (int k = 0; k < 4; k++)
          member[k] = {entry_valid[4*group+k] & ~entry_closing[4*group+k], entry_age[4*group+k],
                       INDEX_BITS'(4*group+k)};
        oldest_of_four[group] <= older(older(member[0], member[1]), older(member[2], member[3]));
      end
      for (int group = 0; group < 2; group++)
        oldest_of_sixteen[group] <= older(older(oldest_of_four[4*group], oldest_of_four[4*group+1]),
                                          older(oldest_of_four[4*group+2], oldest_of_four[4*group+3]));
      oldest_found <= oldest_of_sixteen[0][13] | oldest_of_sixteen[1][13];
      oldest_index <= oldest_second ? oldest_of_sixteen[1][INDEX_BITS-1:0] : oldest_of_sixteen[0][INDEX_BITS-1:0];
    end
  end

  assign oldest_second = oldest_of_sixteen[1][13]
                       & (~oldest_of_sixteen[0][13] | (oldest_of_sixteen[1][12:5] > oldest_of_sixteen[0][12:5]));

  // drain of closing entries, once no update of them is in A2 or A3
  logic                     a2_valid;
  logic                     a2_update;
  logic [INDEX_BITS-1:0]    a2_entry;
  logic                     a2_from_a3;
  logic                     a2_from_a4;
  logic                     a2_add;
  logic                     a2_compare;
  logic                     a2_signed;
  logic                     a2_max;
  logic                     a2_and;
  logic                     a2_or;
  logic [SECTOR_BITS-1:0]   a2_operand;
  logic                     a3_valid;
  logic [INDEX_BITS-1:0]    a3_entry;
  logic [SECTOR_BITS-1:0]   a3_result;
  logic                     a4_valid;
  logic [SECTOR_BITS-1:0]   a4_result;

  logic [MERGE_ENTRIES-1:0] in_flight;
  logic [INDEX_BITS:0]      drain_first;
  logic [INDEX_BITS-1:0]    drain_index;
  logic                     out_pending;

  always_comb begin
    in_flight = '0;
    if (a2_valid)
      in_flight[a2_entry] = 1'b1;
    if (a3_valid)
      in_flight[a3_entry] = 1'b1;
  end

  assign drain_first = find_first(entry_closing & ~in_flight);
  assign drain_index = drain_first[INDEX_BITS-1:0];
  assign drain_issue = drain_first[INDEX_BITS] & ~out_pending & ~merged_valid;

  // probe
  logic [MERGE_ENTRIES-1:0] probe_match;
  logic                     probe_pipe;
  logic [MERGE_ENTRIES-1:0] probe_close;
  logic [LINE_BITS-1:0]     out_line;
  logic [SLICE_BITS-1:0]    out_slice;
  logic [3:0]               out_mask;
  logic [2:0]               out_operator;
  logic [ID_BITS-1:0]       out_tag;

  always_comb begin
    for (int i = 0; i < MERGE_ENTRIES; i++)
      probe_match[i] = probe_valid & entry_valid[i] & (entry_line[i] == probe_line) & (|(probe_mask & entry_mask[i]));
  end

  assign probe_pipe = probe_valid & ((m1_valid & (m1_line == probe_line) & (|(probe_mask & m1_mask)))
                    | ((out_pending | merged_valid) & (out_line == probe_line) & (|(probe_mask & out_mask)))
                    | (reduce_valid & (in_line == probe_line) & (|(probe_mask & in_mask))));

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_hit <= 1'b0;
      probe_close <= '0;
    end else begin
      probe_hit <= (|probe_match) | probe_pipe;
      probe_close <= probe_match;
    end
  end

  // entry table
  logic [INDEX_BITS-1:0] open_index;

  assign open_index = free_first[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_closing <= '0;
      entry_age <= '0;
      entry_count <= '0;
    end else begin
      for (int i = 0; i < MERGE_ENTRIES; i++) begin
        if (m1_open & (open_index == INDEX_BITS'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_closing[i] <= merge_window == 8'd0;
          entry_age[i] <= 8'd1;
          entry_count[i] <= COUNT_BITS'(1);
        end else if (drain_issue & (drain_index == INDEX_BITS'(i))) begin
          entry_valid[i] <= 1'b0;
          entry_closing[i] <= 1'b0;
        end else if (entry_valid[i]) begin
          if (entry_age[i] != 8'hff)
            entry_age[i] <= entry_age[i] + 8'd1;
          if (m1_update & (hit_index == INDEX_BITS'(i)))
            entry_count[i] <= entry_count[i] + COUNT_BITS'(1);
          if ((entry_age[i] >= merge_window)
              | (m1_update & (hit_index == INDEX_BITS'(i)) & (entry_count[i] == COUNT_BITS'(MERGE_ENTRIES - 1)))
              | (m1_conflict & conflict_vector[i])
              | probe_close[i]
              | (m1_full & ~any_closing & oldest_found & (oldest_index == INDEX_BITS'(i))))
            entry_closing[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m1_open) begin
      entry_line[open_index] <= m1_line;
      entry_slice[open_index] <= m1_slice;
      entry_mask[open_index] <= m1_mask;
      entry_operator[open_index] <= m1_operator;
      entry_tag[open_index] <= m1_tag;
    end
  end

  // operand macros, read in A1, combined in A2, written in A3
  logic                               read_enable;
  logic [INDEX_BITS-1:0]              read_address;
  // the top 20 bits of the six macros are spare, written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAMS*RAM_BITS-1:0]           read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RAMS*RAM_BITS-1:0]           write_word;

  assign read_enable = drain_issue | m1_update;
  assign read_address = drain_issue ? drain_index : hit_index;
  assign write_word = {{(RAMS*RAM_BITS-SECTOR_BITS){1'b0}}, a3_result};

  for (genvar k = 0; k < RAMS; k++) begin : g_ram
    ccb_merge_ram u_ram (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_word[k*RAM_BITS +: RAM_BITS]),
      .write_enable(a3_valid),
      .write_address(a3_entry),
      .write_data(write_word[k*RAM_BITS +: RAM_BITS])
    );
  end

  // An update two cycles behind another of the same entry reads the macro in
  // the cycle of that write and gets the old word, so A4 keeps the result one
  // more cycle for it. Both selects are decided in A1.
  logic [SECTOR_BITS-1:0] held;
  logic [SECTOR_BITS-1:0] a2_result;

  always_comb begin
    if (a2_from_a3)
      held = a3_result;
    else if (a2_from_a4)
      held = a4_result;
    else
      held = read_word[SECTOR_BITS-1:0];
  end

  // one unsigned compare per lane serves all four minimum and maximum operators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        below;
    logic        take_new;

    assign old_value = held[32*lane +: 32];
    assign new_value = a2_operand[32*lane +: 32];
    assign below = {new_value[31] ^ a2_signed, new_value[30:0]} < {old_value[31] ^ a2_signed, old_value[30:0]};
    assign take_new = ~a2_update | (a2_compare & (below ^ a2_max));

    always_comb begin
      if (a2_update & a2_add)
        a2_result[32*lane +: 32] = old_value + new_value;
      else if (a2_update & a2_and)
        a2_result[32*lane +: 32] = old_value & new_value;
      else if (a2_update & a2_or)
        a2_result[32*lane +: 32] = old_value | new_value;
      else if (a2_update & ~a2_compare)
        a2_result[32*lane +: 32] = old_value ^ new_value;
      else
        a2_result[32*lane +: 32] = take_new ? new_value : old_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
      a2_update <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
    end else begin
      a2_valid <= m1_advance;
      a2_update <= m1_update;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
    end
  end

  // stage data is qualified by the valid bits and loads every cycle
  always_ff @(posedge clk) begin
    a2_entry <= m1_update ? hit_index : open_index;
    a2_from_a3 <= a2_valid & (a2_entry == hit_index);
    a2_from_a4 <= a3_valid & (a3_entry == hit_index);
    a2_add <= m1_operator == RED_ADD;
    a2_compare <= (m1_operator == RED_SMIN) | (m1_operator == RED_SMAX) | (m1_operator == RED_UMIN)
                | (m1_operator == RED_UMAX);
    a2_signed <= (m1_operator == RED_SMIN) | (m1_operator == RED_SMAX);
    a2_max <= (m1_operator == RED_SMAX) | (m1_operator == RED_UMAX);
    a2_and <= m1_operator == RED_AND;
    a2_or <= m1_operator == RED_OR;
    a2_operand <= m1_operand;
    a3_entry <= a2_entry;
    a3_result <= a2_result;
    a4_result <= a3_result;
  end

  // merged reduction out, operand from the drain read
  always_ff @(posedge clk) begin
    if (rst) begin
      out_pending <= 1'b0;
      merged_valid <= 1'b0;
    end else begin
      out_pending <= drain_issue;
      if (out_pending)
        merged_valid <= 1'b1;
      else if (merged_ready)
        merged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      out_line <= entry_line[drain_index];
      out_slice <= entry_slice[drain_index];
      out_mask <= entry_mask[drain_index];
      out_operator <= entry_operator[drain_index];
      out_tag <= entry_tag[drain_index];
      merged_count <= entry_count[drain_index];
    end
    if (out_pending)
      merged_operand <= read_word[SECTOR_BITS-1:0];
  end

  assign merged_header = make_header(OP_REDUCE, out_tag, {out_line, out_slice}, out_mask,
                                     {5'b00000, out_operator});

  // open entries age every cycle, and a set probe result must be refreshed
  assign wake = reduce_valid | m1_valid | a2_valid | a3_valid | a4_valid | (|entry_valid)
              | out_pending | merged_valid | probe_hit;

endmodule
