// Boatbill-RIR reference image renderer, top level
module rir_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        poly_valid,
  output logic        poly_ready,
  input  logic [63:0] poly_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_last,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int unsigned TILES = 8;
  localparam int unsigned SEG_BITS = 80;
  localparam int unsigned MAG_BITS = 88;
  localparam int unsigned BROADCAST_STAGES = 2;
  localparam int unsigned RETURN_STAGES = 1;
  localparam int unsigned OUTPUT_WORDS = 8;

  // seg_valid with seg_last at a tile's pins to its mag_valid
  localparam int unsigned TILE_PORT_LATENCY = 15;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Core reset
  logic             reset;
  logic [TILES-1:0] tile_rst_n;

  rir_reset #(
    .TILES (TILES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .tile_rst_n (tile_rst_n)
  );

  // Input port, bin sorter and rasterizer
  logic        raster_write_ready;
  logic        raster_write;
  logic [6:0]  raster_row;
  logic [3:0]  raster_word;
  logic [63:0] raster_data;
  logic        raster_done;
  logic        overflow_event;
  logic        bad_word_event;
  logic [15:0] tile_number;

  rir_front u_front (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .poly_valid         (poly_valid),
    .poly_ready         (poly_ready),
    .poly_data          (poly_data),
    .raster_write_ready (raster_write_ready),
    .raster_write       (raster_write),
    .raster_row         (raster_row),
    .raster_word        (raster_word),
    .raster_data        (raster_data),
    .raster_done        (raster_done),
    .overflow_event     (overflow_event),
    .bad_word_event     (bad_word_event),
    .tile_number        (tile_number)
  );

  // Raster buffers
  logic        read_request;
  logic [6:0]  read_row;
  logic [2:0]  read_word;
  logic        tile_release;
  logic        read_full;
  logic        next_full;
  logic [63:0] low_word;
  logic [63:0] high_word;

  rir_raster_store u_raster (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .raster_write_ready (raster_write_ready),
    .raster_write       (raster_write),
    .raster_row         (raster_row),
    .raster_word        (raster_word),
    .raster_data        (raster_data),
    .raster_done        (raster_done),
    .read_request       (read_request),
    .read_row           (read_row),
    .read_word          (read_word),
    .tile_release       (tile_release),
    .read_full          (read_full),
    .next_full          (next_full),
    .low_word           (low_word),
    .high_word          (high_word)
  );

  // Feeder
  logic                credit_return;
  logic                load_hold;
  logic                feeder_held;
  logic                feed_valid;
  logic [3:0]          feed_row;
  logic                feed_last;
  logic [SEG_BITS-1:0] feed_data;

  rir_feeder #(
    .CREDITS           (OUTPUT_WORDS),
    .DOWNSTREAM_CYCLES (BROADCAST_STAGES + TILE_PORT_LATENCY)
  ) u_feeder (
    .clk           (clk),
    .reset         (reset),
    .read_full     (read_full),
    .next_full     (next_full),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_word     (read_word),
    .tile_release  (tile_release),
    .low_word      (low_word),
    .high_word     (high_word),
    .credit_return (credit_return),
    .load_hold     (load_hold),
    .feeder_held   (feeder_held),
    .seg_valid     (feed_valid),
    .seg_row       (feed_row),
    .seg_last      (feed_last),
    .seg_data      (feed_data)
  );

  // APB, crossings, kernel store and load engine
  logic [TILES-1:0] load_strobe;
  logic [4:0]       load_address;
  logic [63:0]      load_data;

  rir_control u_control (
    .clk            (clk),
    .reset          (reset),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_enable    (test_enable),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .load_hold      (load_hold),
    .feeder_held    (feeder_held),
    .coef_load      (load_strobe),
    .coef_addr      (load_address),
    .coef_data      (load_data),
    .overflow_event (overflow_event),
    .bad_word_event (bad_word_event),
    .tile_number    (tile_number)
  );

  // Broadcast and result return
  logic                      seg_valid;
  logic [3:0]                seg_row;
  logic                      seg_last;
  logic [SEG_BITS-1:0]       seg_data;
  logic [TILES-1:0]          coef_load;
  logic [4:0]                coef_addr;
  logic [63:0]               coef_data;
  logic [TILES-1:0]          mag_valid;
  logic [TILES*MAG_BITS-1:0] mag_data;
  logic                      result_valid;
  logic [TILES*MAG_BITS-1:0] result_data;

  rir_broadcast #(
    .TILES         (TILES),
    .STAGES        (BROADCAST_STAGES),
    .RETURN_STAGES (RETURN_STAGES),
    .SEG_BITS      (SEG_BITS),
    .MAG_BITS      (MAG_BITS)
  ) u_broadcast (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .feed_valid     (feed_valid),
    .feed_row       (feed_row),
    .feed_last      (feed_last),
    .feed_data      (feed_data),
    .load_in        (load_strobe),
    .address_in     (load_address),
    .coefficient_in (load_data),
    .seg_valid      (seg_valid),
    .seg_row        (seg_row),
    .seg_last       (seg_last),
    .seg_data       (seg_data),
    .coef_load      (coef_load),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .mag_valid      (mag_valid),
    .mag_data       (mag_data),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  // Convolution tiles, scan_out is stitched in the layout
  /* verilator lint_off PINCONNECTEMPTY */
  rir_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[0]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[0]),
    .mag_data  (mag_data[0*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[1]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[1]),
    .mag_data  (mag_data[1*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[2]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[2]),
    .mag_data  (mag_data[2*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[3]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[3]),
    .mag_data  (mag_data[3*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[4]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[4]),
    .mag_data  (mag_data[4*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[5]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[5]),
    .mag_data  (mag_data[5*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[6]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[6]),
    .mag_data  (mag_data[6*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  rir_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load[7]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid[7]),
    .mag_data  (mag_data[7*MAG_BITS +: MAG_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Intensity sum and output
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  rir_sum #(
    .TILES (TILES)
  ) u_sum (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .result_valid (result_valid),
    .result_data  (result_data),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last)
  );

  rir_output #(
    .DEPTH (OUTPUT_WORDS)
  ) u_output (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .credit_return (credit_return),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last)
  );

endmodule
