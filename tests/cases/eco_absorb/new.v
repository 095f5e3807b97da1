// Synthesized netlist after the change: r1 loads only while e is high
module absorb (clk, a, b, c, e, scan_en, y);
  input clk;
  input a;
  input b;
  input c;
  input e;
  input scan_en;
  output y;
  wire m1;
  wire m2;
  wire q1n;
  AOI21x1_ASAP7_75t_R u1 (.A1(a), .A2(b), .B(c), .Y(m1));
  AND2x2_ASAP7_75t_R u2 (.A(m1), .B(e), .Y(m2));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(m2), .QN(q1n));
  INVx1_ASAP7_75t_R u3 (.A(q1n), .Y(y));
endmodule
