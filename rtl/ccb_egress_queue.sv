module ccb_egress_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push_first,
  input  logic [WIDTH-1:0]       first_data,
  input  logic                   push_second,
  input  logic [WIDTH-1:0]       second_data,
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
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [ROW_BITS-1:0]   even_row;
  logic [ROW_BITS-1:0]   odd_row;
  logic [WIDTH-1:0]      even_read;
  logic [WIDTH-1:0]      odd_read;
  logic [INDEX_BITS:0]   count_next;

  // write side
  assign first_index = tail;
  assign second_index = tail + INDEX_BITS'(push_first);

  always_ff @(posedge clk) begin
    if (push_first && !first_index[0])
      even_entries[first_index[INDEX_BITS-1:1]] <= first_data;
    if (push_first && first_index[0])
      odd_entries[first_index[INDEX_BITS-1:1]] <= first_data;
    if (push_second && !second_index[0])
      even_entries[second_index[INDEX_BITS-1:1]] <= second_data;
    if (push_second && second_index[0])
      odd_entries[second_index[INDEX_BITS-1:1]] <= second_data;
  end

  // read side
  assign odd_row = head[INDEX_BITS-1:1];
  assign even_row = head[INDEX_BITS-1:1] + ROW_BITS'(head[0]);
  assign even_read = even_entries[even_row];
  assign odd_read = odd_entries[odd_row];
  assign head_data = head[0] ? odd_read : even_read;
  assign next_data = head[0] ? even_read : odd_read;

  // pointers
  assign count_next = count + ($clog2(DEPTH) + 1)'(push_first) + ($clog2(DEPTH) + 1)'(push_second)
                    - ($clog2(DEPTH) + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(pop_count);
      tail <= tail + INDEX_BITS'(push_first) + INDEX_BITS'(push_second);
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(pop_count) <= 32'(count) + 32'(push_first))
        else $error("ccb_egress_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(count) + 32'(push_first) + 32'(push_second) - 32'(pop_count) <= DEPTH)
        else $error("ccb_egress_queue: overflow");
    end
  end

endmodule
