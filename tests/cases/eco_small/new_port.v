// Synthesized netlist after a second change: z is a AND c
module small (clk, a, b, c, scan_en, y, z);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output y;
  output z;
  wire m1;
  wire q1n;
  AND3x1_ASAP7_75t_R u1 (.A(a), .B(b), .C(c), .Y(m1));
  DFFHQNx1_ASAP7_75t_R \r1$_SDFF_PP0_  (.CLK(clk), .D(m1), .QN(q1n));
  INVx1_ASAP7_75t_R u2 (.A(q1n), .Y(y));
  AND2x2_ASAP7_75t_R u3 (.A(a), .B(c), .Y(z));
endmodule
