module ccb_port_out #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst,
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
      ready <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      ready <= 1'b0;
    end
  end

  // skid_data is enabled from flops alone, because the late ready of the next
  // stage already fans out to every bit of main_data
  always_ff @(posedge clk) begin
    if (main_free)
      main_data <= skid_valid ? skid_data : in_data;
    if (ready & main_valid)
      skid_data <= in_data;
  end

  assign in_ready = ready;
  assign pin_valid = main_valid;
  assign pin_data = main_data;
  assign empty = ~main_valid & ~skid_valid;

endmodule
