module scan_case (
  input        clk,
  input        pclk,
  input        rst_n,
  input        scan_en,
  input  [3:0] data_in,
  output       data_out,
  input        scan_in_clk0,
  input        scan_in_clk1,
  input        scan_in_clk2,
  input        scan_in_clk3,
  input        scan_in_clk4,
  input        scan_in_pclk0,
  output       scan_out_clk0,
  output       scan_out_clk1,
  output       scan_out_clk2,
  output       scan_out_clk3,
  output       scan_out_clk4,
  output       scan_out_pclk0
);

  wire tie_low, tie_high;
  wire rst_sync_n;
  wire se_a, se_b;
  wire gclk_0, gclk_4;
  wire si_0_0, q0_0, q0_1, si_0_2, q0_2, q0_3;
  wire q1_0, q1_1, q1_2, q1_3;
  wire q2_0, q2_1, si_2_2, q2_2, q2_3;
  wire q3_0, q3_1, q3_2, q3_3;
  wire q4_0, q4_1, q4_2, q4_3;
  wire si_5_0, q5_0, q5_1, q5_2;
  wire mix_0, mix_1;

  TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));
  TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));
  DFFHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(rst_n), .QN(rst_sync_n));

  // scan enable tree
  BUFx4_ASAP7_75t_R u_se_a (.A(scan_en), .Y(se_a));
  BUFx4_ASAP7_75t_L u_se_b (.A(se_a), .Y(se_b));

  // clk0, sound, with a hold inverter and a clock gate that only SE opens
  BUFx2_ASAP7_75t_R u_in_0 (.A(scan_in_clk0), .Y(si_0_0));
  SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk), .D(data_in[0]), .SE(se_a), .SI(si_0_0), .QN(q0_0));
  SDFHx2_ASAP7_75t_L flop0_1 (.CLK(clk), .D(q0_0), .SE(se_a), .SI(q0_0), .QN(q0_1));
  INVx1_ASAP7_75t_R u_hold_0 (.A(q0_1), .Y(si_0_2));
  ICGx1_ASAP7_75t_R u_gate_0 (.CLK(clk), .ENA(tie_low), .SE(se_b), .GCLK(gclk_0));
  SDFHx1_ASAP7_75t_SL flop0_2 (.CLK(gclk_0), .D(data_in[1]), .SE(se_b), .SI(si_0_2), .QN(q0_2));
  SDFHx1_ASAP7_75t_R flop0_3 (.CLK(gclk_0), .D(mix_0), .SE(se_b), .SI(q0_2), .QN(q0_3));
  BUFx2_ASAP7_75t_R u_out_0 (.A(q0_3), .Y(scan_out_clk0));

  // clk1, one flop with SE tied low
  SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk), .D(data_in[1]), .SE(se_a), .SI(scan_in_clk1), .QN(q1_0));
  SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk), .D(tie_high), .SE(tie_low), .SI(q1_0), .QN(q1_1));
  SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk), .D(q1_1), .SE(se_a), .SI(q1_1), .QN(q1_2));
  SDFHx1_ASAP7_75t_R flop1_3 (.CLK(clk), .D(q1_2), .SE(se_a), .SI(q1_2), .QN(q1_3));
  BUFx2_ASAP7_75t_R u_out_1 (.A(q1_3), .Y(scan_out_clk1));

  // clk2, through a NAND gate
  SDFHx1_ASAP7_75t_R flop2_0 (.CLK(clk), .D(data_in[2]), .SE(se_a), .SI(scan_in_clk2), .QN(q2_0));
  SDFHx1_ASAP7_75t_R flop2_1 (.CLK(clk), .D(q2_0), .SE(se_a), .SI(q2_0), .QN(q2_1));
  NAND2x1_ASAP7_75t_R u_break_2 (.A(q2_1), .B(data_in[2]), .Y(si_2_2));
  SDFHx1_ASAP7_75t_R flop2_2 (.CLK(clk), .D(q2_1), .SE(se_a), .SI(si_2_2), .QN(q2_2));
  SDFHx1_ASAP7_75t_R flop2_3 (.CLK(clk), .D(q2_2), .SE(se_a), .SI(q2_2), .QN(q2_3));
  BUFx2_ASAP7_75t_R u_out_2 (.A(q2_3), .Y(scan_out_clk2));

  // clk3, two flops feeding each other
  SDFHx1_ASAP7_75t_R flop3_0 (.CLK(clk), .D(data_in[3]), .SE(se_b), .SI(scan_in_clk3), .QN(q3_0));
  SDFHx1_ASAP7_75t_R flop3_1 (.CLK(clk), .D(q3_0), .SE(se_b), .SI(q3_2), .QN(q3_1));
  SDFHx1_ASAP7_75t_R flop3_2 (.CLK(clk), .D(q3_1), .SE(se_b), .SI(q3_1), .QN(q3_2));
  SDFHx1_ASAP7_75t_R flop3_3 (.CLK(clk), .D(q3_2), .SE(se_b), .SI(q3_2), .QN(q3_3));
  BUFx2_ASAP7_75t_R u_out_3 (.A(q3_3), .Y(scan_out_clk3));

  // clk4, one flop behind a clock gate with SE tied low
  ICGx1_ASAP7_75t_R u_gate_4 (.CLK(clk), .ENA(tie_low), .SE(tie_low), .GCLK(gclk_4));
  SDFHx1_ASAP7_75t_R flop4_0 (.CLK(clk), .D(data_in[0]), .SE(se_b), .SI(scan_in_clk4), .QN(q4_0));
  SDFHx1_ASAP7_75t_R flop4_1 (.CLK(clk), .D(q4_0), .SE(se_b), .SI(q4_0), .QN(q4_1));
  SDFHx1_ASAP7_75t_R flop4_2 (.CLK(gclk_4), .D(q4_1), .SE(se_b), .SI(q4_1), .QN(q4_2));
  SDFHx1_ASAP7_75t_R flop4_3 (.CLK(clk), .D(q4_2), .SE(se_b), .SI(q4_2), .QN(q4_3));
  BUFx2_ASAP7_75t_R u_out_4 (.A(q4_3), .Y(scan_out_clk4));

  // pclk0, sound, through a hold buffer
  HB1xp67_ASAP7_75t_R u_in_5 (.A(scan_in_pclk0), .Y(si_5_0));
  SDFHx1_ASAP7_75t_R flop5_0 (.CLK(pclk), .D(rst_sync_n), .SE(se_b), .SI(si_5_0), .QN(q5_0));
  SDFHx1_ASAP7_75t_R flop5_1 (.CLK(pclk), .D(q5_0), .SE(se_b), .SI(q5_0), .QN(q5_1));
  SDFHx1_ASAP7_75t_R flop5_2 (.CLK(pclk), .D(mix_1), .SE(se_b), .SI(q5_1), .QN(q5_2));
  BUFx2_ASAP7_75t_R u_out_5 (.A(q5_2), .Y(scan_out_pclk0));

  // functional logic
  NAND2x1_ASAP7_75t_R u_mix_0 (.A(q1_3), .B(q4_3), .Y(mix_0));
  NAND2x1_ASAP7_75t_R u_mix_1 (.A(q0_3), .B(q2_3), .Y(mix_1));
  NAND2x1_ASAP7_75t_R u_data_out (.A(mix_0), .B(q5_2), .Y(data_out));

endmodule
