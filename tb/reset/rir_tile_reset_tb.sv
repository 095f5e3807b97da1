`timescale 1ns/1ps
// Control outputs of rir_tile after reset, from an unknown start
module rir_tile_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int AFTER_CYCLES = 100;
  localparam int REPORT_LIMIT = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mag_valid;
  logic [87:0] mag_data;
  logic [3:0]  scan_out;

  always #0.339 clk = ~clk;

  rir_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .seg_valid  (1'b0),
    .seg_row    (4'd0),
    .seg_last   (1'b0),
    .seg_data   (80'd0),
    .coef_load  (1'b0),
    .coef_addr  (5'd0),
    .coef_data  (64'd0),
    .mag_valid  (mag_valid),
    .mag_data   (mag_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  int unknown = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({mag_valid, scan_out})) begin
      if (unknown < REPORT_LIMIT) begin
        $display("%0d ps: mag_valid is %b, scan_out is %b", int'($realtime * 1000), mag_valid, scan_out);
      end
      unknown++;
    end
  end

  initial begin
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);
    if (unknown != 0) begin
      $error("RESET FAIL: %0d unknown samples of control outputs", unknown);
    end else begin
      $display("RESET PASS: control outputs known through %0d clk cycles after reset", AFTER_CYCLES);
    end
    $finish;
  end

endmodule
