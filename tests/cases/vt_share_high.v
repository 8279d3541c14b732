// Four cells, two of them SLVT: a 50% share.
module vt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
