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
  logic [2:0]       count;
  logic [2:0]       after_pop;
  logic [DEPTH-1:0] shifted;
  logic             pop;

  assign pop = take_rdata | take_notify;
  assign after_pop = count - {2'b00, pop};
  assign shifted = pop ? {1'b0, kind[DEPTH-1:1]} : kind;

  // a presence set and a notify taken at the pins in one cycle go presence set first. Bits at and above
  // the count are never read, so the first free bit takes pin_rdata and the next one a notify whether or
  // not a handshake came, which leaves the late pin terms one gate from the flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      kind <= '0;
    end else begin
      count <= after_pop + {2'b00, pin_rdata} + {2'b00, pin_notify};
      for (int i = 0; i < DEPTH; i++) begin
        if (3'(i) == after_pop)
          kind[i] <= pin_rdata;
        else if (3'(i) == after_pop + 3'd1)
          kind[i] <= 1'b0;
        else
          kind[i] <= shifted[i];
      end
    end
  end

  assign rdata_turn = (count != '0) & kind[0];
  assign notify_turn = (count != '0) & ~kind[0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_rdata & take_notify));
      assert (!(take_rdata & !rdata_turn));
      assert (!(take_notify & !notify_turn));
    end
  end

endmodule
