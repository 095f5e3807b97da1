// Sum of the eight tiles' weighted magnitudes, one intensity per lane. A carry-save tree
// reduces the eight 44-bit terms and the rounding constant to two vectors. The carry-propagate
// add is split over two stages at bit 24, and the upper half, saturated to 16 bits, is the
// intensity. Two lane groups are packed into one output word, and a word counter marks the
// last word of each tile.
module rir_sum #(
  parameter int unsigned TILES = 8,
  localparam int unsigned LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        result_valid,
  input  logic [TILES*LANES*44-1:0]   result_data,

  output logic                        word_valid,
  output logic [63:0]                 word_data,
  output logic                        word_last
);

  localparam int unsigned WIDTH = 48;
  localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(1) << 23;

  // Stage 1: carry-save tree
  logic [WIDTH-1:0] sum_vector   [LANES];
  logic [WIDTH-1:0] carry_vector [LANES];
  logic             valid_1;
  logic             stage_1_clk;

  rir_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_1_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_tree
    logic [WIDTH-1:0] term [TILES];
    logic [WIDTH-1:0] s0, c0, s1, c1, s2, c2;
    logic [WIDTH-1:0] s3, c3, s4, c4;
    logic [WIDTH-1:0] s5, c5, s6, c6;

    for (genvar k = 0; k < TILES; k++) begin : g_term
      assign term[k] = WIDTH'(result_data[(k*LANES+l)*44 +: 44]);
    end

    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_1a (.a(term[0]), .b(term[1]), .c(term[2]),   .sum(s0), .carry(c0));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_1b (.a(term[3]), .b(term[4]), .c(term[5]),   .sum(s1), .carry(c1));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_1c (.a(term[6]), .b(term[7]), .c(ROUND_HALF), .sum(s2), .carry(c2));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_2a (.a(s0), .b(c0), .c(s1), .sum(s3), .carry(c3));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_2b (.a(c1), .b(s2), .c(c2), .sum(s4), .carry(c4));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_3  (.a(s3), .b(c3), .c(s4), .sum(s5), .carry(c5));
    rir_sum_compressor #(.WIDTH(WIDTH)) u_level_4  (.a(s5), .b(c5), .c(c4), .sum(s6), .carry(c6));

    always_ff @(posedge stage_1_clk) begin
      sum_vector[l] <= s6;
      carry_vector[l] <= c6;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= result_valid;
    end
  end

  // Stage 2: carry out of the low half. The rounding drops bits 23 to 0, so only their
  // carry is kept.
  localparam int unsigned HALF = WIDTH / 2;

  logic [HALF-1:0] high_sum   [LANES];
  logic [HALF-1:0] high_carry [LANES];
  logic            low_carry  [LANES];
  logic            valid_2;
  logic            stage_2_clk;

  rir_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gated_clk   (stage_2_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_low
    logic [HALF:0] low_total;

    assign low_total = {1'b0, sum_vector[l][HALF-1:0]} + {1'b0, carry_vector[l][HALF-1:0]};

    always_ff @(posedge stage_2_clk) begin
      high_sum[l] <= sum_vector[l][WIDTH-1:HALF];
      high_carry[l] <= carry_vector[l][WIDTH-1:HALF];
      low_carry[l] <= low_total[HALF];
    end
  end

  // Stage 3: high half, saturated to 16 bits
  logic [15:0] intensity [LANES];
  logic        valid_3;
  logic        odd_3;
  logic        stage_3_clk;

  rir_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gated_clk   (stage_3_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_high
    logic [HALF-1:0] rounded;

    assign rounded = high_sum[l] + high_carry[l] + HALF'(low_carry[l]);

    always_ff @(posedge stage_3_clk) begin
      intensity[l] <= (|rounded[HALF-1:16]) ? 16'hFFFF : rounded[15:0];
    end
  end

  // The first lane group of a word is even, so odd_3 starts at one.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      odd_3 <= 1'b1;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      if (valid_2) begin
        odd_3 <= !odd_3;
      end
    end
  end

  // Packing and word count
  logic [16*LANES-1:0] low_half;
  logic [9:0]          word_count;
  logic                low_half_clk;

  rir_clock_gate u_low_half_gate (
    .clk         (clk),
    .enable      (valid_3 && !odd_3),
    .test_enable (test_enable),
    .gated_clk   (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= {intensity[1], intensity[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 10'd1;
    end
  end

  assign word_valid = valid_3 && odd_3;
  assign word_data = {intensity[1], intensity[0], low_half};
  assign word_last = &word_count;

endmodule
