module ccb_egress_sector_queue
  import ccb_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   write,
  input  logic                   push,
  input  logic [SECTOR_BITS-1:0] push_data,
  input  logic [1:0]             pop_count,
  output logic [SECTOR_BITS-1:0] even_data,
  output logic [SECTOR_BITS-1:0] odd_data,
  output logic                   head_odd,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = INDEX_BITS + 1;
  localparam int ROWS = DEPTH / 2;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [DEPTH-1:0]      tail_select;
  logic                  room;

  // storage, one clock gate per entry
  // the tail entry is written whenever write is asserted and counted only on push, so the gate enables
  // come from flops and the input valid and never from the handshake
  assign room = count != COUNT_WIDTH'(DEPTH);

  always_comb begin
    tail_select = '0;
    tail_select[tail] = 1'b1;
  end

  logic [SECTOR_BITS-1:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [SECTOR_BITS-1:0] entry;

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && room && tail_select[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_data;

    assign entries[e] = entry;
  end

  // head and next come from opposite banks
  logic [ROWS-1:0]       even_row;
  logic [ROWS-1:0]       odd_row;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS-2:0] even_next_row;

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      even_data |= {SECTOR_BITS{even_row[r]}} & entries[2 * r];
      odd_data |= {SECTOR_BITS{odd_row[r]}} & entries[2 * r + 1];
    end
  end

  assign head_next = head + INDEX_BITS'(pop_count);
  assign even_next_row = head_next[INDEX_BITS-1:1] + (INDEX_BITS - 1)'(head_next[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      even_row <= ROWS'(1);
      odd_row <= ROWS'(1);
    end else begin
      head <= head_next;
      tail <= tail + INDEX_BITS'(push);
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop_count);
      even_row <= ROWS'(1) << even_next_row;
      odd_row <= ROWS'(1) << head_next[INDEX_BITS-1:1];
    end
  end

  assign head_odd = head[0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pop_count <= 2'd2 && COUNT_WIDTH'(pop_count) <= count)
        else $error("ccb_egress_sector_queue: pop of %0d with %0d held", pop_count, count);
      assert (!push || (write && room))
        else $error("ccb_egress_sector_queue: push without room or write");
    end
  end

endmodule
