module ccb_port_out #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             pin_valid,
  input  logic             pin_ready,
  output logic [WIDTH-1:0] pin_data,
  output logic             empty
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_empty;
  logic             ready;
  logic             in_fire;
  logic             main_free;

  assign in_fire = in_valid & ready;
  assign main_free = ~main_valid | pin_ready;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_empty <= 1'b1;
      ready <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      skid_empty <= 1'b1;
      ready <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      skid_empty <= 1'b0;
      ready <= 1'b0;
    end
  end

  // data registers behind their own clock gates, in place of a hold mux on
  // every bit. The late pin_ready reaches only the main gate, and the skid gate
  // opens from flops alone.
  logic main_clk;
  logic skid_clk;

  ccb_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (main_free & (skid_valid | in_valid)),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  ccb_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (ready & main_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // the select is kept in both polarities, so each bit maps to one AND-OR cell
  always_ff @(posedge main_clk)
    main_data <= (skid_data & {WIDTH{skid_valid}}) | (in_data & {WIDTH{skid_empty}});

  always_ff @(posedge skid_clk)
    skid_data <= in_data;

  assign in_ready = ready;
  assign pin_valid = main_valid;
  assign pin_data = main_data;
  assign empty = ~main_valid & ~skid_valid;

endmodule
