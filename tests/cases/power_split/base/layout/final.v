// Power split case: a clock buffer, a clock gate, two flops, logic and one SRAM, written by hand
module split_case (clk, en, a, b, y);
  input clk;
  input en;
  input a;
  input b;
  output y;
  wire clk_root;
  wire clk_gated;
  wire lo;
  wire d0;
  wire q0;
  wire q1;
  wire [63:0] rd;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
  TIELOx1_ASAP7_75t_R u_tie (.L(lo));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_root), .ENA(en), .SE(lo), .GCLK(clk_gated));
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(d0));
  DFFHQNx1_ASAP7_75t_R \r_reg[0] (.CLK(clk_gated), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r_reg[1] (.CLK(clk_root), .D(q0), .QN(q1));
  INVx2_ASAP7_75t_R u_out (.A(q1), .Y(y));
  fakeram_256x64 u_sram (.clk(clk_root), .ce_in(en), .we_in(lo), .rd_out(rd));
endmodule
