// Hand-off netlist of the cases: one tile, one SRAM, registers by name only
module rir_top (clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output [0:0] data_out;

  rir_tile u_tile_0 (.clk(clk));
  fakeram_256x64 \u_sram.u_macro  (.clk(clk));
  DFFHQNx1_ASAP7_75t_R \u_core.count[0]$_DFF_P_  (.CLK(clk));
endmodule
