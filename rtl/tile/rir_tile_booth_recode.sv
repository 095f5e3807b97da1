// Radix-4 Booth recoding of a signed 10-bit coefficient
module rir_tile_booth_recode (
  input  logic [9:0] coefficient,
  output logic [4:0] one,
  output logic [4:0] two,
  output logic [4:0] negative
);

  logic [10:0] extended;

  assign extended = {coefficient, 1'b0};

  // digit k from coefficient bits 2k+1, 2k, 2k-1
  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      one[digit] = extended[2*digit+1] ^ extended[2*digit];
      two[digit] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit])
                 | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      negative[digit] = extended[2*digit+2];
    end
  end

endmodule
