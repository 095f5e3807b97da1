// Synthesized netlist after the change: r1 also loads when c and d are both low
module resub (clk, a, b, c, d, scan_en, y, w);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input scan_en;
  output y;
  output w;
  wire m1;
  wire m2;
  wire m3;
  wire q1n;
  NOR2x1_ASAP7_75t_R u1 (.A(c), .B(d), .Y(m1));
  OR3x1_ASAP7_75t_R u2 (.A(a), .B(b), .C(m1), .Y(m2));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(m2), .QN(q1n));
  INVx1_ASAP7_75t_R u3 (.A(q1n), .Y(y));
  XNOR2x1_ASAP7_75t_R u4 (.A(c), .B(d), .Y(m3));
  INVx1_ASAP7_75t_R u5 (.A(m3), .Y(w));
endmodule
