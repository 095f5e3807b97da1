// Rasterizer, one raster row at a time
// For row r we walk the page list of bin r/9 and read one entry per cycle, the coverage
// pipeline adds each entry into the row accumulator, and the nine words of the row are
// written once the pipeline has drained. After row 71 the bin buffer goes back to the
// sorter and raster_done follows the last write.
module rir_rasterizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  buffer_full,
  output logic        raster_buffer,
  output logic        buffer_release,
  output logic        read_enable,
  output logic [8:0]  read_entry,
  input  logic [43:0] read_data,
  output logic [2:0]  read_bin,
  output logic [5:0]  read_page,
  input  logic [5:0]  head_page,
  input  logic [5:0]  tail_page,
  input  logic [3:0]  tail_fill,
  input  logic [5:0]  next_page,
  input  logic        raster_write_ready,
  output logic        raster_write,
  output logic [6:0]  raster_row,
  output logic [3:0]  raster_word,
  output logic [63:0] raster_data,
  output logic        raster_done
);

  typedef enum logic [2:0] {
    Idle,
    Setup,
    Read,
    Drain,
    Write,
    Finish
  } state_t;

  state_t      state;
  logic [6:0]  row;
  logic [3:0]  row_in_bin;
  logic [2:0]  bin;
  logic [5:0]  page;
  logic [2:0]  slot;
  logic [5:0]  last_page;
  logic [2:0]  last_slot;
  logic [5:0]  following_page;
  logic [3:0]  word;
  logic        writing;
  logic        last_entry;
  logic        busy;

  logic        fetch_valid;
  logic        entry_valid;
  logic [43:0] entry;
  logic        entry_clock;
  logic        span_valid;
  logic        pixel_valid;
  logic [143:0] pixel_select;
  logic [8:0]  left_product;
  logic [8:0]  right_product;
  logic [8:0]  full_product;
  logic [8:0]  word_enable;
  logic [63:0] row_data;
  logic        output_clock;

  assign read_bin       = bin;
  assign read_page      = page;
  assign read_enable    = state == Read;
  assign read_entry     = {page, slot};
  assign buffer_release = state == Finish;

  assign last_entry = (page == last_page) && (slot == last_slot);
  assign busy       = fetch_valid || entry_valid || span_valid || pixel_valid;

  // Row sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= Idle;
      raster_buffer <= 1'b0;
      writing       <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (buffer_full[raster_buffer]) begin
            state <= Setup;
          end
        end
        Setup: begin
          state <= (tail_fill == 4'd0) ? Drain : Read;
        end
        Read: begin
          if (last_entry) begin
            state <= Drain;
          end
        end
        Drain: begin
          if (!busy && (writing || raster_write_ready)) begin
            state   <= Write;
            writing <= 1'b1;
          end
        end
        Write: begin
          if (word == 4'd8) begin
            state <= (row == 7'd71) ? Finish : Setup;
          end
        end
        Finish: begin
          state         <= Idle;
          raster_buffer <= !raster_buffer;
          writing       <= 1'b0;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      Idle: begin
        row        <= 7'd0;
        row_in_bin <= 4'd0;
        bin        <= 3'd0;
      end
      Setup: begin
        page      <= head_page;
        slot      <= 3'd0;
        last_page <= tail_page;
        last_slot <= tail_fill[2:0] - 3'd1;
      end
      Read: begin
        if (slot == 3'd7) begin
          page <= following_page;
        end
        slot <= slot + 3'd1;
      end
      Drain: begin
        word <= 4'd0;
      end
      Write: begin
        word <= word + 4'd1;
        if (word == 4'd8) begin
          row <= row + 7'd1;
          if (row_in_bin == 4'd8) begin
            row_in_bin <= 4'd0;
            bin        <= bin + 3'd1;
          end else begin
            row_in_bin <= row_in_bin + 4'd1;
          end
        end
      end
      default: begin
      end
    endcase
    following_page <= next_page;
  end

  // Entry read
  rir_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      entry_valid <= fetch_valid;
    end
  end

  // Coverage and accumulation
  rir_coverage u_coverage (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .row           (row),
    .span_valid    (span_valid),
    .pixel_valid   (pixel_valid),
    .pixel_select  (pixel_select),
    .left_product  (left_product),
    .right_product (right_product),
    .full_product  (full_product),
    .word_enable   (word_enable)
  );

  rir_raster_row u_row (
    .clk           (clk),
    .test_enable   (test_enable),
    .clear         (state == Setup),
    .pixel_valid   (pixel_valid),
    .pixel_select  (pixel_select),
    .left_product  (left_product),
    .right_product (right_product),
    .full_product  (full_product),
    .word_enable   (word_enable),
    .read_word     (word),
    .read_data     (row_data)
  );

  // Raster writes
  rir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (state == Write),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    raster_row  <= row;
    raster_word <= word;
    raster_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raster_write <= 1'b0;
      raster_done  <= 1'b0;
    end else begin
      raster_write <= state == Write;
      raster_done  <= state == Finish;
    end
  end

endmodule
