module ccb_egress_header_queue #(
  parameter int DATA_WIDTH = 64,
  parameter int INFO_WIDTH = 1,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   early_push,
  input  logic [DATA_WIDTH-1:0]  early_data,
  input  logic [INFO_WIDTH-1:0]  early_info,
  input  logic                   late_write,
  input  logic                   late_push,
  input  logic [DATA_WIDTH-1:0]  late_data,
  input  logic [INFO_WIDTH-1:0]  late_info,
  input  logic [1:0]             pop_count,
  output logic                   head_valid,
  output logic [DATA_WIDTH-1:0]  head_data,
  output logic [INFO_WIDTH-1:0]  head_info,
  output logic                   next_valid,
  output logic [DATA_WIDTH-1:0]  next_data,
  output logic [INFO_WIDTH-1:0]  next_info,
  output logic [$clog2(DEPTH):0] count
);

  localparam int WIDTH = DATA_WIDTH + INFO_WIDTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = INDEX_BITS + 1;
  localparam int ROWS = DEPTH / 2;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [DEPTH-1:0]      tail_select;
  logic [DEPTH-1:0]      late_select;
  logic                  late_room;

  // storage, one clock gate per entry
  // the late entry is written whenever late_write is asserted and counted only on late_push, so no
  // gate enable waits for the handshake
  // the two pushes of a cycle always land in opposite banks, so each bank has one write mux and no
  // entry has its own
  assign late_room = 32'(count) + 32'(early_push) < DEPTH;

  always_comb begin
    tail_select = '0;
    tail_select[tail] = 1'b1;
    late_select = early_push ? {tail_select[DEPTH-2:0], tail_select[DEPTH-1]} : tail_select;
  end

  logic [WIDTH-1:0] first_write;
  logic [WIDTH-1:0] even_write;
  logic [WIDTH-1:0] odd_write;

  assign first_write = early_push ? {early_info, early_data} : {late_info, late_data};
  assign even_write = tail[0] ? {late_info, late_data} : first_write;
  assign odd_write = tail[0] ? first_write : {late_info, late_data};

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((early_push && tail_select[e]) || (late_write && late_select[e] && late_room)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (e % 2 == 0) begin : g_even
      always_ff @(posedge entry_clk)
        entry <= even_write;
    end else begin : g_odd
      always_ff @(posedge entry_clk)
        entry <= odd_write;
    end

    assign entries[e] = entry;
  end

  // head and next data, read from opposite banks
  logic [ROWS-1:0]        even_row;
  logic [ROWS-1:0]        odd_row;
  logic [WIDTH-1:0]       even_read;
  logic [WIDTH-1:0]       odd_read;
  logic [INDEX_BITS-1:0]  head_next;
  logic [INDEX_BITS-2:0]  even_next_row;

  always_comb begin
    even_read = '0;
    odd_read = '0;
    for (int r = 0; r < ROWS; r++) begin
      even_read |= {WIDTH{even_row[r]}} & entries[2 * r];
      odd_read |= {WIDTH{odd_row[r]}} & entries[2 * r + 1];
    end
  end

  assign head_data = head[0] ? odd_read[DATA_WIDTH-1:0] : even_read[DATA_WIDTH-1:0];
  assign next_data = head[0] ? even_read[DATA_WIDTH-1:0] : odd_read[DATA_WIDTH-1:0];

  assign head_next = head + INDEX_BITS'(pop_count);
  assign even_next_row = head_next[INDEX_BITS-1:1] + (INDEX_BITS - 1)'(head_next[0]);

  // third and fourth info, for the head and next info registers
  logic [INDEX_BITS-1:0] third;
  logic [INDEX_BITS-2:0] third_even_row;
  logic [INFO_WIDTH-1:0] third_even;
  logic [INFO_WIDTH-1:0] third_odd;
  logic [INFO_WIDTH-1:0] third_info;
  logic [INFO_WIDTH-1:0] fourth_info;

  assign third = head + INDEX_BITS'(2);
  assign third_even_row = third[INDEX_BITS-1:1] + (INDEX_BITS - 1)'(third[0]);
  assign third_even = entries[2 * third_even_row][WIDTH-1:DATA_WIDTH];
  assign third_odd = entries[2 * third[INDEX_BITS-1:1] + 1][WIDTH-1:DATA_WIDTH];
  assign third_info = third[0] ? third_odd : third_even;
  assign fourth_info = third[0] ? third_even : third_odd;

  // the first four after this cycle's pushes
  logic [3:0][INFO_WIDTH-1:0] element;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (COUNT_WIDTH'(i) < count)
        element[i] = i == 0 ? head_info : i == 1 ? next_info : i == 2 ? third_info : fourth_info;
      else if (COUNT_WIDTH'(i) == count && early_push)
        element[i] = early_info;
      else
        element[i] = late_info;
    end
  end

  always_ff @(posedge clk) begin
    case (pop_count)
      2'd0: begin
        head_info <= element[0];
        next_info <= element[1];
      end
      2'd1: begin
        head_info <= element[1];
        next_info <= element[2];
      end
      default: begin
        head_info <= element[2];
        next_info <= element[3];
      end
    endcase
  end

  // pointers
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = count + COUNT_WIDTH'(early_push) + COUNT_WIDTH'(late_push) - COUNT_WIDTH'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      even_row <= ROWS'(1);
      odd_row <= ROWS'(1);
    end else begin
      head <= head_next;
      tail <= tail + INDEX_BITS'(early_push) + INDEX_BITS'(late_push);
      count <= count_next;
      head_valid <= count_next != '0;
      next_valid <= count_next > COUNT_WIDTH'(1);
      even_row <= ROWS'(1) << even_next_row;
      odd_row <= ROWS'(1) << head_next[INDEX_BITS-1:1];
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
