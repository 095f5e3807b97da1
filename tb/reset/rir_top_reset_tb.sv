`timescale 1ns/1ps
// Control outputs of rir_top after both resets, from an unknown start
module rir_top_reset_tb;

  localparam int RESET_CYCLES = 160;
  localparam int SETTLE_CYCLES = 8;
  localparam int AFTER_CYCLES = 400;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        poly_ready;
  logic        pix_valid;
  logic [63:0] pix_data;
  logic        pix_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  // Clocks
  always #0.339 clk = ~clk;
  always #5 pclk = ~pclk;

  // Every input but the resets is idle and defined from the start
  rir_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .poly_valid  (1'b0),
    .poly_ready  (poly_ready),
    .poly_data   (64'd0),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  int  unknown = 0;
  int  unknown_by_name [string];
  bit  checking = 1'b0;

  task automatic judge(string name, string value, bit known);
    if (!known) begin
      if (!unknown_by_name.exists(name)) begin
        $display("%0d ns: %s is %s", int'($realtime), name, value);
        unknown_by_name[name] = 0;
      end
      unknown_by_name[name]++;
      unknown++;
    end
  endtask

  // Sampled between edges of each clock
  always @(negedge clk) begin
    if (checking) begin
      judge("poly_ready", $sformatf("%b", poly_ready), !$isunknown(poly_ready));
      judge("pix_valid", $sformatf("%b", pix_valid), !$isunknown(pix_valid));
      judge("pix_last", $sformatf("%b", pix_last), !$isunknown(pix_last));
      judge("scan_out", $sformatf("%b", scan_out), !$isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      judge("apb_pready", $sformatf("%b", apb_pready), !$isunknown(apb_pready));
      judge("apb_pslverr", $sformatf("%b", apb_pslverr), !$isunknown(apb_pslverr));
    end
  end

  // Both resets low together, checked from well inside the reset to long after it
  initial begin
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);
    foreach (unknown_by_name[name]) begin
      $display("%s: %0d unknown samples", name, unknown_by_name[name]);
    end
    if (unknown != 0) begin
      $error("RESET FAIL: %0d unknown samples of control outputs", unknown);
    end else begin
      $display("RESET PASS: control outputs known through %0d clk cycles after reset", AFTER_CYCLES);
    end
    $finish;
  end

endmodule
