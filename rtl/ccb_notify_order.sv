module ccb_notify_order
  import ccb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // handshakes at the pins, in the order the L2 made them
  input  logic pin_rdata,
  input  logic pin_notify,

  // operations taken by the directory
  input  logic take_rdata,
  input  logic take_notify,

  output logic rdata_turn,
  output logic notify_turn
);

  // each port register holds two entries, so at most four handshakes wait between the pins and the directory
  localparam int DEPTH = 4;

  // one bit per waiting handshake: 1 for a presence set, 0 for a write-notify
  logic [DEPTH-1:0] kind;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] shifted;
  logic             pop;
  logic             one_more;
  logic             two_more;

  // the occupancy is a thermometer code, bit i set while more than i handshakes wait, so that the late pin
  // terms only pick among shifts of it and need no adder
  assign pop = take_rdata | take_notify;
  assign kept = pop ? {1'b0, held[DEPTH-1:1]} : held;
  assign shifted = pop ? {1'b0, kind[DEPTH-1:1]} : kind;
  assign one_more = pin_rdata | pin_notify;
  assign two_more = pin_rdata & pin_notify;

  // a presence set and a notify taken at the pins in one cycle go presence set first. Bits at and above
  // the occupancy are never read, so the first free bit takes pin_rdata and the next one a notify whether or
  // not a handshake came.
  logic [DEPTH+1:0] below;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;

  assign below = {kept, 2'b11};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = ~below[i + 2] & below[i + 1];
      second_free[i] = ~below[i + 1] & below[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      kind <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        held[i] <= below[i + 2] | (one_more & below[i + 1]) | (two_more & below[i]);
        if (first_free[i])
          kind[i] <= pin_rdata;
        else if (second_free[i])
          kind[i] <= 1'b0;
        else
          kind[i] <= shifted[i];
      end
    end
  end

  assign rdata_turn = held[0] & kind[0];
  assign notify_turn = held[0] & ~kind[0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_rdata & take_notify));
      assert (!(take_rdata & !rdata_turn));
      assert (!(take_notify & !notify_turn));
    end
  end

endmodule
