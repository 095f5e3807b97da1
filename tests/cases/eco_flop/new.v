// Synthesized netlist after the change: a sticky register s, set by a
module small (clk, a, scan_en, scan_in, y, scan_out);
  input clk;
  input a;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
  wire q1;
  wire q2;
  wire sq;
  wire sv;
  wire m;
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(a), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \s$_DFF_P_  (.CLK(clk), .D(m), .QN(sq));
  INVx1_ASAP7_75t_R u4 (.A(sq), .Y(sv));
  OR2x2_ASAP7_75t_R u5 (.A(a), .B(sv), .Y(m));
  INVx1_ASAP7_75t_R g1 (.A(q2), .Y(y));
  assign scan_out = 1'b0;
endmodule
