module ccb_egress_group_queue #(
  parameter int WIDTH = 147,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic [1:0]             pop_count,
  output logic [WIDTH-1:0]       head_data,
  output logic [WIDTH-1:0]       next_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // entries move toward entry 0 as groups leave, so the two oldest come straight from flops
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [COUNT_BITS-1:0] kept;
  logic [COUNT_BITS-1:0] count_next;

  assign kept = count - COUNT_BITS'(pop_count);
  assign count_next = kept + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_BITS'(i) < kept) begin
        if (pop_count == 2'd1)
          entries[i] <= entries[(i + 1) % DEPTH];
        else if (pop_count == 2'd2)
          entries[i] <= entries[(i + 2) % DEPTH];
      end else if (push && COUNT_BITS'(i) == kept) begin
        entries[i] <= push_data;
      end
    end
  end

  assign head_data = entries[0];
  assign next_data = entries[1];

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pop_count <= 2'd2 && 32'(pop_count) <= 32'(count))
        else $error("ccb_egress_group_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(count_next) <= DEPTH)
        else $error("ccb_egress_group_queue: overflow");
    end
  end

endmodule
