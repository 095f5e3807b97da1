// Merge of two row sums, the second one weighted by 4
module rir_tile_row_merge (
  input  logic [11:0] low_sum,
  input  logic [11:2] low_carry,
  input  logic [11:0] high_sum,
  input  logic [11:2] high_carry,
  output logic [14:0] sum,
  output logic [13:3] carry
);

  logic [13:0] first_sum;
  logic [12:2] first_carry;

  rir_tile_csa #(
    .WIDTH      (14),
    .CARRY_LOW  (2),
    .CARRY_HIGH (12)
  ) u_first (
    .a     ({2'b00, low_sum}),
    .b     ({1'b0, low_carry, 3'b000}),
    .c     ({high_sum, 2'b00}),
    .sum   (first_sum),
    .carry (first_carry)
  );

  rir_tile_csa #(
    .WIDTH      (15),
    .CARRY_LOW  (3),
    .CARRY_HIGH (13)
  ) u_second (
    .a     ({1'b0, first_sum}),
    .b     ({1'b0, first_carry, 3'b000}),
    .c     ({high_carry, 5'b00000}),
    .sum   (sum),
    .carry (carry)
  );

endmodule
