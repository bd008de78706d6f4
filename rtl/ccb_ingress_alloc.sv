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
  input  logic [SOURCES-1:0][BANKS-1:0]   source_rank,
  input  logic [SOURCES:0]                source_count,
  output logic [BANKS-1:0][SOURCES-1:0]   bank_source,
  output logic [ENTRIES-1:0]              entry_write,
  output logic [3:0]                      write_count
);

  // tail of the buffer as bank and row
  logic [BANK_INDEX_BITS-1:0] tail_bank;
  logic [ROW_BITS-1:0]        tail_row;

  // Consecutive positions fall in consecutive banks, so the write of rank r lands in bank
  // tail_bank + r, in the tail row or, past the last bank, in the next row.
  logic [BANKS-1:0][BANK_INDEX_BITS-1:0] bank_rank;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]        bank_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = BANK_INDEX_BITS'(b) - tail_bank;
      bank_row[b] = tail_row;
      if (BANK_INDEX_BITS'(b) < tail_bank) begin
        bank_rank[b] = BANK_INDEX_BITS'(4'(b + BANKS) - 4'(tail_bank));
        bank_row[b] = tail_row == ROW_BITS'(ROWS - 1) ? '0 : tail_row + 1'b1;
      end
      bank_write[b] = (source_count >> (bank_rank[b] + 1'b1)) != '0;
      for (int i = 0; i < SOURCES; i++)
        bank_source[b][i] = source_rank[i][bank_rank[b]];
    end
    for (int e = 0; e < ENTRIES; e++)
      entry_write[e] = bank_write[e % BANKS] && bank_row[e % BANKS] == ROW_BITS'(e / BANKS);
  end

  always_comb begin
    write_count = '0;
    for (int n = 0; n <= SOURCES; n++)
      write_count = write_count | (4'(n) & {4{source_count[n]}});
  end

  // The tail for every possible count is prepared from the flops, and the late one-hot count selects it.
  logic [BANK_INDEX_BITS-1:0] next_bank;
  logic [ROW_BITS-1:0]        next_row;

  always_comb begin
    next_bank = '0;
    next_row = '0;
    for (int n = 0; n <= SOURCES; n++) begin
      logic [5:0] position;
      position = 6'(tail_row) * 6'(BANKS) + 6'(tail_bank) + 6'(n);
      if (position >= 6'(ENTRIES))
        position = position - 6'(ENTRIES);
      next_bank = next_bank | (BANK_INDEX_BITS'(position % 6'(BANKS)) & {BANK_INDEX_BITS{source_count[n]}});
      next_row = next_row | (ROW_BITS'(position / 6'(BANKS)) & {ROW_BITS{source_count[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= '0;
      tail_row <= '0;
    end else begin
      tail_bank <= next_bank;
      tail_row <= next_row;
    end
  end

endmodule
