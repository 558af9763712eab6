module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire \u_core.q ;

  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
  DECAPx2_ASAP7_75t_L FILLER_0_2 ();
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \u_core.q_reg  (.CLK(clk), .D(n2), .QN(\u_core.q ));
  BUFx2_ASAP7_75t_SL u_out (.A(\u_core.q ), .Y(y));
  BUFx2_ASAP7_75t_R u_spare (.A(a), .Y());
  fakeram_256x64 u_ram (.clk(clk));
endmodule
