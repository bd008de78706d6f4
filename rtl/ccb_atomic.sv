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
  input  logic                   test_enable,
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

  // the same lowest free entry, one-hot, so that the bypass and the key
  // register enables need no decoder behind the search
  logic [MERGE_ENTRIES-1:0] open_select;
  logic [MERGE_ENTRIES-1:0] lower_free;

  assign lower_free[0] = 1'b0;

  for (genvar i = 1; i < MERGE_ENTRIES; i++) begin : g_lower_free
    assign lower_free[i] = ~&entry_valid[i-1:0];
  end

  assign open_select = ~entry_valid & ~lower_free;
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
  end

  // the match with the entry being opened is registered apart from the table
  // match and merged after the register, so the late open decision reaches
  // three flops instead of 96. The clock is gated only with no entry valid,
  // and every use of these is masked by entry_valid, so a load missed while
  // gated does no harm.
  logic [MERGE_ENTRIES-1:0] key_table;
  logic [MERGE_ENTRIES-1:0] sector_table;
  logic [MERGE_ENTRIES-1:0] probe_table;
  logic [MERGE_ENTRIES-1:0] bypass_select;
  logic                     bypass_key;
  logic                     bypass_sector;
  logic                     bypass_probe;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_table <= '0;
      sector_table <= '0;
      probe_table <= '0;
      bypass_select <= '0;
      bypass_key <= 1'b0;
      bypass_sector <= 1'b0;
      bypass_probe <= 1'b0;
    end else if (load_valid) begin
      key_table <= key_match;
      sector_table <= sector_match;
      probe_table <= probe_match;
      bypass_select <= open_select;
      bypass_key <= bypass_line & (m1_mask == load_mask) & (m1_operator == load_operator) & (m1_tag == load_tag);
      bypass_sector <= bypass_line & (m1_mask == load_mask);
      bypass_probe <= bypass_line & (|(m1_mask & load_mask));
    end
  end

  assign key_hit = key_table | (bypass_select & {MERGE_ENTRIES{bypass_key}});
  assign sector_hit = sector_table | (bypass_select & {MERGE_ENTRIES{bypass_sector}});
  assign probe_vector = probe_table | (bypass_select & {MERGE_ENTRIES{bypass_probe}});

  // the key matches at most one valid entry, and it is encoded here rather
  // than before the register to keep the encoder off the table compare path
  assign hit_index = encode(key_hit);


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
  logic                     a2_from_a5;
  logic                     a2_add;
  logic                     a2_compare;
  logic                     a2_signed;
  logic                     a2_max;
  logic                     a2_and;
  logic                     a2_or;
  logic [SECTOR_BITS-1:0]   a2_operand;
  logic                     a3_valid;
  logic [INDEX_BITS-1:0]    a3_entry;
  logic                     a3_pick_sum;
  logic                     a3_pick_and;
  logic                     a3_pick_or;
  logic                     a3_pick_xor;
  logic                     a3_pick_new;
  logic                     a3_compare;
  logic                     a3_carry_in;
  logic                     a3_signed;
  logic                     a3_max;
  logic [SECTOR_BITS-1:0]   a3_old;
  logic [SECTOR_BITS-1:0]   a3_operand;
  logic [SECTOR_BITS-1:0]   a3_result;
  logic                     a4_valid;
  logic [INDEX_BITS-1:0]    a4_entry;
  logic [SECTOR_BITS-1:0]   a4_result;
  logic [SECTOR_BITS-1:0]   a5_result;

  // drain a closing entry once no update of it is in A2 to A4. The candidate
  // is chosen a cycle ahead: a closing entry takes no new update, so only the
  // updates now in A2 and A3 and the entry now leaving are excluded.
  logic [MERGE_ENTRIES-1:0] drain_mask;
  logic [INDEX_BITS:0]      drain_first;
  logic                     drain_found;
  logic [INDEX_BITS-1:0]    drain_index;
  logic                     drain_issue;
  logic [INDEX_BITS-1:0]    out_index;
  logic [MERGE_ENTRIES-1:0] out_select;
  logic                     merged_fire;

  always_comb begin
    drain_mask = entry_closing;
    if (a2_valid)
      drain_mask[a2_entry] = 1'b0;
    if (a3_valid)
      drain_mask[a3_entry] = 1'b0;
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
      out_select <= '0;
    end else begin
      drain_found <= drain_first[INDEX_BITS];
      drain_index <= drain_first[INDEX_BITS-1:0];
      if (drain_issue) begin
        merged_valid <= 1'b1;
        out_index <= drain_index;
        out_select <= MERGE_ENTRIES'(1) << drain_index;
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
        if (m1_open & open_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_closing[i] <= merge_window == 8'd0;
          entry_age[i] <= 8'd1;
          entry_count[i] <= COUNT_BITS'(1);
        end else if (merged_fire & out_select[i]) begin
          entry_valid[i] <= 1'b0;
          entry_closing[i] <= 1'b0;
        end else if (entry_valid[i]) begin
          if (entry_age[i] != 8'hff)
            entry_age[i] <= entry_age[i] + 8'd1;
          if (m1_update & key_hit[i])
            entry_count[i] <= entry_count[i] + COUNT_BITS'(1);
          if ((entry_age[i] >= merge_window)
              | (m1_update & key_hit[i] & (entry_count[i] == COUNT_BITS'(MERGE_ENTRIES - 1)))
              | (m1_conflict & conflict_vector[i])
              | (probe_valid & probe_vector[i])
              | (m1_full & ~any_closing & oldest_found & (oldest_index == INDEX_BITS'(i))))
            entry_closing[i] <= 1'b1;
        end
      end
    end
  end

  // the ordered request waits until every matched entry has entered the request queue. The hit is
  // registered from the next match and valid bits, so that the request queue select starts from a flop.
  logic [MERGE_ENTRIES-1:0] valid_next;
  logic                     probe_loaded;
  logic                     probe_held;

  assign valid_next = (open_select & {MERGE_ENTRIES{m1_open}})
                    | (entry_valid & ~(out_select & {MERGE_ENTRIES{merged_fire}}));
  assign probe_loaded = |(probe_match & valid_next) | (bypass_line & (|(m1_mask & load_mask)));
  assign probe_held = |(probe_vector & valid_next);

  always_ff @(posedge clk) begin
    if (rst)
      probe_hit <= 1'b0;
    else
      probe_hit <= load_valid ? probe_loaded : probe_held;
  end

  // each entry key sits behind its own clock gate, which saves a hold mux on its 55 flops
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_key
    logic                  key_clk;
    logic [LINE_BITS-1:0]  line;
    logic [SLICE_BITS-1:0] slice;
    logic [3:0]            mask;
    logic [2:0]            operator;
    logic [ID_BITS-1:0]    tag;

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (m1_open & open_select[i]),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      line <= m1_line;
      slice <= m1_header[HDR_ADDR_LSB +: SLICE_BITS];
      mask <= m1_mask;
      operator <= m1_operator;
      tag <= m1_tag;
    end

    assign entry_line[i] = line;
    assign entry_slice[i] = slice;
    assign entry_mask[i] = mask;
    assign entry_operator[i] = operator;
    assign entry_tag[i] = tag;
  end

  // operand macros, read in A1, registered in A2, combined in A3 and written in A4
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
  assign write_word = {{(RAMS*RAM_BITS-SECTOR_BITS){1'b0}}, a4_result};

  for (genvar k = 0; k < RAMS; k++) begin : g_ram
    ccb_merge_ram u_ram (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_word[k*RAM_BITS +: RAM_BITS]),
      .write_enable(a4_valid),
      .write_address(a4_entry),
      .write_data(write_word[k*RAM_BITS +: RAM_BITS])
    );
  end

  // an update one, two or three cycles behind another of the same entry reads
  // the macro before that write lands, so A2 takes the newer word from the
  // combine, from A4 or from A5. The selects are decided in A1.
  logic [SECTOR_BITS-1:0] a2_old;

  always_comb begin
    if (a2_from_a3)
      a2_old = a3_result;
    else if (a2_from_a4)
      a2_old = a4_result;
    else if (a2_from_a5)
      a2_old = a5_result;
    else
      a2_old = read_word[SECTOR_BITS-1:0];
  end

  // a compare enters A3 as old - new, with the operand inverted here and the
  // sign bits flipped when signed, so the lane adder starts from flops
  logic [SECTOR_BITS-1:0] a2_addend;
  logic                   a2_invert;

  assign a2_invert = a2_update & a2_compare;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_addend
    logic [31:0] value;

    assign value = a2_operand[32*lane +: 32];
    assign a2_addend[32*lane +: 32] = a2_invert ? ~{value[31] ^ a2_signed, value[30:0]} : value;
  end

  // one adder per lane also gives the compare for the four minimum and
  // maximum operators, whose carry out is old >= new
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] old_value;
    logic [31:0] addend;
    logic [31:0] new_value;
    logic [32:0] sum;
    logic        take_new;
    logic [31:0] early;
    logic [31:0] chosen;

    assign old_value = a3_old[32*lane +: 32];
    assign addend = a3_operand[32*lane +: 32];
    assign new_value = a3_compare ? ~{addend[31] ^ a3_signed, addend[30:0]} : addend;
    assign sum = prefix_add({old_value[31] ^ a3_signed, old_value[30:0]}, addend, a3_carry_in);
    assign take_new = sum[32] ^ a3_max;

    // the bitwise results are ready long before the sum and the carry out, so
    // they are merged first and the late terms enter the last gate
    assign early = (old_value & new_value & {32{a3_pick_and}})
                 | ((old_value | new_value) & {32{a3_pick_or}})
                 | ((old_value ^ new_value) & {32{a3_pick_xor}})
                 | (new_value & {32{a3_pick_new}});
    assign chosen = take_new ? new_value : old_value;
    assign a3_result[32*lane +: 32] = early | (sum[31:0] & {32{a3_pick_sum}}) | (chosen & {32{a3_compare}});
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
    a2_from_a5 <= a4_valid & (a4_entry == hit_index);
    a2_add <= m1_operator == RED_ADD;
    a2_compare <= (m1_operator == RED_SMIN) | (m1_operator == RED_SMAX) | (m1_operator == RED_UMIN)
                | (m1_operator == RED_UMAX);
    a2_signed <= (m1_operator == RED_SMIN) | (m1_operator == RED_SMAX);
    a2_max <= (m1_operator == RED_SMAX) | (m1_operator == RED_UMAX);
    a2_and <= m1_operator == RED_AND;
    a2_or <= m1_operator == RED_OR;
    a2_operand <= reduce_beat[SECTOR_BITS-1:0];

    a3_entry <= a2_entry;
    a3_pick_sum <= a2_update & a2_add;
    a3_pick_and <= a2_update & a2_and;
    a3_pick_or <= a2_update & a2_or;
    a3_pick_xor <= a2_update & ~a2_add & ~a2_compare & ~a2_and & ~a2_or;
    a3_pick_new <= ~a2_update;
    a3_compare <= a2_invert;
    // the carry in leaves out the update term, which an open ignores, so that
    // it stays a separate flop with eight loads instead of sharing the select's 512
    a3_carry_in <= a2_compare;
    a3_signed <= a2_invert & a2_signed;
    a3_max <= a2_max;
    a3_old <= a2_old;
    a3_operand <= a2_addend;

    a4_entry <= a3_entry;
    a4_result <= a3_result;
    a5_result <= a4_result;
  end

  // merged reduction, freed once it enters the request queue
  // the leaving entry is selected one-hot, as an AND-OR per bit instead of a 32-way mux tree
  logic [LINE_BITS-1:0]  out_line;
  logic [SLICE_BITS-1:0] out_slice;
  logic [3:0]            out_mask;
  logic [2:0]            out_operator;
  logic [ID_BITS-1:0]    out_tag;
  logic [COUNT_BITS-1:0] out_count;

  always_comb begin
    out_line = '0;
    out_slice = '0;
    out_mask = '0;
    out_operator = '0;
    out_tag = '0;
    out_count = '0;
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      out_line = out_line | (entry_line[i] & {LINE_BITS{out_select[i]}});
      out_slice = out_slice | (entry_slice[i] & {SLICE_BITS{out_select[i]}});
      out_mask = out_mask | (entry_mask[i] & {4{out_select[i]}});
      out_operator = out_operator | (entry_operator[i] & {3{out_select[i]}});
      out_tag = out_tag | (entry_tag[i] & {ID_BITS{out_select[i]}});
      out_count = out_count | (entry_count[i] & {COUNT_BITS{out_select[i]}});
    end
  end

  assign merged_header = make_header(OP_REDUCE, out_tag, {out_line, out_slice}, out_mask, {5'b00000, out_operator});
  assign merged_count = out_count;
  assign merged_operand = read_word[SECTOR_BITS-1:0];

  // open entries age every cycle
  assign wake = reduce_valid | a2_valid | a3_valid | a4_valid | (|entry_valid);

endmodule
