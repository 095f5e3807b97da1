// Weighted magnitude of one lane, stages 13 and 14: a 32-bit magnitude times the unsigned
// 12-bit weight, exact in 44 bits. Stage 13 forms seven Booth rows and reduces them to a
// carry-save pair, stage 14 adds the pair into the output register.
module rir_tile_weight_multiplier (
  input  logic        clock_stage13,
  input  logic        clock_stage14,
  input  logic [31:0] magnitude,
  input  logic [5:0]  one,
  input  logic [5:0]  two,
  input  logic [5:0]  negative,
  input  logic        top,
  input  logic [10:0] correction,
  output logic [43:0] weighted
);

  // stage 13: Booth rows
  logic [32:0]      single;
  logic [32:0]      double;
  logic [5:0][32:0] digit_rows;
  logic [31:0]      top_row;

  assign single = {1'b0, magnitude};
  assign double = {magnitude, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      digit_rows[digit] = (({33{one[digit]}} & single) | ({33{two[digit]}} & double)) ^ {33{negative[digit]}};
    end
  end

  assign top_row = {32{top}} & magnitude;

  // Each negated digit owes +1 at its own weight, placed below the next row. The high part
  // of the correction fills the top of row 0. Row 2 goes last, which keeps the final
  // carries contiguous from bit 2.
  logic [6:0][43:0] rows;

  assign rows[0] = {correction, digit_rows[0]};
  assign rows[1] = {9'h000, digit_rows[1], 1'b0, negative[0]};
  assign rows[2] = {5'h00, digit_rows[3], 1'b0, negative[2], 4'h0};
  assign rows[3] = {3'h0, digit_rows[4], 1'b0, negative[3], 6'h00};
  assign rows[4] = {1'b0, digit_rows[5], 1'b0, negative[4], 8'h00};
  assign rows[5] = {top_row, 1'b0, negative[5], 10'h000};
  assign rows[6] = {7'h00, digit_rows[2], 1'b0, negative[1], 2'b00};

  // stage 13: carry-save tree
  logic [43:0] tree_sum;
  logic [42:2] tree_carry;

  rir_tile_csa_tree #(
    .ROWS      (7),
    .WIDTH     (44),
    .CARRY_LOW (2)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [43:0] stage13_sum;
  logic [42:2] stage13_carry;

  always_ff @(posedge clock_stage13) begin
    stage13_sum <= tree_sum;
    stage13_carry <= tree_carry;
  end

  // stage 14: carry-propagate adder into the output register
  always_ff @(posedge clock_stage14) begin
    weighted <= stage13_sum + {stage13_carry, 3'b000};
  end

endmodule
