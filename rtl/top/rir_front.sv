// Front end of the renderer: input port, bin sorter with its four bin SRAMs, rasterizer
module rir_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        poly_valid,
  output logic        poly_ready,
  input  logic [63:0] poly_data,
  input  logic        raster_write_ready,
  output logic        raster_write,
  output logic [6:0]  raster_row,
  output logic [3:0]  raster_word,
  output logic [63:0] raster_data,
  output logic        raster_done,
  output logic        overflow_event,
  output logic        bad_word_event,
  output logic [15:0] tile_number
);

  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [1:0]  buffer_full;
  logic        raster_buffer;
  logic        buffer_release;
  logic        read_enable;
  logic [8:0]  read_entry;
  logic [43:0] read_data;
  logic [2:0]  read_bin;
  logic [5:0]  read_page;
  logic [5:0]  head_page;
  logic [5:0]  tail_page;
  logic [3:0]  tail_fill;
  logic [5:0]  next_page;

  rir_input_port u_input (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .poly_valid  (poly_valid),
    .poly_ready  (poly_ready),
    .poly_data   (poly_data),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data)
  );

  rir_bin_sorter u_sorter (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .buffer_full    (buffer_full),
    .raster_buffer  (raster_buffer),
    .buffer_release (buffer_release),
    .read_enable    (read_enable),
    .read_entry     (read_entry),
    .read_data      (read_data),
    .read_bin       (read_bin),
    .read_page      (read_page),
    .head_page      (head_page),
    .tail_page      (tail_page),
    .tail_fill      (tail_fill),
    .next_page      (next_page),
    .overflow_event (overflow_event),
    .bad_word_event (bad_word_event),
    .tile_number    (tile_number)
  );

  rir_rasterizer u_rasterizer (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .buffer_full        (buffer_full),
    .raster_buffer      (raster_buffer),
    .buffer_release     (buffer_release),
    .read_enable        (read_enable),
    .read_entry         (read_entry),
    .read_data          (read_data),
    .read_bin           (read_bin),
    .read_page          (read_page),
    .head_page          (head_page),
    .tail_page          (tail_page),
    .tail_fill          (tail_fill),
    .next_page          (next_page),
    .raster_write_ready (raster_write_ready),
    .raster_write       (raster_write),
    .raster_row         (raster_row),
    .raster_word        (raster_word),
    .raster_data        (raster_data),
    .raster_done        (raster_done)
  );

endmodule
