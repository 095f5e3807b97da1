// Layout netlist of a small block: a register whose D is driven by one AOI21, one spare group
module absorb (clk, a, b, c, e, scan_en, y);
  input clk;
  input a;
  input b;
  input c;
  input e;
  input scan_en;
  output y;
  wire n1;
  wire q1n;
  wire spare_g00_lo;
  AOI21x1_ASAP7_75t_R g1 (.A1(a), .A2(b), .B(c), .Y(n1));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(scan_en), .SI(c), .QN(q1n));
  INVx1_ASAP7_75t_R g2 (.A(q1n), .Y(y));
  TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_lo));
  INVx2_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_lo), .Y());
  INVx2_ASAP7_75t_R spare_g00_inv_1 (.A(spare_g00_lo), .Y());
  NAND2x1_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  NOR2x1_ASAP7_75t_R spare_g00_nor2_0 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  NOR2x1_ASAP7_75t_R spare_g00_nor2_1 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  AOI21x1_ASAP7_75t_R spare_g00_aoi21_0 (.A1(spare_g00_lo), .A2(spare_g00_lo), .B(spare_g00_lo), .Y());
  OAI21x1_ASAP7_75t_R spare_g00_oai21_0 (.A1(spare_g00_lo), .A2(spare_g00_lo), .B(spare_g00_lo), .Y());
endmodule
