// Bad input for the SLVT share check: four of five standard cells are SLVT
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv3 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  DECAPx2_ASAP7_75t_L u_decap ();
endmodule
