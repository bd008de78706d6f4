module ccb_egress_ack_queue #(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [4:0]             push_valid,
  input  logic [4:0][8:0]        push_entry,
  input  logic [2:0]             pop_count,
  output logic [3:0][8:0]        head_entry,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [8:0]            entries [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [4:0][2:0]       offset;
  logic [2:0]            push_count;
  logic [INDEX_BITS:0]   count_next;

  // pack the valid entries of this cycle behind the tail
  always_comb begin
    push_count = '0;
    for (int j = 0; j < 5; j++) begin
      offset[j] = push_count;
      push_count = push_count + 3'(push_valid[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      if (push_valid[j])
        entries[tail + INDEX_BITS'(offset[j])] <= push_entry[j];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      head_entry[k] = entries[head + INDEX_BITS'(k)];
  end

  // pointers
  assign count_next = count + ($clog2(DEPTH) + 1)'(push_count) - ($clog2(DEPTH) + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(pop_count);
      tail <= tail + INDEX_BITS'(push_count);
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(pop_count) <= 32'(count))
        else $error("ccb_egress_ack_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(count) + 32'(push_count) - 32'(pop_count) <= DEPTH)
        else $error("ccb_egress_ack_queue: overflow");
    end
  end

endmodule
