module ccb_dir_bank
  import ccb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    clearing,
  input  logic [SET_BITS-1:0]     clear_set,

  input  logic                    issue,
  input  logic [SET_BITS-1:0]     issue_set,
  output logic                    write_busy,
  output logic                    busy,

  input  logic                    d1_notify,
  input  logic                    d1_evict,
  input  logic [DIR_TAG_BITS-1:0] d1_tag,
  input  logic                    d1_tag_parity,
  input  logic [3:0]              d1_mask,
  input  logic                    same_set,

  input  logic [SET_BITS-1:0]     d2_set,

  input  logic                    inject_parity,
  output logic                    inject_done,
  output logic                    parity_seen,

  output logic                    alloc_valid,
  output logic                    alloc_victim,
  output logic [DIR_TAG_BITS-1:0] alloc_victim_tag,
  output logic [3:0]              alloc_mask,
  output logic                    alloc_parity
);

  localparam int MACROS = DIR_WAYS / 2;

  // balanced tree, because a chain of 30 XORs does not fit the D1 cycle
  function automatic logic parity(input logic [30:0] bits);
    logic [31:0] level;
    level = {1'b0, bits};
    for (int width = 16; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++)
        level[i] = level[2 * i] ^ level[2 * i + 1];
    return level[0];
  endfunction

  function automatic logic [DIR_WAYS-1:0] lowest_way(input logic [DIR_WAYS-1:0] ways);
    logic [DIR_WAYS-1:0] below;
    below = ways << 1;
    for (int shift = 1; shift < DIR_WAYS; shift = shift * 2)
      below = below | (below << shift);
    return ways & ~below;
  endfunction

  logic                    d1_valid;
  logic                    d2_valid;
  logic [63:0]             d2_word;
  logic [1:0]              d2_replace;
  logic [31:0]             previous_entry;
  logic [MACROS-1:0]       d2_macro;
  logic                    d2_half;
  logic                    d2_hit;
  logic                    d2_bad;
  logic                    d2_victim;
  logic                    d2_write;
  logic                    d2_notify;
  logic                    d2_evict;
  logic                    d2_fill;
  logic [DIR_TAG_BITS-1:0] d2_tag;
  logic                    d2_tag_parity;
  logic [3:0]              d2_mask;

  logic [MACROS-1:0]       ram_enable;
  logic [MACROS-1:0]       ram_write;
  logic [SET_BITS-1:0]     ram_address;
  logic [63:0]             ram_write_data;
  logic [63:0]             ram_read_data [MACROS];

  // macros
  assign write_busy = d2_valid & d2_write;
  assign ram_address = clearing ? clear_set : (write_busy ? d2_set : issue_set);

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    assign ram_write[m] = clearing | (write_busy & d2_macro[m]);
    assign ram_enable[m] = ram_write[m] | issue;

    ccb_dir_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[m]),
      .write      (ram_write[m]),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[m])
    );
  end

  // D0 into D1
  always_ff @(posedge clk) begin
    if (rst)
      d1_valid <= 1'b0;
    else
      d1_valid <= issue;
  end

  // D1 lookup
  logic                    same_tag;
  logic [3:0]              way_presence [DIR_WAYS];
  logic [DIR_WAYS-1:0]     bad;
  logic [DIR_WAYS-1:0]     present;
  logic [DIR_WAYS-1:0]     match;
  logic [DIR_WAYS-1:0]     free;
  logic [DIR_WAYS-1:0]     victim_start;
  logic [DIR_WAYS-1:0]     later_eligible;
  logic [DIR_WAYS-1:0]     victim_way;
  logic [DIR_WAYS-1:0]     fill_way;
  logic [MACROS-1:0]       hit_macro;
  logic [MACROS-1:0]       fill_macro;
  logic [MACROS-1:0]       chosen_macro;
  logic [63:0]             chosen_word;
  logic [1:0]              chosen_replace;
  logic                    chosen_half;
  logic [3:0]              hit_presence;
  logic                    d1_fill;
  logic                    fill_miss;
  logic                    hit;
  logic                    any_free;
  logic                    any_eligible;
  logic                    d1_victim;
  logic                    d1_write;

  // the entry that D2 writes in this cycle replaces the stale half of the macro output, as flags here and as
  // data in D2. The writing lookup read the other half one cycle earlier, and a write blocks D0, so no write
  // falls between the two reads and the macro output already holds that half.
  logic [MACROS-1:0][1:0] bypass;
  logic [31:0]            new_entry;
  logic [3:0]             new_presence;
  logic                   inject;
  logic                   bypass_inject;

  // a matching tag has the parity of d1_tag, so the hit needs the parity of bits 30:26 only and the full tree
  // stays on the fill side. A bypassed way takes its flags from the D2 registers, whose new entry has good parity
  // unless injected, so the merge logic runs beside the macro access instead of ahead of the compare. The bank
  // keeps its own D2 copy of the operation for this, since the shared stage registers reach all four banks
  // over long wires. A bypass is set only ahead of a D2 write, so its injection flag leaves out write_busy.
  logic new_present;
  logic new_match;

  assign same_tag = d2_tag == d1_tag;
  assign bypass_inject = d2_fill & inject_parity;
  assign new_present = |new_presence;
  assign new_match = new_present & ~bypass_inject & same_tag;

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_way
    logic [30:0] entry;
    logic        bypassed;
    logic        entry_present;

    assign entry = ram_read_data[w / 2][32 * (w % 2) +: 31];
    assign bypassed = bypass[w / 2][w % 2];
    assign entry_present = |entry[29:26];
    assign bad[w] = bypassed ? bypass_inject : parity(entry);
    assign present[w] = bypassed ? new_present : entry_present;
    assign way_presence[w] = bypassed ? new_presence : entry[29:26];
    assign match[w] = bypassed ? new_match
                    : entry_present & (entry[DIR_TAG_BITS-1:0] == d1_tag) & (d1_tag_parity == ^entry[30:26]);
    assign free[w] = ~present[w] & ~bad[w];
  end

  assign d1_fill = ~d1_notify & ~d1_evict;
  assign hit = |match;
  assign any_free = |free;
  assign any_eligible = |(~bad);
  assign fill_miss = d1_fill & ~hit;

  // victim: first way without parity error at or after the round-robin start, else the first overall
  assign later_eligible = ~bad & victim_start;
  assign victim_way = |later_eligible ? lowest_way(later_eligible) : lowest_way(~bad);
  assign fill_way = any_free ? lowest_way(free) : victim_way;

  always_comb begin
    hit_presence = '0;
    for (int w = 0; w < DIR_WAYS; w++)
      hit_presence = hit_presence | ({4{match[w]}} & way_presence[w]);
  end

  // hit is known well before the fill way, so it only gates the fill side of the select
  always_comb begin
    chosen_word = '0;
    chosen_replace = '0;
    for (int m = 0; m < MACROS; m++) begin
      hit_macro[m] = match[2 * m] | match[2 * m + 1];
      fill_macro[m] = fill_way[2 * m] | fill_way[2 * m + 1];
      chosen_macro[m] = hit_macro[m] | (fill_miss & fill_macro[m]);
      chosen_word = chosen_word | ({64{chosen_macro[m]}} & ram_read_data[m]);
      chosen_replace = chosen_replace | ({2{chosen_macro[m]}} & bypass[m]);
    end
  end

  assign chosen_half = fill_miss ? |(fill_way & 8'b1010_1010) : |(match & 8'b1010_1010);

  assign d1_victim = fill_miss & ~any_free & any_eligible;
  assign d1_write = d1_fill ? any_eligible : (hit & |(hit_presence & d1_mask));

  always_ff @(posedge clk) begin
    if (rst)
      victim_start <= '1;
    else if (d1_valid & d1_victim)
      for (int w = 0; w < DIR_WAYS; w++)
        victim_start[w] <= |(victim_way & ((DIR_WAYS'(1) << w) - 1'b1));
  end

  logic same_word;

  assign same_word = d1_valid & d1_write & same_set;

  always_ff @(posedge clk) begin
    if (rst)
      bypass <= '0;
    else
      for (int m = 0; m < MACROS; m++)
        bypass[m] <= {2{same_word & chosen_macro[m]}} & {chosen_half, ~chosen_half};
  end

  // D1 into D2
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d2_write <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_write <= d1_valid & d1_write;
    end
  end

  always_ff @(posedge clk) begin
    d2_word <= chosen_word;
    d2_replace <= chosen_replace;
    previous_entry <= new_entry;
    d2_macro <= chosen_macro;
    d2_half <= chosen_half;
    d2_hit <= hit;
    d2_bad <= |bad;
    d2_victim <= d1_victim;
    d2_notify <= d1_notify;
    d2_evict <= d1_evict;
    d2_tag <= d1_tag;
    d2_tag_parity <= d1_tag_parity;
    d2_mask <= d1_mask;
  end

  // D2 merge and write
  logic [29:0] old_entry;
  logic [3:0]  old_presence;
  logic [3:0]  inval_mask;
  logic [1:0]  changed_half;
  logic        old_from_previous;

  assign d2_fill = ~d2_notify & ~d2_evict;
  assign changed_half = {d2_half, ~d2_half};
  assign old_from_previous = |(d2_replace & changed_half);
  assign old_entry = ({30{old_from_previous}} & previous_entry[29:0])
                   | ({30{~old_from_previous & d2_half}} & d2_word[61:32])
                   | ({30{~old_from_previous & ~d2_half}} & d2_word[29:0]);
  assign old_presence = old_entry[29:26];

  always_comb begin
    if (d2_fill)
      new_presence = d2_hit ? (old_presence | d2_mask) : d2_mask;
    else
      new_presence = old_presence & ~d2_mask;
  end

  // the core registers drop inject_parity in the cycle after inject_done, before the next D2 can use it.
  assign inject = write_busy & d2_fill & inject_parity;
  assign new_entry = {1'b0, d2_tag_parity ^ (^new_presence) ^ inject, new_presence, d2_tag};
  assign inject_done = inject;

  // one AND-OR per bit, and the clear after reset turns every select off to write zeros
  logic [1:0] take_new;
  logic [1:0] take_previous;
  logic [1:0] take_word;

  assign take_new = changed_half & ~{2{clearing}};
  assign take_previous = ~changed_half & d2_replace & ~{2{clearing}};
  assign take_word = ~changed_half & ~d2_replace & ~{2{clearing}};

  for (genvar h = 0; h < 2; h++) begin : g_write
    assign ram_write_data[32 * h +: 32] = ({32{take_new[h]}} & new_entry)
                                        | ({32{take_previous[h]}} & previous_entry)
                                        | ({32{take_word[h]}} & d2_word[32 * h +: 32]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity_seen <= 1'b0;
    else if (d2_valid & d2_bad)
      parity_seen <= 1'b1;
  end

  // invalidation tracker entry
  always_comb begin
    if (d2_victim)
      inval_mask = old_presence;
    else if (d2_bad)
      inval_mask = d2_mask;
    else if (d2_hit)
      inval_mask = old_presence & d2_mask;
    else
      inval_mask = '0;
  end

  assign alloc_valid = d2_valid & (d2_notify | d2_victim);
  assign alloc_victim = d2_victim;
  assign alloc_victim_tag = old_entry[DIR_TAG_BITS-1:0];
  assign alloc_mask = inval_mask;
  assign alloc_parity = d2_notify & d2_bad;

  assign busy = d1_valid | d2_valid;

endmodule
