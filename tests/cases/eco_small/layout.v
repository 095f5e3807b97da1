// Layout netlist of a small block with one spare group
module small (clk, a, b, c, scan_en, y, z);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output y;
  output z;
  wire n1;
  wire q1n;
  wire n2;
  wire spare_g00_lo;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n2), .SE(scan_en), .SI(c), .QN(q1n));
  INVx1_ASAP7_75t_R g2 (.A(q1n), .Y(y));
  OR2x2_ASAP7_75t_R g3 (.A(a), .B(c), .Y(z));
  TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_lo));
  INVx2_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_lo), .Y());
  INVx2_ASAP7_75t_R spare_g00_inv_1 (.A(spare_g00_lo), .Y());
  NAND2x1_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  NAND2x1_ASAP7_75t_R spare_g00_nand2_1 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  NOR2x1_ASAP7_75t_R spare_g00_nor2_0 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  BUFx4_ASAP7_75t_R spare_g00_buf_0 (.A(spare_g00_lo), .Y());
endmodule
