// Feeder: walks the output tile (y, lane group g, kernel row i) one segment a cycle and
// reads each segment from the full raster buffer. At the last segment of a tile it carries
// straight on into the other buffer when that one is full, so tiles follow back to back.
// A word's first segment waits for an output FIFO credit. For a kernel load the feeder
// stops at a tile boundary and reports held once every issued segment has left the tiles.
module rir_feeder #(
  parameter int unsigned CREDITS = 8,
  parameter int unsigned DOWNSTREAM_CYCLES = 17
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        read_full,
  input  logic        next_full,
  output logic        read_request,
  output logic [6:0]  read_row,
  output logic [2:0]  read_word,
  output logic        tile_release,
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,

  input  logic        credit_return,
  input  logic        load_hold,
  output logic        feeder_held,

  output logic        seg_valid,
  output logic [3:0]  seg_row,
  output logic        seg_last,
  output logic [79:0] seg_data
);

  // Issue to segment register is four cycles, so the last issued segment has left
  // the tiles' output registers DOWNSTREAM_CYCLES + 5 cycles after its issue.
  localparam int unsigned DRAIN = DOWNSTREAM_CYCLES + 3;
  localparam int unsigned QUIET_BITS = $clog2(DRAIN + 1);
  localparam int unsigned CREDIT_BITS = $clog2(CREDITS + 1);

  // Schedule
  logic                   active;
  logic [5:0]             y;
  logic [4:0]             g;
  logic [3:0]             i;
  logic [CREDIT_BITS-1:0] credits;
  logic                   word_start;
  logic                   issue;
  logic                   last_row;
  logic                   tile_end;

  assign word_start = !g[0] && i == 4'd0;
  assign issue = active && (!word_start || credits != '0);
  assign last_row = i == 4'd8;
  assign tile_end = issue && last_row && g == 5'd31 && y == 6'd63;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      y <= '0;
      g <= '0;
      i <= '0;
    end else begin
      if (!active) begin
        active <= read_full && !load_hold;
      end else if (tile_end) begin
        active <= next_full && !load_hold;
      end
      if (issue) begin
        i <= last_row ? 4'd0 : i + 4'd1;
        if (last_row) begin
          g <= g + 5'd1;
          if (g == 5'd31) begin
            y <= y + 6'd1;
          end
        end
      end
    end
  end

  // Output FIFO credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(issue && word_start) + CREDIT_BITS'(credit_return);
    end
  end

  assign read_request = issue;
  assign read_row = 7'(y) + 7'(i);
  assign read_word = g[4:2];
  assign tile_release = tile_end;

  // Segment pipeline, aligned with the raster store's request, SRAM pin and select stages
  logic       valid_r;
  logic       last_r;
  logic [3:0] row_r;
  logic [1:0] offset_r;
  logic       valid_a;
  logic       last_a;
  logic [3:0] row_a;
  logic [1:0] offset_a;
  logic       valid_b;
  logic       last_b;
  logic [3:0] row_b;
  logic [3:0] rotate_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      valid_r <= issue;
      valid_a <= valid_r;
      valid_b <= valid_a;
      seg_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    last_r <= last_row;
    row_r <= i;
    offset_r <= g[1:0];
    last_a <= last_r;
    row_a <= row_r;
    offset_a <= offset_r;
    last_b <= last_a;
    row_b <= row_a;
    rotate_b <= 4'(1 << offset_a);
    seg_last <= last_b;
  end

  // The tile takes the row one cycle ahead of its segment.
  assign seg_row = row_b;

  // Byte rotation by 2g mod 8, straight into the segment register. Idle cycles read
  // zero words from the raster store, so the register needs no load enable.
  logic [127:0] word_pair;
  logic [79:0]  rotated;

  assign word_pair = {high_word, low_word};

  always_comb begin
    rotated = '0;
    for (int k = 0; k < 4; k++) begin
      rotated = rotated | ({80{rotate_b[k]}} & word_pair[16*k +: 80]);
    end
  end

  always_ff @(posedge clk) begin
    seg_data <= rotated;
  end

  // Pause for a kernel load
  logic [QUIET_BITS-1:0] quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= QUIET_BITS'(DRAIN);
      feeder_held <= 1'b0;
    end else begin
      if (issue) begin
        quiet <= '0;
      end else if (quiet != QUIET_BITS'(DRAIN)) begin
        quiet <= quiet + 1'b1;
      end
      feeder_held <= load_hold && !active && quiet == QUIET_BITS'(DRAIN);
    end
  end

endmodule
