// One part (real or imaginary) of one lane's kernel-row sum, stages 1 to 4.
// Stage 1 forms the 45 Booth rows and adds the nine rows of each digit into a carry-save
// pair. Stage 2 merges digits 0 to 3 with the owed ones of the negated rows, stage 3 adds
// digit 4 and stage 4 adds the final pair. The result is offset by the Booth sign constant
// of nine products, which the accumulator removes.
module rir_tile_amplitude_tree (
  input  logic            clock_stage1,
  input  logic            clock_stage2,
  input  logic            clock_stage3,
  input  logic            clock_stage4,
  input  logic [8:0][7:0] pixels,
  input  logic [8:0][4:0] one,
  input  logic [8:0][4:0] two,
  input  logic [8:0][4:0] negative,
  input  logic [11:0]     negative_count_low,
  input  logic [9:2]      negative_count_high,
  output logic [21:0]     row_sum
);

  // stage 1: Booth rows of the nine products
  logic [8:0][4:0][9:0] product_rows;
  logic [4:0][8:0][9:0] digit_rows;

  for (genvar column = 0; column < 9; column++) begin : g_product
    rir_tile_booth_product u_product (
      .pixel    (pixels[column]),
      .one      (one[column]),
      .two      (two[column]),
      .negative (negative[column]),
      .rows     (product_rows[column])
    );

    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      assign digit_rows[digit][column] = product_rows[column][digit];
    end
  end

  // stage 1: rows of equal weight
  logic [4:0][11:0] digit_sum;
  logic [4:0][11:2] digit_carry;

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit_sum
    rir_tile_row_sum u_row_sum (
      .rows  (digit_rows[digit]),
      .sum   (digit_sum[digit]),
      .carry (digit_carry[digit])
    );
  end

  logic [4:0][11:0] stage1_sum;
  logic [4:0][11:2] stage1_carry;

  always_ff @(posedge clock_stage1) begin
    stage1_sum <= digit_sum;
    stage1_carry <= digit_carry;
  end

  // stage 2: digit pairs 0-1 and 2-3
  logic [14:0] low_sum;
  logic [13:3] low_carry;
  logic [14:0] high_sum;
  logic [13:3] high_carry;

  rir_tile_row_merge u_merge_low (
    .low_sum    (stage1_sum[0]),
    .low_carry  (stage1_carry[0]),
    .high_sum   (stage1_sum[1]),
    .high_carry (stage1_carry[1]),
    .sum        (low_sum),
    .carry      (low_carry)
  );

  rir_tile_row_merge u_merge_high (
    .low_sum    (stage1_sum[2]),
    .low_carry  (stage1_carry[2]),
    .high_sum   (stage1_sum[3]),
    .high_carry (stage1_carry[3]),
    .sum        (high_sum),
    .carry      (high_carry)
  );

  // stage 2: digits 0 to 3 and the owed ones of negated rows
  logic [18:0] join_sum;
  logic [14:4] join_carry;
  logic [18:0] count_sum;
  logic [11:2] count_carry;
  logic [18:0] middle_sum;
  logic [18:0] middle_carry;
  logic [19:0] stage2_sum_next;
  logic [18:1] stage2_carry_next;

  rir_tile_csa #(
    .WIDTH      (19),
    .CARRY_LOW  (4),
    .CARRY_HIGH (14)
  ) u_join (
    .a     ({4'h0, low_sum}),
    .b     ({4'h0, low_carry, 4'h0}),
    .c     ({high_sum, 4'h0}),
    .sum   (join_sum),
    .carry (join_carry)
  );

  rir_tile_csa #(
    .WIDTH      (19),
    .CARRY_LOW  (2),
    .CARRY_HIGH (11)
  ) u_count (
    .a     ({high_carry, 8'h00}),
    .b     ({7'h00, negative_count_low}),
    .c     ({9'h000, negative_count_high, 2'b00}),
    .sum   (count_sum),
    .carry (count_carry)
  );

  rir_tile_csa #(
    .WIDTH (19)
  ) u_middle (
    .a     (join_sum),
    .b     (count_sum),
    .c     ({3'b000, join_carry, 5'h00}),
    .sum   (middle_sum),
    .carry (middle_carry)
  );

  rir_tile_csa #(
    .WIDTH      (20),
    .CARRY_LOW  (1),
    .CARRY_HIGH (18)
  ) u_stage2_last (
    .a     ({1'b0, middle_sum}),
    .b     ({middle_carry, 1'b0}),
    .c     ({7'h00, count_carry, 3'b000}),
    .sum   (stage2_sum_next),
    .carry (stage2_carry_next)
  );

  logic [19:0] stage2_sum;
  logic [18:1] stage2_carry;
  logic [11:0] stage2_top_sum;
  logic [11:2] stage2_top_carry;

  always_ff @(posedge clock_stage2) begin
    stage2_sum <= stage2_sum_next;
    stage2_carry <= stage2_carry_next;
    stage2_top_sum <= stage1_sum[4];
    stage2_top_carry <= stage1_carry[4];
  end

  // stage 3: digit 4
  logic [19:0] top_sum;
  logic [19:2] top_carry;
  logic [20:0] stage3_sum_next;
  logic [20:3] stage3_carry_next;

  rir_tile_csa #(
    .WIDTH      (20),
    .CARRY_LOW  (2),
    .CARRY_HIGH (19)
  ) u_top (
    .a     (stage2_sum),
    .b     ({stage2_carry, 2'b00}),
    .c     ({stage2_top_sum, 8'h00}),
    .sum   (top_sum),
    .carry (top_carry)
  );

  rir_tile_csa #(
    .WIDTH      (21),
    .CARRY_LOW  (3),
    .CARRY_HIGH (20)
  ) u_stage3_last (
    .a     ({1'b0, top_sum}),
    .b     ({top_carry, 3'b000}),
    .c     ({stage2_top_carry, 11'h000}),
    .sum   (stage3_sum_next),
    .carry (stage3_carry_next)
  );

  logic [20:0] stage3_sum;
  logic [20:3] stage3_carry;

  always_ff @(posedge clock_stage3) begin
    stage3_sum <= stage3_sum_next;
    stage3_carry <= stage3_carry_next;
  end

  // stage 4: carry-propagate adder
  always_ff @(posedge clock_stage4) begin
    row_sum <= {1'b0, stage3_sum} + {stage3_carry, 4'h0};
  end

endmodule
