module ccb_ingress_alloc
  import ccb_pkg::*;
#(
  parameter int ENTRIES = 20,
  localparam int BANKS = 4,
  localparam int ROWS = ENTRIES / BANKS,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int SOURCES = 2 * SLOTS
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [SOURCES-1:0][3:0]         source_rank,
  input  logic [3:0]                      write_count,
  output logic [BANKS-1:0][SOURCES-1:0]   bank_source,
  output logic [ENTRIES-1:0]              entry_write
);

  // tail of the buffer as bank and row
  logic [1:0]          tail_bank;
  logic [ROW_BITS-1:0] tail_row;

  // Consecutive positions fall in consecutive banks, so the write of rank r lands in bank
  // tail_bank + r, in the tail row or, past the last bank, in the next row.
  logic [BANKS-1:0][1:0]          bank_rank;
  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = 2'(b) - tail_bank;
      bank_write[b] = write_count > {2'b00, bank_rank[b]};
      bank_row[b] = tail_row;
      if (2'(b) < tail_bank)
        bank_row[b] = tail_row == ROW_BITS'(ROWS - 1) ? '0 : tail_row + 1'b1;
      for (int i = 0; i < SOURCES; i++)
        bank_source[b][i] = source_rank[i][bank_rank[b]];
    end
    for (int e = 0; e < ENTRIES; e++)
      entry_write[e] = bank_write[e % BANKS] && bank_row[e % BANKS] == ROW_BITS'(e / BANKS);
  end

  // advance the tail
  logic [3:0] bank_sum;
  logic [2:0] row_step;
  logic [3:0] row_sum;

  assign bank_sum = {2'b00, tail_bank} + write_count;
  assign row_step = {1'b0, bank_sum[3:2]};
  assign row_sum = 4'(tail_row) + 4'(row_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= '0;
      tail_row <= '0;
    end else begin
      tail_bank <= bank_sum[1:0];
      tail_row <= row_sum >= 4'(ROWS) ? ROW_BITS'(row_sum - 4'(ROWS)) : ROW_BITS'(row_sum);
    end
  end

endmodule
