// Sum of nine aligned 10-bit partial-product rows in carry-save form
module rir_tile_row_sum (
  input  logic [8:0][9:0] rows,
  output logic [11:0]     sum,
  output logic [11:2]     carry
);

  // level 1
  logic [2:0][9:0] level1_sum;
  logic [2:0][9:0] level1_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    rir_tile_csa #(
      .WIDTH (10)
    ) u_csa (
      .a     (rows[3*group]),
      .b     (rows[3*group+1]),
      .c     (rows[3*group+2]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  // level 2, sums and carries grouped by weight
  logic [9:0] level2_sum_low;
  logic [9:0] level2_carry_low;
  logic [9:0] level2_sum_high;
  logic [9:0] level2_carry_high;

  rir_tile_csa #(
    .WIDTH (10)
  ) u_level2_low (
    .a     (level1_sum[0]),
    .b     (level1_sum[1]),
    .c     (level1_sum[2]),
    .sum   (level2_sum_low),
    .carry (level2_carry_low)
  );

  rir_tile_csa #(
    .WIDTH (10)
  ) u_level2_high (
    .a     (level1_carry[0]),
    .b     (level1_carry[1]),
    .c     (level1_carry[2]),
    .sum   (level2_sum_high),
    .carry (level2_carry_high)
  );

  // level 3
  logic [10:0] level3_sum;
  logic [10:1] level3_carry;

  rir_tile_csa #(
    .WIDTH      (11),
    .CARRY_LOW  (1),
    .CARRY_HIGH (10)
  ) u_level3 (
    .a     ({1'b0, level2_sum_low}),
    .b     ({level2_carry_low, 1'b0}),
    .c     ({level2_sum_high, 1'b0}),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // level 4
  rir_tile_csa #(
    .WIDTH      (12),
    .CARRY_LOW  (2),
    .CARRY_HIGH (11)
  ) u_level4 (
    .a     ({1'b0, level3_sum}),
    .b     ({level3_carry, 2'b00}),
    .c     ({level2_carry_high, 2'b00}),
    .sum   (sum),
    .carry (carry)
  );

endmodule
