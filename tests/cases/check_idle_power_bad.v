module check_idle_power_bad (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire stage;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(data_out));
endmodule
