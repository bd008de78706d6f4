module ccb_egress_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   early_push,
  input  logic [WIDTH-1:0]       early_data,
  input  logic                   late_push,
  input  logic [WIDTH-1:0]       late_data,
  input  logic [1:0]             pop_count,
  output logic [WIDTH-1:0]       head_data,
  output logic [WIDTH-1:0]       next_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ROWS = DEPTH / 2;
  localparam int ROW_BITS = INDEX_BITS - 1;

  // even and odd entries sit in separate banks, so head and head+1 each need only one read mux
  logic [WIDTH-1:0]      even_entries [ROWS];
  logic [WIDTH-1:0]      odd_entries [ROWS];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] early_index;
  logic [INDEX_BITS-1:0] late_index;
  logic                  late_free;
  logic [ROW_BITS-1:0]   even_row;
  logic [ROW_BITS-1:0]   odd_row;
  logic [WIDTH-1:0]      even_read;
  logic [WIDTH-1:0]      odd_read;
  logic [INDEX_BITS:0]   count_next;

  // write side
  // The late beat is written into its free entry in every cycle and counted only when late_push is
  // asserted, so the write enables of the whole array never wait for the handshake.
  assign early_index = tail;
  assign late_index = tail + INDEX_BITS'(early_push);
  assign late_free = 32'(count) + 32'(early_push) < DEPTH;

  always_ff @(posedge clk) begin
    if (early_push && !early_index[0])
      even_entries[early_index[INDEX_BITS-1:1]] <= early_data;
    if (early_push && early_index[0])
      odd_entries[early_index[INDEX_BITS-1:1]] <= early_data;
    if (late_free && !late_index[0])
      even_entries[late_index[INDEX_BITS-1:1]] <= late_data;
    if (late_free && late_index[0])
      odd_entries[late_index[INDEX_BITS-1:1]] <= late_data;
  end

  // read side
  assign odd_row = head[INDEX_BITS-1:1];
  assign even_row = head[INDEX_BITS-1:1] + ROW_BITS'(head[0]);
  assign even_read = even_entries[even_row];
  assign odd_read = odd_entries[odd_row];
  assign head_data = head[0] ? odd_read : even_read;
  assign next_data = head[0] ? even_read : odd_read;

  // pointers
  assign count_next = count + ($clog2(DEPTH) + 1)'(early_push) + ($clog2(DEPTH) + 1)'(late_push)
                    - ($clog2(DEPTH) + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(pop_count);
      tail <= tail + INDEX_BITS'(early_push) + INDEX_BITS'(late_push);
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(pop_count) <= 32'(count) + 32'(early_push))
        else $error("ccb_egress_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(count) + 32'(early_push) + 32'(late_push) <= DEPTH)
        else $error("ccb_egress_queue: overflow");
    end
  end

endmodule
