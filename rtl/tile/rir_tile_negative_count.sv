// Owed ones of the negated Booth rows, counted once for all lanes
// A negated row is stored as a ones' complement and owes +1 at the weight of its digit. The
// owed ones depend on the coefficients alone, so they are counted once per digit here and
// added to every lane's tree in stage 2.
module rir_tile_negative_count (
  input  logic            clock_stage1,
  input  logic [8:0][4:0] negative,
  output logic [11:0]     count_low,
  output logic [9:2]      count_high
);

  logic [4:0][3:0] count;

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      count[digit] = '0;
      for (int column = 0; column < 9; column++) begin
        count[digit] = count[digit] + 4'(negative[column][digit]);
      end
    end
  end

  // stage 1 register, digits 0, 2, 4 and digits 1, 3 as two rows
  always_ff @(posedge clock_stage1) begin
    count_low <= {count[4], count[2], count[0]};
    count_high <= {count[3], count[1]};
  end

endmodule
