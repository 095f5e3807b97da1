// Bin sorter with the two bin buffers
// Each polygon word is classified and clipped, then written into every bin it touches,
// one bin per cycle in increasing order, into the buffer that the sorter fills. The
// end-of-tile word hands that buffer to the rasterizer once the last write is done, and
// the sorter moves to the other buffer, waiting only while that one is still being read.
module rir_bin_sorter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  output logic [1:0]  buffer_full,
  input  logic        raster_buffer,
  input  logic        buffer_release,
  input  logic        read_enable,
  input  logic [8:0]  read_entry,
  output logic [43:0] read_data,
  input  logic [2:0]  read_bin,
  input  logic [5:0]  read_page,
  output logic [5:0]  head_page,
  output logic [5:0]  tail_page,
  output logic [3:0]  tail_fill,
  output logic [5:0]  next_page,
  output logic        overflow_event,
  output logic        bad_word_event,
  output logic [15:0] tile_number
);

  localparam logic signed [15:0] WindowSize = 16'sd1152;

  // Raster row to bin
  function automatic logic [2:0] bin_of_row(input logic [6:0] row);
    logic [2:0] bin;
    bin = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (row >= 7'(9 * k)) begin
        bin = 3'(k);
      end
    end
    return bin;
  endfunction

  logic signed [15:0] x_left;
  logic signed [15:0] x_right;
  logic signed [15:0] y_bottom;
  logic signed [15:0] y_top;
  logic        is_control;
  logic        is_end;
  logic        is_empty;
  logic [10:0] clip_left;
  logic [10:0] clip_right;
  logic [10:0] clip_bottom;
  logic [10:0] clip_top;
  logic [6:0]  top_row;
  logic        word_take;
  logic        class_load;
  logic        class_clock;

  logic        class_valid;
  logic        class_end;
  logic [43:0] class_entry;
  logic [2:0]  class_first_bin;
  logic [2:0]  class_last_bin;

  logic        bin_valid;
  logic        bin_end;
  logic [43:0] bin_entry;
  logic [2:0]  bin_index;
  logic [2:0]  bin_last_index;
  logic        bin_last;
  logic        bin_clock;
  logic        bin_go;
  logic        bin_done;
  logic        bin_take;
  logic        fill_buffer;

  logic [1:0]  push;
  logic [8:0]  push_entry [2];
  logic [1:0]  push_dropped;
  logic [8:0]  entry;
  logic        dropped;

  logic        write_valid;
  logic        write_end;
  logic        write_buffer;
  logic [8:0]  write_entry;
  logic [43:0] write_entry_data;
  logic        write_clock;
  logic [63:0] write_data;

  logic [5:0]  table_head [2];
  logic [5:0]  table_tail [2];
  logic [3:0]  table_fill [2];
  logic [5:0]  table_next [2];

  logic [1:0]  read_select;
  logic [63:0] sram_data [4];
  // Only the low 11 bits of each stored field are read back, the rest are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Classify and clip
  // Emptiness is tested on the raw coordinates, which gives the same answer as testing the
  // clipped ones and keeps the compares beside the clip instead of behind it.
  assign x_left   = word_data[15:0];
  assign x_right  = word_data[31:16];
  assign y_bottom = word_data[47:32];
  assign y_top    = word_data[63:48];

  assign is_control = y_top <= y_bottom;
  assign is_end     = &word_data;
  assign is_empty   = (x_left >= x_right) || (x_left >= WindowSize) || (x_right <= 16'sd0) ||
                      (y_bottom >= WindowSize) || (y_top <= 16'sd0);

  assign clip_left   = x_left[15] ? 11'd0 : x_left[10:0];
  assign clip_right  = (x_right > WindowSize) ? 11'd1152 : x_right[10:0];
  assign clip_bottom = y_bottom[15] ? 11'd0 : y_bottom[10:0];
  assign clip_top    = (y_top > WindowSize) ? 11'd1152 : y_top[10:0];
  assign top_row     = clip_top[10:4] - {6'd0, clip_top[3:0] == 4'd0};

  assign word_ready = !class_valid || bin_take;
  assign word_take  = word_valid && word_ready;

  // The class registers take every word that is accepted. Their contents are read only
  // while class_valid is set, so the words that class_valid drops (control and empty ones)
  // leave no trace, and the gate's enable stays clear of the classification logic.
  assign class_load = word_take;

  rir_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_load),
    .test_enable (test_enable),
    .gated_clk   (class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_end       <= is_end;
    class_entry     <= {clip_top, clip_bottom, clip_right, clip_left};
    class_first_bin <= bin_of_row(clip_bottom[10:4]);
    class_last_bin  <= bin_of_row(top_row);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid    <= 1'b0;
      bad_word_event <= 1'b0;
    end else begin
      if (word_take) begin
        class_valid <= is_end || !(is_control || is_empty);
      end else if (bin_take) begin
        class_valid <= 1'b0;
      end
      bad_word_event <= word_take && is_control && !is_end;
    end
  end

  // Bin loop, one bin per cycle
  assign bin_go   = bin_valid && !buffer_full[fill_buffer];
  assign bin_done = bin_go && (bin_end || bin_last);
  assign bin_take = class_valid && (!bin_valid || bin_done);

  rir_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (bin_take),
    .test_enable (test_enable),
    .gated_clk   (bin_clock)
  );

  always_ff @(posedge bin_clock) begin
    bin_end        <= class_end;
    bin_entry      <= class_entry;
    bin_last_index <= class_last_bin;
  end

  always_ff @(posedge clk) begin
    if (bin_take) begin
      bin_index <= class_first_bin;
      bin_last  <= class_first_bin == class_last_bin;
    end else if (bin_go) begin
      bin_index <= bin_index + 3'd1;
      bin_last  <= (bin_index + 3'd1) == bin_last_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid   <= 1'b0;
      fill_buffer <= 1'b0;
      tile_number <= 16'd0;
    end else begin
      if (bin_take) begin
        bin_valid <= 1'b1;
      end else if (bin_done) begin
        bin_valid <= 1'b0;
      end
      if (bin_go && bin_end) begin
        fill_buffer <= !fill_buffer;
        tile_number <= tile_number + 16'd1;
      end
    end
  end

  // Page lists
  for (genvar t = 0; t < 2; t++) begin : g_table
    assign push[t] = bin_go && !bin_end && (fill_buffer == t[0]);

    rir_bin_table u_table (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .clear        (buffer_release && (raster_buffer == t[0])),
      .push         (push[t]),
      .push_bin     (bin_index),
      .push_entry   (push_entry[t]),
      .push_dropped (push_dropped[t]),
      .read_bin     (read_bin),
      .read_page    (read_page),
      .head_page    (table_head[t]),
      .tail_page    (table_tail[t]),
      .tail_fill    (table_fill[t]),
      .next_page    (table_next[t])
    );
  end

  assign entry   = push_entry[fill_buffer];
  assign dropped = push_dropped[fill_buffer];

  assign head_page = table_head[raster_buffer];
  assign tail_page = table_tail[raster_buffer];
  assign tail_fill = table_fill[raster_buffer];
  assign next_page = table_next[raster_buffer];

  // Write stage
  rir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bin_go),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_entry_data <= bin_entry;
  end

  always_ff @(posedge clk) begin
    write_buffer <= fill_buffer;
    write_entry  <= entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid    <= 1'b0;
      write_end      <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      write_valid    <= bin_go && !bin_end && !dropped;
      write_end      <= bin_go && bin_end;
      overflow_event <= bin_go && !bin_end && dropped;
    end
  end

  // Buffer hand-over
  // A buffer is marked full when the end-of-tile word reaches the write stage, so its last
  // entry has already been written.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (write_end && (write_buffer == t[0])) begin
          buffer_full[t] <= 1'b1;
        end else if (buffer_release && (raster_buffer == t[0])) begin
          buffer_full[t] <= 1'b0;
        end
      end
    end
  end

  // Bin SRAMs, two per buffer
  // The sorter never writes a buffer that the rasterizer holds, so a read simply takes the port.
  assign write_data = {5'd0, write_entry_data[43:33], 5'd0, write_entry_data[32:22],
                       5'd0, write_entry_data[21:11], 5'd0, write_entry_data[10:0]};

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic raster_owns;

    assign raster_owns = read_enable && (raster_buffer == m[1]);

    rir_sram_256x64 u_sram (
      .clk        (clk),
      .enable     ((raster_owns && (read_entry[8] == m[0])) ||
                   (write_valid && (write_buffer == m[1]) && (write_entry[8] == m[0]))),
      .write      (!raster_owns),
      .address    (raster_owns ? read_entry[7:0] : write_entry[7:0]),
      .write_data (write_data),
      .read_data  (sram_data[m])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= {raster_buffer, read_entry[8]};
  end

  assign read_word = sram_data[read_select];
  assign read_data = {read_word[58:48], read_word[42:32], read_word[26:16], read_word[10:0]};

endmodule
