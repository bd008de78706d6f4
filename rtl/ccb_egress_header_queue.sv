module ccb_egress_header_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   early_push,
  input  logic [WIDTH-1:0]       early_data,
  input  logic                   late_write,
  input  logic                   late_push,
  input  logic [WIDTH-1:0]       late_data,
  input  logic [1:0]             pop_count,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic                   next_valid,
  output logic [WIDTH-1:0]       next_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = INDEX_BITS + 1;
  localparam int ROWS = DEPTH / 2;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [DEPTH-1:0]      tail_select;
  logic [DEPTH-1:0]      late_select;
  logic                  late_room;

  // storage
  // Every entry has its own clock gate and takes either push. The late entry is written whenever
  // late_write is asserted and counted only on late_push, so no gate enable waits for the handshake.
  assign late_room = 32'(count) + 32'(early_push) < DEPTH;

  always_comb begin
    tail_select = '0;
    tail_select[tail] = 1'b1;
    late_select = early_push ? {tail_select[DEPTH-2:0], tail_select[DEPTH-1]} : tail_select;
  end

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic             early_here;
    logic [WIDTH-1:0] entry;

    assign early_here = early_push && tail_select[e];

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (early_here || (late_write && late_select[e] && late_room)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= early_here ? early_data : late_data;

    assign entries[e] = entry;
  end

  // third and fourth held, read from even and odd banks
  logic [INDEX_BITS-1:0] third;
  logic [INDEX_BITS-2:0] third_even_row;
  logic [ROWS-1:0]       even_row;
  logic [ROWS-1:0]       odd_row;
  logic [WIDTH-1:0]      even_read;
  logic [WIDTH-1:0]      odd_read;
  logic [WIDTH-1:0]      third_data;
  logic [WIDTH-1:0]      fourth_data;

  assign third = head + INDEX_BITS'(2);
  assign third_even_row = third[INDEX_BITS-1:1] + (INDEX_BITS - 1)'(third[0]);

  always_comb begin
    even_row = '0;
    odd_row = '0;
    even_row[third_even_row] = 1'b1;
    odd_row[third[INDEX_BITS-1:1]] = 1'b1;
    even_read = '0;
    odd_read = '0;
    for (int r = 0; r < ROWS; r++) begin
      even_read |= {WIDTH{even_row[r]}} & entries[2 * r];
      odd_read |= {WIDTH{odd_row[r]}} & entries[2 * r + 1];
    end
  end

  assign third_data = third[0] ? odd_read : even_read;
  assign fourth_data = third[0] ? even_read : odd_read;

  // the first four after this cycle's pushes
  logic [3:0][WIDTH-1:0] element;
  logic [WIDTH-1:0]      first_pushed;

  assign first_pushed = early_push ? early_data : late_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (COUNT_WIDTH'(i) < count)
        element[i] = i == 0 ? head_data : i == 1 ? next_data : i == 2 ? third_data : fourth_data;
      else if (COUNT_WIDTH'(i) == count)
        element[i] = first_pushed;
      else
        element[i] = late_data;
    end
  end

  // head and next registers
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = count + COUNT_WIDTH'(early_push) + COUNT_WIDTH'(late_push) - COUNT_WIDTH'(pop_count);

  always_ff @(posedge clk) begin
    case (pop_count)
      2'd0: begin
        head_data <= element[0];
        next_data <= element[1];
      end
      2'd1: begin
        head_data <= element[1];
        next_data <= element[2];
      end
      default: begin
        head_data <= element[2];
        next_data <= element[3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head <= head + INDEX_BITS'(pop_count);
      tail <= tail + INDEX_BITS'(early_push) + INDEX_BITS'(late_push);
      count <= count_next;
      head_valid <= count_next != '0;
      next_valid <= count_next > COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pop_count <= 2'd2 && 32'(pop_count) <= 32'(count) + 32'(early_push))
        else $error("ccb_egress_header_queue: pop of %0d with %0d held", pop_count, count);
      assert (32'(count) + 32'(early_push) + 32'(late_push) <= DEPTH)
        else $error("ccb_egress_header_queue: overflow");
      assert (!late_push || late_write)
        else $error("ccb_egress_header_queue: late push without its write");
    end
  end

endmodule
