// Test input for the SLVT share check: 3 of 10 logic cells are SLVT (30%), above the limit
module slvt_over_limit (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv1 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_SL u_nand0 (.A(n1), .B(n2), .Y(n3));
  NAND2x1_ASAP7_75t_L u_nand1 (.A(n3), .B(a), .Y(n4));
  AND2x2_ASAP7_75t_L u_and0 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_R u_or0 (.A(n5), .B(n1), .Y(n6));
  AO21x1_ASAP7_75t_R u_ao0 (.A1(n6), .A2(n2), .B(n3), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u_inv2 (.A(n8), .Y(y));
  DFFHQNx1_ASAP7_75t_L \u_state.q$_DFF_P_  (.QN(), .CLK(clk), .D(n8));
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  FILLER_ASAP7_75t_SL u_fill0 ();
  DECAPx2_ASAP7_75t_SL u_decap0 ();
endmodule
