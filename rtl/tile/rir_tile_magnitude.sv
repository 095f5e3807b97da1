// Squared magnitude of one lane's rounded amplitude, stages 7 and 8
module rir_tile_magnitude (
  input  logic        clock_stage7,
  input  logic        clock_stage8,
  input  logic        real_sign,
  input  logic [14:0] real_folded,
  input  logic        imaginary_sign,
  input  logic [14:0] imaginary_folded,
  output logic [31:0] magnitude
);

  // stage 7: square rows of both parts and the carry-save tree
  logic [8:0][28:0]  real_rows;
  logic [8:0][28:0]  imaginary_rows;
  logic [17:0][30:0] rows;
  logic [30:0]       tree_sum;
  logic [29:4]       tree_carry;

  rir_tile_squarer u_real (
    .sign   (real_sign),
    .folded (real_folded),
    .rows   (real_rows)
  );

  rir_tile_squarer u_imaginary (
    .sign   (imaginary_sign),
    .folded (imaginary_folded),
    .rows   (imaginary_rows)
  );

  // interleave so that each group of three rows has a similar span
  for (genvar row = 0; row < 9; row++) begin : g_rows
    assign rows[2*row] = {2'b00, real_rows[row]};
    assign rows[2*row+1] = {2'b00, imaginary_rows[row]};
  end

  // The tree runs modulo 2^31: only a square sum of exactly 2^31 (both parts at -32768)
  // reaches bit 31, and then the pair itself still adds up to 2^31 in the 32-bit adder.
  rir_tile_csa_tree #(
    .ROWS      (18),
    .WIDTH     (31),
    .CARRY_LOW (4)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [30:0] stage7_sum;
  logic [29:4] stage7_carry;

  always_ff @(posedge clock_stage7) begin
    stage7_sum <= tree_sum;
    stage7_carry <= tree_carry;
  end

  // stage 8: carry-propagate adder
  always_ff @(posedge clock_stage8) begin
    magnitude <= {1'b0, stage7_sum} + {1'b0, stage7_carry, 5'h00};
  end

endmodule
