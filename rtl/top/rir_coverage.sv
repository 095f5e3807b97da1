// Coverage of one bin entry over one raster row
// The first stage finds the vertical overlap with the row and the span of pixels the entry
// touches, with the partial widths of its two edge pixels. The second stage forms the three
// possible products and gives every pixel a code that picks one of them: only the two edge
// pixels of a span can be partly covered in x, so the pixels between them take 16 * oy.
module rir_coverage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         entry_valid,
  input  logic [43:0]  entry,
  input  logic [6:0]   row,
  output logic         span_valid,
  output logic         pixel_valid,
  output logic [143:0] pixel_select,
  output logic [8:0]   left_product,
  output logic [8:0]   right_product,
  output logic [8:0]   full_product,
  output logic [8:0]   word_enable
);

  logic [10:0] x_left;
  logic [10:0] x_right;
  logic [10:0] y_bottom;
  logic [10:0] y_top;
  logic [10:0] right_inside;
  logic [4:0]  top_offset;
  logic [4:0]  bottom_offset;
  logic [4:0]  overlap;
  logic [4:0]  left_width;
  logic [4:0]  right_width;
  logic        span_clock;
  logic        pixel_clock;

  logic [6:0]  span_left;
  logic [6:0]  span_right;
  logic [4:0]  span_left_width;
  logic [4:0]  span_right_width;
  logic [4:0]  span_overlap;

  assign x_left   = entry[10:0];
  assign x_right  = entry[21:11];
  assign y_bottom = entry[32:22];
  assign y_top    = entry[43:33];

  // Vertical overlap with the row, offsets from the row's lower edge
  always_comb begin
    if (y_top[10:4] > row) begin
      top_offset = 5'd16;
    end else if (y_top[10:4] == row) begin
      top_offset = {1'b0, y_top[3:0]};
    end else begin
      top_offset = 5'd0;
    end

    if (y_bottom[10:4] < row) begin
      bottom_offset = 5'd0;
    end else if (y_bottom[10:4] == row) begin
      bottom_offset = {1'b0, y_bottom[3:0]};
    end else begin
      bottom_offset = 5'd16;
    end
  end

  assign overlap = (top_offset > bottom_offset) ? top_offset - bottom_offset : 5'd0;

  // Edge pixels and their widths
  assign right_inside = x_right - 11'd1;
  assign left_width   = (x_right[10:4] == x_left[10:4]) ? {1'b0, x_right[3:0]} - {1'b0, x_left[3:0]}
                                                        : 5'd16 - {1'b0, x_left[3:0]};
  assign right_width  = {1'b0, right_inside[3:0]} + 5'd1;

  // Span stage
  rir_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (test_enable),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span_left        <= x_left[10:4];
    span_right       <= right_inside[10:4];
    span_left_width  <= left_width;
    span_right_width <= right_width;
    span_overlap     <= overlap;
  end

  // Pixel stage
  rir_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (span_valid),
    .test_enable (test_enable),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    left_product  <= 9'(span_left_width * span_overlap);
    right_product <= 9'(span_right_width * span_overlap);
    full_product  <= {span_overlap, 4'd0};
    for (int p = 0; p < 72; p++) begin
      if (7'(p) == span_left) begin
        pixel_select[2*p +: 2] <= 2'b10;
      end else if (7'(p) == span_right) begin
        pixel_select[2*p +: 2] <= 2'b11;
      end else if ((7'(p) > span_left) && (7'(p) < span_right)) begin
        pixel_select[2*p +: 2] <= 2'b01;
      end else begin
        pixel_select[2*p +: 2] <= 2'b00;
      end
    end
    for (int w = 0; w < 9; w++) begin
      word_enable[w] <= (span_overlap != 5'd0) && (span_left[6:3] <= 4'(w)) && (span_right[6:3] >= 4'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      span_valid  <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      span_valid  <= entry_valid;
      pixel_valid <= span_valid;
    end
  end

endmodule
