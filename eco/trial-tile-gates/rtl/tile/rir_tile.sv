// Convolution tile: one coherent 9x9 complex kernel applied to LANES neighbouring output
// pixels. Each cycle one raster row segment is multiplied by one kernel row and the nine
// row sums of a lane group are accumulated exactly. The amplitude is then rounded to 16
// bits, squared and weighted. The pipeline never stalls, and a result reaches the output
// register 14 cycles after the last row's segment is in the input register.
module rir_tile #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   seg_valid,
  input  logic [3:0]             seg_row,
  input  logic                   seg_last,
  input  logic [8*(LANES+8)-1:0] seg_data,
  input  logic                   coef_load,
  input  logic [4:0]             coef_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            coef_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   mag_valid,
  output logic [44*LANES-1:0]    mag_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  logic reset;
  logic test_enable;

  assign reset = ~rst_n;
  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // edge registers
  logic [LANES+7:0][7:0] segment;
  logic [3:0]            row;
  logic                  load;
  logic [4:0]            load_address;
  logic [59:0]           load_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '0;
      load <= 1'b0;
    end else begin
      row <= seg_row;
      load <= coef_load;
    end
  end

  always_ff @(posedge clk) begin
    segment <= seg_data;
    load_address <= coef_addr;
    load_data <= coef_data[59:0];
  end

  // valid chain, stage 6 onwards one pulse per lane group
  logic [14:0] valid;
  logic [5:0]  last;
  logic [4:0]  first;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= seg_valid;
      valid[5:1] <= valid[4:0];
      valid[6] <= valid[5] & last[5];
      valid[14:7] <= valid[13:6];
    end
  end

  // stage clocks
  logic [14:1] stage_enable;
  logic [14:1] stage_clock;

  always_comb begin
    stage_enable = valid[13:0];
    stage_enable[6] = valid[5] & last[5];
  end

  for (genvar stage = 1; stage <= 14; stage++) begin : g_stage_gate
    rir_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // row flags
  always_ff @(posedge clk) begin
    first[0] <= row[3:1] == 3'd0;
    last[0] <= seg_last & seg_valid;
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : g_flags
    always_ff @(posedge stage_clock[stage]) begin
      last[stage] <= last[stage-1];
    end

    if (stage <= 4) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        first[stage] <= first[stage-1];
      end
    end
  end

  // coefficients and their Booth digits, part 0 real and part 1 imaginary
  logic [1:0][8:0][4:0] one;
  logic [1:0][8:0][4:0] two;
  logic [1:0][8:0][4:0] negative;
  logic [5:0]           weight_one;
  logic [5:0]           weight_two;
  logic [5:0]           weight_negative;
  logic                 weight_top;
  logic [10:0]          weight_correction;

  rir_tile_coefficients u_coefficients (
    .clk               (clk),
    .test_enable       (test_enable),
    .load              (load),
    .address           (load_address),
    .data              (load_data),
    .row               (row),
    .one               (one),
    .two               (two),
    .negative          (negative),
    .weight_one        (weight_one),
    .weight_two        (weight_two),
    .weight_negative   (weight_negative),
    .weight_top        (weight_top),
    .weight_correction (weight_correction)
  );

  logic [1:0][11:0] negative_count_low;
  logic [1:0][9:2]  negative_count_high;

  for (genvar part = 0; part < 2; part++) begin : g_part
    rir_tile_negative_count u_negative_count (
      .clock_stage1 (stage_clock[1]),
      .negative     (negative[part]),
      .count_low    (negative_count_low[part]),
      .count_high   (negative_count_high[part])
    );
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]        sign;
    logic [1:0][14:0]  folded;

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [21:0] row_sum;

      rir_tile_amplitude_tree u_tree (
        .clock_stage1        (stage_clock[1]),
        .clock_stage2        (stage_clock[2]),
        .clock_stage3        (stage_clock[3]),
        .clock_stage4        (stage_clock[4]),
        .pixels              (segment[lane +: 9]),
        .one                 (one[part]),
        .two                 (two[part]),
        .negative            (negative[part]),
        .negative_count_low  (negative_count_low[part]),
        .negative_count_high (negative_count_high[part]),
        .row_sum             (row_sum)
      );

      rir_tile_accumulator u_accumulator (
        .clock_stage5 (stage_clock[5]),
        .clock_stage6 (stage_clock[6]),
        .first_row    (first[4]),
        .row_sum      (row_sum),
        .sign         (sign[part]),
        .folded       (folded[part])
      );
    end

    logic [31:0] magnitude;

    rir_tile_magnitude u_magnitude (
      .clock_stage7     (stage_clock[7]),
      .clock_stage8     (stage_clock[8]),
      .real_sign        (sign[0]),
      .real_folded      (folded[0]),
      .imaginary_sign   (sign[1]),
      .imaginary_folded (folded[1]),
      .magnitude        (magnitude)
    );

    // Stages 9 to 12 only delay the magnitude. The top is sized to a latency of 14, and the
    // 32-bit magnitude is the narrowest point of the datapath.
    logic [12:9][31:0] delayed;

    always_ff @(posedge stage_clock[9]) begin
      delayed[9] <= magnitude;
    end

    for (genvar stage = 10; stage <= 12; stage++) begin : g_delay
      always_ff @(posedge stage_clock[stage]) begin
        delayed[stage] <= delayed[stage-1];
      end
    end

    rir_tile_weight_multiplier u_weight (
      .clock_stage13 (stage_clock[13]),
      .clock_stage14 (stage_clock[14]),
      .magnitude     (delayed[12]),
      .one           (weight_one),
      .two           (weight_two),
      .negative      (weight_negative),
      .top           (weight_top),
      .correction    (weight_correction),
      .weighted      (mag_data[44*lane +: 44])
    );
  end

  assign mag_valid = valid[14];

endmodule
