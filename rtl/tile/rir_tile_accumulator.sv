// Amplitude accumulator over the nine kernel rows (stage 5) and rounding (stage 6).
// Each row sum carries the Booth offset of nine products, so the first row of a lane
// group starts from nine times that offset, negated, instead of zero. Stage 6 rounds half
// up by 2^8, saturates to 16 bits and hands on the sign with the magnitude in ones'
// complement (bits flipped when negative), the form that the squarer takes.
module rir_tile_accumulator (
  input  logic        clock_stage5,
  input  logic        clock_stage6,
  input  logic        first_row,
  input  logic [21:0] row_sum,
  output logic        sign,
  output logic [14:0] folded
);

  localparam logic [24:0] START = 25'(-(9 * 9 * 512 * 341));

  // stage 5
  logic [24:0] total;

  always_ff @(posedge clock_stage5) begin
    total <= (first_row ? START : total) + {3'b000, row_sum};
  end

  // stage 6
  logic [16:0] rounded;
  logic        overflow;

  assign rounded = total[24:8] + 17'(total[7]);
  assign overflow = rounded[16] ^ rounded[15];

  always_ff @(posedge clock_stage6) begin
    sign <= rounded[16];
    folded <= overflow ? 15'h7fff : rounded[14:0] ^ {15{rounded[16]}};
  end

endmodule
