`timescale 1ns/1ps
// Scan shift of the top netlist with its tiles
module rir_top_scan_tb;

  import scan_chains_pkg::*;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode, both clocks at 200 MHz
  // Chain 8 shifts on pclk. Both clocks take the same edges here, which shift
  // mode allows because no chain crosses between them.
  always #2.5 clk = ~clk;

  rir_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .poly_valid  (1'b0),
    .poly_ready  (),
    .poly_data   (64'd0),
    .pix_valid   (),
    .pix_ready   (1'b0),
    .pix_data    (),
    .pix_last    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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
