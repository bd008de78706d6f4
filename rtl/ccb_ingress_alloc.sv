module ccb_ingress_alloc
  import ccb_pkg::*;
#(
  parameter int ENTRIES = 20,
  parameter int BANKS = 5,
  localparam int ROWS = ENTRIES / BANKS,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int BANK_INDEX_BITS = $clog2(BANKS),
  localparam int SOURCES = 2 * SLOTS
) (
  input  logic                            clk,
  input  logic                            rst,

  // parse cycle
  input  logic [SOURCES-1:0][BANKS-1:0]   source_rank,
  input  logic [SOURCES:0]                source_count,

  // write cycle
  output logic [BANKS-1:0][SOURCES-1:0]   bank_source,
  output logic [ENTRIES-1:0]              entry_write,
  output logic [3:0]                      write_count
);

  // The tail register holds the position of the first entry of the flit in the write cycle, and its
  // one-hot entry count is registered beside it. The parse cycle starts at their sum, so the late
  // count of the flit being parsed only reaches a register.
  logic [BANK_INDEX_BITS-1:0] tail_bank;
  logic [ROW_BITS-1:0]        tail_row;
  logic [SOURCES:0]           pending;

  function automatic logic [BANK_INDEX_BITS+ROW_BITS-1:0] advance(input logic [BANK_INDEX_BITS-1:0] bank,
                                                                  input logic [ROW_BITS-1:0] row,
                                                                  input logic [SOURCES:0] count);
    logic [BANK_INDEX_BITS-1:0] next_bank;
    logic [ROW_BITS-1:0]        next_row;
    next_bank = '0;
    next_row = '0;
    for (int n = 0; n <= SOURCES; n++) begin
      logic [5:0] position;
      position = 6'(row) * 6'(BANKS) + 6'(bank) + 6'(n);
      if (position >= 6'(ENTRIES))
        position = position - 6'(ENTRIES);
      next_bank = next_bank | (BANK_INDEX_BITS'(position % 6'(BANKS)) & {BANK_INDEX_BITS{count[n]}});
      next_row = next_row | (ROW_BITS'(position / 6'(BANKS)) & {ROW_BITS{count[n]}});
    end
    return {next_row, next_bank};
  endfunction

  // Consecutive positions fall in consecutive banks, so the write of rank r lands in bank
  // start + r, in the start row or, past the last bank, in the next row.
  function automatic logic [BANK_INDEX_BITS-1:0] bank_rank(input int b, input logic [BANK_INDEX_BITS-1:0] first);
    return BANK_INDEX_BITS'(b) >= first ? BANK_INDEX_BITS'(b) - first : BANK_INDEX_BITS'(4'(b + BANKS) - 4'(first));
  endfunction

  // parse cycle
  logic [BANK_INDEX_BITS-1:0]         start_bank;
  logic [ROW_BITS-1:0]                start_row;
  logic [BANKS-1:0][SOURCES-1:0]      next_bank_source;

  assign {start_row, start_bank} = advance(tail_bank, tail_row, pending);

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < SOURCES; i++)
        next_bank_source[b][i] = source_rank[i][bank_rank(b, start_bank)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= '0;
      tail_row <= '0;
      pending <= (SOURCES + 1)'(1);
      bank_source <= '0;
    end else begin
      tail_bank <= start_bank;
      tail_row <= start_row;
      pending <= source_count;
      bank_source <= next_bank_source;
    end
  end

  // write cycle
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [BANK_INDEX_BITS-1:0] rank;
      logic [ROW_BITS-1:0]        row;
      rank = bank_rank(e % BANKS, tail_bank);
      row = tail_row;
      if (BANK_INDEX_BITS'(e % BANKS) < tail_bank)
        row = tail_row == ROW_BITS'(ROWS - 1) ? '0 : tail_row + 1'b1;
      entry_write[e] = (pending >> (rank + 1'b1)) != '0 && row == ROW_BITS'(e / BANKS);
    end
  end

  always_comb begin
    write_count = '0;
    for (int n = 0; n <= SOURCES; n++)
      write_count = write_count | (4'(n) & {4{pending[n]}});
  end

endmodule
