module ccb_ingress_alloc
  import ccb_pkg::*;
#(
  parameter int ENTRIES = 20,
  parameter int BANKS = 5,
  localparam int ROWS = ENTRIES / BANKS,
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

  // the parse cycle starts at the tail of the flit in the write cycle plus that flit's registered
  // count, so the late count of the flit being parsed only reaches a register
  logic [BANKS-1:0] tail_bank;
  logic [ROWS-1:0]  tail_row;
  logic [SOURCES:0] pending;

  // parse cycle
  logic [BANKS-1:0]              start_bank;
  logic [2:0]                    start_wraps;
  logic [ROWS-1:0]               start_row;
  logic [BANKS-1:0][SOURCES-1:0] next_bank_source;

  always_comb begin
    start_bank = '0;
    start_wraps = '0;
    for (int n = 0; n <= SOURCES; n++) begin
      for (int b = 0; b < BANKS; b++) begin
        start_bank[(b + n) % BANKS] = start_bank[(b + n) % BANKS] | (pending[n] && tail_bank[b]);
        start_wraps[(b + n) / BANKS] = start_wraps[(b + n) / BANKS] | (pending[n] && tail_bank[b]);
      end
    end
    start_row = (tail_row & {ROWS{start_wraps[0]}})
              | ({tail_row[ROWS-2:0], tail_row[ROWS-1]} & {ROWS{start_wraps[1]}})
              | ({tail_row[ROWS-3:0], tail_row[ROWS-1:ROWS-2]} & {ROWS{start_wraps[2]}});
  end

  // consecutive positions fall in consecutive banks, so the write of rank r lands in bank start + r
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SOURCES; i++) begin
        next_bank_source[b][i] = 1'b0;
        for (int r = 0; r < BANKS; r++)
          next_bank_source[b][i] = next_bank_source[b][i] | (start_bank[(b - r + BANKS) % BANKS] && source_rank[i][r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= BANKS'(1);
      tail_row <= ROWS'(1);
      pending <= (SOURCES + 1)'(1);
      bank_source <= '0;
    end else begin
      tail_bank <= start_bank;
      tail_row <= start_row;
      pending <= source_count;
      bank_source <= next_bank_source;
    end
  end

  // write cycle, with banks before the tail bank in the next row
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic rank_hit;
      logic wrapped;
      rank_hit = 1'b0;
      wrapped = 1'b0;
      for (int r = 0; r < BANKS; r++)
        rank_hit = rank_hit | (tail_bank[(e % BANKS - r + BANKS) % BANKS] && (pending >> (r + 1)) != '0);
      for (int b = e % BANKS + 1; b < BANKS; b++)
        wrapped = wrapped | tail_bank[b];
      entry_write[e] = rank_hit && (wrapped ? tail_row[(e / BANKS + ROWS - 1) % ROWS] : tail_row[e / BANKS]);
    end
  end

  always_comb begin
    write_count = '0;
    for (int n = 0; n <= SOURCES; n++)
      write_count = write_count | (4'(n) & {4{pending[n]}});
  end

endmodule
