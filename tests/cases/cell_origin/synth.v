// Cell origin cases: the synthesized netlist
module origin_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire lo;

  NAND2x1_ASAP7_75t_R _101_ (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R _102_ (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R _103_ (.A(n2), .Y(n3));
  TIELOx1_ASAP7_75t_R _104_ (.L(lo));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (.CLK(clk), .D(n3), .QN(y));
  fakeram_256x64 u_sram (.clk(clk), .ce_in(lo));
endmodule
