// Raster store: two buffers of four SRAM banks between the rasterizer and the feeder.
// The rasterizer fills the buffer marked free, and raster_done marks it full. The feeder
// reads only the full buffer, two banks of one row a cycle, and releases it when it has
// issued the last segment of the tile. Write and read requests are registered, turned
// into bank addresses and registered again at the SRAM pins. The two words of a read come
// back three cycles after the request.
module rir_raster_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  output logic        raster_write_ready,
  input  logic        raster_write,
  input  logic [6:0]  raster_row,
  input  logic [3:0]  raster_word,
  input  logic [63:0] raster_data,
  input  logic        raster_done,

  input  logic        read_request,
  input  logic [6:0]  read_row,
  input  logic [2:0]  read_word,
  input  logic        tile_release,
  output logic        read_full,
  output logic        next_full,
  output logic [63:0] low_word,
  output logic [63:0] high_word
);

  // Write and read request registers
  logic        write_valid;
  logic [6:0]  write_row;
  logic [3:0]  write_word;
  logic [63:0] write_staged;
  logic        write_staged_clk;
  logic        request_valid;
  logic        request_buffer;
  logic [6:0]  request_row;
  logic [2:0]  request_word;
  logic        release_pending;

  // Buffer states
  logic [1:0] full;
  logic       write_buffer;
  logic       read_buffer;
  logic [1:0] full_next;
  logic       write_buffer_next;

  // A released buffer turns free one cycle after the release, when its last read has
  // reached the SRAM pin registers. The read side switches buffers at once.
  always_comb begin
    full_next = full;
    write_buffer_next = write_buffer;
    if (raster_done) begin
      full_next[write_buffer] = 1'b1;
      write_buffer_next = !write_buffer;
    end
    if (release_pending) begin
      full_next[!read_buffer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      raster_write_ready <= 1'b0;
      release_pending <= 1'b0;
      write_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      full <= full_next;
      write_buffer <= write_buffer_next;
      if (tile_release) begin
        read_buffer <= !read_buffer;
      end
      raster_write_ready <= !full_next[write_buffer_next];
      release_pending <= tile_release;
      write_valid <= raster_write;
      request_valid <= read_request;
    end
  end

  rir_clock_gate u_write_staged_gate (
    .clk         (clk),
    .enable      (raster_write),
    .test_enable (test_enable),
    .gated_clk   (write_staged_clk)
  );

  always_ff @(posedge write_staged_clk) begin
    write_row <= raster_row;
    write_word <= raster_word;
    write_staged <= raster_data;
  end

  always_ff @(posedge clk) begin
    request_buffer <= read_buffer;
    request_row <= read_row;
    request_word <= read_word;
  end

  assign read_full = full[read_buffer];
  assign next_full = full[!read_buffer];

  // Bank addresses
  logic [7:0] write_address;
  logic [7:0] read_base;
  logic [7:0] even_read_address;
  logic [7:0] odd_read_address;

  assign write_address = 8'(write_row[6:1] * 3'd5) + 8'(write_word[3:1]);
  assign read_base = 8'(request_row[6:1] * 3'd5);
  assign odd_read_address = read_base + 8'(request_word[2:1]);
  assign even_read_address = odd_read_address + 8'(request_word[0]);

  // SRAM pin registers
  logic [1:0]  filling;
  logic [3:0]  bank_enable  [2];
  logic        buffer_write [2];
  logic [7:0]  even_address [2];
  logic [7:0]  odd_address  [2];
  logic [63:0] write_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer_pins
    assign filling[b] = (write_buffer == 1'(b)) && !full[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[b] <= 4'b0000;
        buffer_write[b] <= 1'b0;
      end else if (filling[b]) begin
        bank_enable[b] <= write_valid ? 4'(1 << {write_row[0], write_word[0]}) : 4'b0000;
        buffer_write[b] <= 1'b1;
      end else begin
        bank_enable[b] <= (request_valid && request_buffer == 1'(b)) ? (request_row[0] ? 4'b1100 : 4'b0011) : 4'b0000;
        buffer_write[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (filling[b]) begin
        even_address[b] <= write_address;
        odd_address[b] <= write_address;
      end else begin
        even_address[b] <= even_read_address;
        odd_address[b] <= odd_read_address;
      end
    end
  end

  logic write_data_clk;

  rir_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= write_staged;
  end

  // Raster SRAMs, bank k of buffer b at g_bank[4b+k]
  logic [63:0] read_data [8];

  for (genvar s = 0; s < 8; s++) begin : g_bank
    rir_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[s / 4][s % 4]),
      .write      (buffer_write[s / 4]),
      .address    ((s % 2 == 1) ? odd_address[s / 4] : even_address[s / 4]),
      .write_data (write_data),
      .read_data  (read_data[s])
    );
  end

  // Read select, aligned with the SRAM pins and then with the read data
  logic       select_valid;
  logic       select_buffer;
  logic       select_parity;
  logic       select_swap;
  logic [7:0] low_select;
  logic [7:0] high_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_buffer <= request_buffer;
    select_parity <= request_row[0];
    select_swap <= request_word[0];
  end

  always_ff @(posedge clk) begin
    low_select <= select_valid ? 8'(1 << {select_buffer, select_parity, select_swap}) : 8'h00;
    high_select <= select_valid ? 8'(1 << {select_buffer, select_parity, !select_swap}) : 8'h00;
  end

  // Two-bank select on the SRAM outputs
  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int s = 0; s < 8; s++) begin
      low_word = low_word | ({64{low_select[s]}} & read_data[s]);
      high_word = high_word | ({64{high_select[s]}} & read_data[s]);
    end
  end

endmodule
