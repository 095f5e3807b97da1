`timescale 1ns/1ps
// Scan shift of the tile netlist
module rir_tile_scan_tb;

  import scan_chains_pkg::*;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode at 200 MHz
  always #2.5 clk = ~clk;

  rir_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .seg_valid  (1'b0),
    .seg_row    (4'd0),
    .seg_last   (1'b0),
    .seg_data   ('0),
    .coef_load  (1'b0),
    .coef_addr  (5'd0),
    .coef_data  (64'd0),
    .mag_valid  (),
    .mag_data   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush #(
    .CHAINS   (CHAINS),
    .LENGTH   (CHAIN_LENGTH),
    .INVERTED (CHAIN_INVERTED)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
