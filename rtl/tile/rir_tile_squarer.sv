// Partial products of the square of a 16-bit amplitude, packed into nine rows.
// With y the ones'-complement magnitude and s the sign, the square is y*y + 2*s*y + s.
// y*y is folded (each cross product once, one column up). The bits of each column are
// stacked from row 0 upwards, so no column is taller than nine and the tree stays short.
module rir_tile_squarer (
  input  logic             sign,
  input  logic [14:0]      folded,
  output logic [8:0][28:0] rows
);

  always_comb begin
    rows = '0;
    for (int column = 0; column < 29; column++) begin
      automatic int height = 0;

      // square of one bit
      if (column % 2 == 0) begin
        rows[height][column] = folded[column/2];
        height++;
      end

      // cross products
      for (int low = 0; low < 15; low++) begin
        if (column - 1 - low > low && column - 1 - low < 15) begin
          rows[height][column] = folded[low] & folded[column-1-low];
          height++;
        end
      end

      // sign terms
      if (column == 0) begin
        rows[height][column] = sign;
        height++;
      end
      if (column >= 1 && column <= 15) begin
        rows[height][column] = sign & folded[column-1];
        height++;
      end
    end
  end

endmodule
