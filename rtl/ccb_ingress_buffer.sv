module ccb_ingress_buffer
  import ccb_pkg::*;
#(
  parameter int ENTRIES = 20,
  parameter int BANKS = 5,
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] bank_data,
  input  logic [ENTRIES-1:0]            entry_write,
  input  logic [3:0]                    write_count,
  input  logic                          pop,
  output logic                          head_valid,
  output logic [BEAT_BITS-1:0]          head_data
);

  // each entry has its own clock gate in place of a load mux on each of its 320 flops
  logic [ENTRIES-1:0][BEAT_BITS-1:0] storage;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    ccb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= bank_data[e % BANKS];

    assign storage[e] = entry;
  end

  // head and occupancy
  logic [ENTRIES-1:0]     head_select;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH+1:0] written_count;
  logic [COUNT_WIDTH+1:0] next_count;

  // pop comes late through the head opcode and the port ready, so it only selects between two sums. The head
  // valid is a register of its own, because as a compare of the count it started the directory's D0 path.
  assign written_count = (COUNT_WIDTH + 2)'(count) + (COUNT_WIDTH + 2)'(write_count);
  assign next_count = pop ? written_count - 1'b1 : written_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= ENTRIES'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop)
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      count <= COUNT_WIDTH'(next_count);
      head_valid <= pop ? written_count > (COUNT_WIDTH + 2)'(1) : written_count != '0;
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      head_data = head_data | (storage[e] & {BEAT_BITS{head_select[e]}});
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (write_count <= 4'(BANKS)) else $error("class buffer took more entries in one cycle than it has banks");
      assert (next_count <= (COUNT_WIDTH + 2)'(ENTRIES)) else $error("class buffer overflow: the far side spent more credits than it had");
    end
  end

endmodule
