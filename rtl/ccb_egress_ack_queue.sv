module ccb_egress_ack_queue #(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [4:0]             push_valid,
  input  logic [4:0][8:0]        push_entry,
  input  logic [2:0]             pop_count,
  output logic [3:0][8:0]        head_entry,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = INDEX_BITS + 1;

  logic [DEPTH-1:0] tail_select;
  logic [DEPTH-1:0] head_select;
  logic [4:0][2:0]  offset;
  logic [2:0]       push_count;

  // pack the valid entries of this cycle in order
  logic [4:0][8:0] packed_entry;

  always_comb begin
    push_count = '0;
    for (int j = 0; j < 5; j++) begin
      offset[j] = push_count;
      push_count = push_count + 3'(push_valid[j]);
    end
    for (int m = 0; m < 5; m++) begin
      packed_entry[m] = '0;
      for (int j = m; j < 5; j++)
        packed_entry[m] |= {9{push_valid[j] && offset[j] == 3'(m)}} & push_entry[j];
    end
  end

  // storage, one clock gate per entry
  // packed entry m goes m entries past the one-hot tail
  logic [8:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] entry;
    logic [4:0] hit;
    logic [8:0] write_entry;

    always_comb begin
      write_entry = '0;
      for (int m = 0; m < 5; m++) begin
        hit[m] = tail_select[(e + DEPTH - m) % DEPTH] && push_count > 3'(m);
        write_entry |= {9{tail_select[(e + DEPTH - m) % DEPTH]}} & packed_entry[m];
      end
    end

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit != '0),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_entry;

    assign entries[e] = entry;
  end

  // the four oldest, by a one-hot head
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_entry[k] = '0;
      for (int e = 0; e < DEPTH; e++)
        head_entry[k] |= {9{head_select[(e + DEPTH - k) % DEPTH]}} & entries[e];
    end
  end

  // pointers
  logic [COUNT_WIDTH-1:0] count_next;
  logic [DEPTH-1:0]       head_next;
  logic [DEPTH-1:0]       tail_next;

  assign count_next = count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(pop_count);

  always_comb begin
    case (pop_count)
      3'd1: head_next = {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      3'd2: head_next = {head_select[DEPTH-3:0], head_select[DEPTH-1:DEPTH-2]};
      3'd3: head_next = {head_select[DEPTH-4:0], head_select[DEPTH-1:DEPTH-3]};
      3'd4: head_next = {head_select[DEPTH-5:0], head_select[DEPTH-1:DEPTH-4]};
      default: head_next = head_select;
    endcase
    case (push_count)
      3'd1: tail_next = {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      3'd2: tail_next = {tail_select[DEPTH-3:0], tail_select[DEPTH-1:DEPTH-2]};
      3'd3: tail_next = {tail_select[DEPTH-4:0], tail_select[DEPTH-1:DEPTH-3]};
      3'd4: tail_next = {tail_select[DEPTH-5:0], tail_select[DEPTH-1:DEPTH-4]};
      3'd5: tail_next = {tail_select[DEPTH-6:0], tail_select[DEPTH-1:DEPTH-5]};
      default: tail_next = tail_select;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= DEPTH'(1);
      tail_select <= DEPTH'(1);
      count <= '0;
    end else begin
      head_select <= head_next;
      tail_select <= tail_next;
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
