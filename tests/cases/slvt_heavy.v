// Small netlist with a third of its logic cells in SLVT
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
 NOR2xp33_ASAP7_75t_R u5 (.A(n4), .B(a), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();
 FILLER_ASAP7_75t_R fill1 ();
 DECAPx2_ASAP7_75t_R decap1 ();
 fakeram_256x64 bank ();
endmodule
