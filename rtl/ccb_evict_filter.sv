module ccb_evict_filter
  import ccb_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                clk,
  input  logic                rst,
  output logic                wake,

  // request path head
  input  logic                head_load,
  input  logic [1:0]          path_beats,
  input  logic                read_sent,
  input  logic [HDR_BITS-1:0] head_header,
  output logic [3:0]          evict_mask,

  // l2_in1 pins
  input  logic                in1_valid,
  input  logic                in1_ready,
  input  logic [HDR_BITS-1:0] in1_header,
  input  logic                in1_empty
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int READ_BITS = $clog2(REQ_TRACKER_ENTRIES + 1);
  localparam int GROUP_LSB = HDR_ADDR_LSB + SLICE_BITS;

  // last beat of an RDATA on l2_in1
  logic [3:0]            in1_op;
  logic                  in1_fire;
  logic                  in1_first;
  logic                  in1_last;
  logic [1:0]            beats_left;
  logic [GROUP_BITS-1:0] rdata_group;
  logic                  done_valid;
  logic [GROUP_BITS-1:0] done_group;

  assign in1_op = hdr_op(in1_header);
  assign in1_first = in1_op == OP_RDATA;
  assign in1_last = in1_first ? popcount4(hdr_mask(in1_header)) <= 3'd1 : (in1_op == OP_CONT) & (beats_left == 2'd1);
  assign in1_fire = in1_valid & in1_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= in1_fire & in1_last;
      if (in1_fire & in1_first)
        beats_left <= 2'(popcount4(hdr_mask(in1_header)) - 3'd1);
      else if (in1_fire & (in1_op == OP_CONT) & (beats_left != 2'd0))
        beats_left <= beats_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in1_fire & in1_first)
      rdata_group <= in1_header[GROUP_LSB +: GROUP_BITS];
    done_group <= in1_first ? in1_header[GROUP_LSB +: GROUP_BITS] : rdata_group;
  end

  // outstanding READs by group of lines, with the union of their sectors
  logic [GROUP_BITS-1:0] read_group;
  logic [READ_BITS-1:0]  reads [GROUPS];
  logic [3:0]            sectors [GROUPS];
  logic [1:0]            recent [GROUPS];

  assign read_group = head_header[GROUP_LSB +: GROUP_BITS];

  // an RDATA that completes after an EVICT was taken on l2_out0 but before the EVICT reaches the head must
  // still filter it, so the group stays closed until the beats then between the pins and the head have loaded.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                 read_up;
    logic                 read_down;
    logic [READ_BITS-1:0] reads_next;

    assign read_up = read_sent & (read_group == GROUP_BITS'(g));
    assign read_down = done_valid & (done_group == GROUP_BITS'(g));
    assign reads_next = reads[g] + READ_BITS'(read_up) - READ_BITS'(read_down);

    always_ff @(posedge clk) begin
      if (rst) begin
        reads[g] <= '0;
        sectors[g] <= '0;
        recent[g] <= '0;
      end else begin
        reads[g] <= reads_next;
        if (reads_next == '0)
          sectors[g] <= '0;
        else if (read_up)
          sectors[g] <= sectors[g] | hdr_mask(head_header);
        if (read_down)
          recent[g] <= path_beats;
        else if (head_load & (recent[g] != 2'd0))
          recent[g] <= recent[g] - 2'd1;
      end
    end
  end

  // sectors an EVICT at the head may clear
  logic [GROUP_BITS-1:0] evict_group;
  logic [3:0]            held_sectors;

  assign evict_group = head_header[GROUP_LSB +: GROUP_BITS];
  assign held_sectors = (recent[evict_group] != 2'd0) ? 4'b1111 : sectors[evict_group];
  assign evict_mask = hdr_mask(head_header) & ~held_sectors;

  assign wake = ~in1_empty | done_valid;

endmodule
