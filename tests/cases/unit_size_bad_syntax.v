module ccb (clk, l2_in0_valid);
  input clk;
  output l2_in0_valid;
  wire clk;
  wire l2_in0_valid;
  wire valid_q;

  DFFHQNx1_ASAP7_75t_L \u_port_in0.valid$_DFF_P_  (
    .CLK(clk),
    .D(valid_q)
    .QN(valid_q)
  );
  INVx1_ASAP7_75t_R _1001_ (
    .A(valid_q),
    .Y(l2_in0_valid)
  );
endmodule
