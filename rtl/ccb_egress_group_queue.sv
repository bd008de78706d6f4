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

  localparam int STORED = DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // A new group first lands in its own register, so the former drives one flop per bit and the
  // streamer can still take the group in the next cycle. Older groups move toward entry 0 as groups
  // leave, so the two oldest always come straight from flops.
  logic [WIDTH-1:0]      staged;
  logic                  staged_valid;
  logic [WIDTH-1:0]      entries [STORED];
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] kept;
  logic                  staged_taken;
  logic [COUNT_BITS-1:0] stored_next;

  assign kept = stored > COUNT_BITS'(pop_count) ? stored - COUNT_BITS'(pop_count) : '0;
  assign staged_taken = staged_valid && COUNT_BITS'(pop_count) > stored;
  assign stored_next = kept + COUNT_BITS'(staged_valid && !staged_taken);

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (COUNT_BITS'(i) < kept) begin
        if (pop_count == 2'd1)
          entries[i] <= entries[(i + 1) % STORED];
        else if (pop_count == 2'd2)
          entries[i] <= entries[(i + 2) % STORED];
      end else if (staged_valid && !staged_taken && COUNT_BITS'(i) == kept) begin
        entries[i] <= staged;
      end
    end
    if (push)
      staged <= push_data;
  end

  always_comb begin
    head_data = stored != '0 ? entries[0] : staged;
    next_data = stored > COUNT_BITS'(1) ? entries[1 % STORED] : staged;
  end

  assign count = stored + COUNT_BITS'(staged_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      staged_valid <= 1'b0;
    end else begin
      stored <= stored_next;
      staged_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pop_count <= 2'd2 && 32'(pop_count) <= 32'(count))
        else $error("ccb_egress_group_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(stored_next) <= STORED)
        else $error("ccb_egress_group_queue: overflow");
    end
  end

endmodule
