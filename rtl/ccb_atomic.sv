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

  // beat taken into the request path head this cycle
  input  logic                   load_valid,
  input  logic [HDR_BITS-1:0]    load_header,

  // reduction at the head, which is stage M1
  input  logic                   reduce_valid,
  output logic                   reduce_ready,
  input  logic [BEAT_BITS-1:0]   reduce_beat,

  // READ, WRITE or EVICT at the head
  input  logic                   probe_valid,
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

  // sklansky prefix adder, {carry out, sum}
  function automatic logic [32:0] prefix_add(input logic [31:0] left, input logic [31:0] right,
                                             input logic carry_in);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = left ^ right;
    generate_bits = {left & right, carry_in};
    propagate_bits = {half_sum, 1'b0};
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 33; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
      end
    end
    return {generate_bits[32], half_sum ^ generate_bits[31:0]};
  endfunction

  // {found, age, index}, the older of two
  function automatic logic [13:0] older(input logic [13:0] first, input logic [13:0] second);
    if (second[13] & (~first[13] | (second[12:5] > first[12:5])))
      return second;
    return first;
  endfunction

  // beat entering the head
  logic [LINE_BITS-1:0]   load_line;
  logic [3:0]             load_mask;
  logic [2:0]             load_operator;
  logic [ID_BITS-1:0]     load_tag;

  assign load_line = load_header[HDR_ADDR_LSB+SLICE_BITS +: LINE_BITS];
  assign load_mask = hdr_mask(load_header);
  assign load_operator = load_header[HDR_AUX_LSB +: 3];
  assign load_tag = hdr_id(load_header);

  // reduction at the head
  logic [HDR_BITS-1:0]    m1_header;
  logic [LINE_BITS-1:0]   m1_line;
  logic [3:0]             m1_mask;
  logic [2:0]             m1_operator;
  logic [ID_BITS-1:0]     m1_tag;

  assign m1_header = reduce_beat[BEAT_BITS-1:SECTOR_BITS];
  assign m1_line = m1_header[HDR_ADDR_LSB+SLICE_BITS +: LINE_BITS];
  assign m1_mask = hdr_mask(m1_header);
  assign m1_operator = m1_header[HDR_AUX_LSB +: 3];
  assign m1_tag = hdr_id(m1_header);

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

  // matches of the head beat, registered as it is taken
  logic [MERGE_ENTRIES-1:0] key_hit;
  logic [MERGE_ENTRIES-1:0] sector_hit;
  logic [MERGE_ENTRIES-1:0] probe_vector;
  logic [INDEX_BITS-1:0]    hit_index;

  // decision
  logic [MERGE_ENTRIES-1:0] hit_vector;
  logic [MERGE_ENTRIES-1:0] conflict_vector;
  logic [INDEX_BITS:0]      free_first;
  logic [INDEX_BITS-1:0]    open_index;
  logic                     any_closing;
  logic                     read_busy;
  logic                     m1_hit;
  logic                     m1_conflict;
  logic                     m1_open;
  logic                     m1_full;
  logic                     m1_update;
  logic                     m1_advance;

  assign hit_vector = key_hit & entry_valid & ~entry_closing;
  assign conflict_vector = sector_hit & entry_valid;
  assign free_first = find_first(~entry_valid);
  assign open_index = free_first[INDEX_BITS-1:0];
  assign any_closing = |entry_closing;

  assign m1_hit = reduce_valid & (|hit_vector);
  assign m1_conflict = reduce_valid & ~m1_hit & (|conflict_vector);
  assign m1_open = reduce_valid & ~m1_hit & ~m1_conflict & free_first[INDEX_BITS];
  assign m1_full = reduce_valid & ~m1_hit & ~m1_conflict & ~free_first[INDEX_BITS];
  assign m1_update = m1_hit & ~read_busy;
  assign m1_advance = m1_update | m1_open;
  assign reduce_ready = m1_advance;

  // compare the beat entering the head against the table. An entry opened
  // by the head in this cycle is not in the table yet, so it is compared
  // directly. While the head holds, only the head can open an entry, so the
  // registered match stays valid and entries can only leave it.
  logic [MERGE_ENTRIES-1:0] line_match;
  logic [MERGE_ENTRIES-1:0] sector_match;
  logic [MERGE_ENTRIES-1:0] key_match;
  logic [MERGE_ENTRIES-1:0] probe_match;
  logic                     bypass_line;

  assign bypass_line = m1_open & (m1_line == load_line);

  always_comb begin
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      line_match[i] = entry_valid[i] & (entry_line[i] == load_line);
      sector_match[i] = line_match[i] & (entry_mask[i] == load_mask);
      key_match[i] = sector_match[i] & (entry_operator[i] == load_operator) & (entry_tag[i] == load_tag);
      probe_match[i] = line_match[i] & (|(entry_mask[i] & load_mask));
    end
    sector_match[open_index] = sector_match[open_index] | (bypass_line & (m1_mask == load_mask));
    key_match[open_index] = key_match[open_index]
                          | (bypass_line & (m1_mask == load_mask) & (m1_operator == load_operator) & (m1_tag == load_tag));
    probe_match[open_index] = probe_match[open_index] | (bypass_line & (|(m1_mask & load_mask)));
  end

  // the clock is gated only with no entry valid, and every use of these is
  // masked by entry_valid, so a load missed while gated does no harm.
  always_ff @(posedge clk) begin
    if (rst) begin
      key_hit <= '0;
      sector_hit <= '0;
      probe_vector <= '0;
      hit_index <= '0;
    end else if (load_valid) begin
      key_hit <= key_match;
      sector_hit <= sector_match;
      probe_vector <= probe_match;
      hit_index <= encode(key_match);
    end
  end

  // the ordered request waits until every matched entry has entered the request queue
  assign probe_hit = |(probe_vector & entry_valid);

  // oldest open entry, three stages of eight, two and one
  logic [7:0][13:0]      oldest_of_four;
  logic [1:0][13:0]      oldest_of_sixteen;
  logic                  oldest_second;
  logic                  oldest_found;
  logic [INDEX_BITS-1:0] oldest_index;

  assign oldest_second = oldest_of_sixteen[1][13]
                       & (~oldest_of_sixteen[0][13] | (oldest_of_sixteen[1][12:5] > oldest_of_sixteen[0][12:5]));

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

  // operand pipeline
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

  // drain a closing entry once no update of it is in A2 or A3. The candidate
  // is chosen a cycle ahead: a closing entry takes no new update, so only the
  // update now in A2 (next in A3) and the entry now leaving are excluded.
  logic [MERGE_ENTRIES-1:0] drain_mask;
  logic [INDEX_BITS:0]      drain_first;
  logic                     drain_found;
  logic [INDEX_BITS-1:0]    drain_index;
  logic                     drain_issue;
  logic [INDEX_BITS-1:0]    out_index;
  logic                     merged_fire;

  always_comb begin
    drain_mask = entry_closing;
    if (a2_valid)
      drain_mask[a2_entry] = 1'b0;
    if (merged_valid)
      drain_mask[out_index] = 1'b0;
  end

  assign drain_first = find_first(drain_mask);
  assign drain_issue = drain_found & ~merged_valid;
  assign read_busy = drain_issue | merged_valid;
  assign merged_fire = merged_valid & merged_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_found <= 1'b0;
      drain_index <= '0;
      merged_valid <= 1'b0;
      out_index <= '0;
    end else begin
      drain_found <= drain_first[INDEX_BITS];
      drain_index <= drain_first[INDEX_BITS-1:0];
      if (drain_issue) begin
        merged_valid <= 1'b1;
        out_index <= drain_index;
      end else if (merged_fire) begin
        merged_valid <= 1'b0;
      end
    end
  end

  // entry table. An entry takes the updates that reach M1 up to merge_window
  // cycles after the one that opened it, and a window of 0 opens it closing.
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
        end else if (merged_fire & (out_index == INDEX_BITS'(i))) begin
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
              | (probe_valid & probe_vector[i])
              | (m1_full & ~any_closing & oldest_found & (oldest_index == INDEX_BITS'(i))))
            entry_closing[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m1_open) begin
      entry_line[open_index] <= m1_line;
      entry_slice[open_index] <= m1_header[HDR_ADDR_LSB +: SLICE_BITS];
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

  // the merged operand is taken straight from the macros, so the leaving
  // entry is read again in every cycle that it waits.
  assign read_enable = read_busy | m1_update;
  assign read_address = drain_issue ? drain_index : merged_valid ? out_index : hit_index;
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

  // an update two cycles behind another of the same entry reads the macro in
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

  // one adder per lane also gives the compare for the four minimum and
  // maximum operators: new - old, with the sign bits inverted when signed.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] addend;
    logic [32:0] sum;
    logic        take_new;

    assign old_value = held[32*lane +: 32];
    assign new_value = a2_operand[32*lane +: 32];
    assign addend = a2_compare ? ~{old_value[31] ^ a2_signed, old_value[30:0]} : old_value;
    assign sum = prefix_add({new_value[31] ^ a2_signed, new_value[30:0]}, addend, a2_compare);
    assign take_new = ~a2_update | (a2_compare & (sum[32] ~^ a2_max));

    always_comb begin
      if (a2_update & a2_add)
        a2_result[32*lane +: 32] = sum[31:0];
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
    a2_operand <= reduce_beat[SECTOR_BITS-1:0];
    a3_entry <= a2_entry;
    a3_result <= a2_result;
    a4_result <= a3_result;
  end

  // merged reduction, freed once it enters the request queue
  assign merged_header = make_header(OP_REDUCE, entry_tag[out_index], {entry_line[out_index], entry_slice[out_index]},
                                     entry_mask[out_index], {5'b00000, entry_operator[out_index]});
  assign merged_count = entry_count[out_index];
  assign merged_operand = read_word[SECTOR_BITS-1:0];

  // open entries age every cycle
  assign wake = reduce_valid | a2_valid | a3_valid | a4_valid | (|entry_valid);

endmodule
