// a small netlist with three of its five standard cells in SLVT (60%), and physical-only cells
module vt_slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL \u_inv.stage[0]  (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL state_q (.CLK(clk), .D(n2), .QN(q));
  AND2x2_ASAP7_75t_L u_and (.A(q), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLER_ASAP7_75t_R FILLER_0 ();
  DECAPx1_ASAP7_75t_R FILLER_1 ();
endmodule
