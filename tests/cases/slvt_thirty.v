// Netlist with 6 SLVT cells in 20, beside taps and fill that are not counted

module slvt_thirty (a, b, y);
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9, n10;
  wire n11, n12, n13, n14, n15, n16, n17, n18, n19;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
  NOR2xp33_ASAP7_75t_SL g5 (.A(n4), .B(a), .Y(n5));
  XOR2xp5_ASAP7_75t_SL g6 (.A(n5), .B(b), .Y(n6));
  INVx1_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_L g8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L g9 (.A(n8), .Y(n9));
  AND2x2_ASAP7_75t_L g10 (.A(n9), .B(a), .Y(n10));
  OR2x2_ASAP7_75t_L g11 (.A(n10), .B(b), .Y(n11));
  INVx1_ASAP7_75t_L g12 (.A(n11), .Y(n12));
  AO21x1_ASAP7_75t_L g13 (.A1(n12), .A2(a), .B(b), .Y(n13));
  OA21x2_ASAP7_75t_L g14 (.A1(n13), .A2(a), .B(b), .Y(n14));
  BUFx2_ASAP7_75t_L g15 (.A(n14), .Y(n15));
  INVx1_ASAP7_75t_L g16 (.A(n15), .Y(n16));
  INVx1_ASAP7_75t_R g17 (.A(n16), .Y(n17));
  INVx1_ASAP7_75t_R g18 (.A(n17), .Y(n18));
  BUFx2_ASAP7_75t_R g19 (.A(n18), .Y(n19));
  BUFx2_ASAP7_75t_R g20 (.A(n19), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  FILLER_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_R fill2 ();
endmodule
