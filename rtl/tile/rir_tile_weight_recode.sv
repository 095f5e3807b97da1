// Radix-4 Booth recoding of the unsigned 12-bit kernel weight
module rir_tile_weight_recode (
  input  logic [11:0] weight,
  output logic [5:0]  one,
  output logic [5:0]  two,
  output logic [5:0]  negative,
  output logic        top,
  output logic [10:0] correction
);

  logic [12:0] extended;
  logic [10:0] negative_digits;

  assign extended = {weight, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      one[digit] = extended[2*digit+1] ^ extended[2*digit];
      two[digit] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit])
                 | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      negative[digit] = extended[2*digit+2];
    end
  end

  // digit 6 is 0 or +1 because the weight is unsigned
  assign top = weight[11];

  // A negated row is kept as the ones' complement of the digit product over 33 bits. Against
  // the true product it lacks 1 - 2^33 at the digit's weight. The multiplier places the
  // missing ones below the next row, and the 2^33 terms are taken off here as the top 11
  // bits of the product, modulo 2^44.
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      negative_digits[2*digit] = negative[digit];
    end
    for (int digit = 0; digit < 5; digit++) begin
      negative_digits[2*digit+1] = 1'b0;
    end
  end

  assign correction = 11'(-negative_digits);

endmodule
