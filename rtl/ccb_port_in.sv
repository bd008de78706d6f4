module ccb_port_in #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             pin_valid,
  output logic             pin_ready,
  input  logic [WIDTH-1:0] pin_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             pin_fire;
  logic             main_free;

  assign pin_fire = pin_valid & ready;
  assign main_free = ~main_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | pin_fire;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else if (pin_fire) begin
      skid_valid <= 1'b1;
      ready <= 1'b0;
    end
  end

  // skid_data is enabled from flops alone, because the late ready of the next
  // stage already fans out to every bit of main_data
  always_ff @(posedge clk) begin
    if (main_free)
      main_data <= skid_valid ? skid_data : pin_data;
    if (ready & main_valid)
      skid_data <= pin_data;
  end

  assign pin_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
