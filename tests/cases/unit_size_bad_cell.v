module ccb (clk, l2_in0_valid);
  input clk;
  output l2_in0_valid;
  wire clk;
  wire l2_in0_valid;
  wire valid_q;
  wire valid_d;

  DFFHQNx1_ASAP7_75t_L \u_port_in0.valid$_DFF_P_  (
    .CLK(clk),
    .D(valid_d),
    .QN(valid_q)
  );
  INVx1_ASAP7_75t_R _1001_ (
    .A(valid_q),
    .Y(valid_d)
  );
  BUFx4_ASAP7_75t_R retime7 (
    .A(valid_d),
    .Y(l2_in0_valid)
  );
endmodule
