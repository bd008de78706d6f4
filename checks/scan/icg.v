// latch_posedge_precontrol: the enable is taken while CLK is low
module scan_icg (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
