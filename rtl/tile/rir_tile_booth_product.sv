// Booth partial products of an unsigned 8-bit pixel and a recoded coefficient
module rir_tile_booth_product (
  input  logic [7:0]      pixel,
  input  logic [4:0]      one,
  input  logic [4:0]      two,
  input  logic [4:0]      negative,
  output logic [4:0][9:0] rows
);

  // Row k is the digit product plus 512 - negative[k], bit 9 being the inverted sign.
  // The offsets and the +1 of each negated row are added back after the tree.
  logic [8:0] single;
  logic [8:0] double;

  assign single = {1'b0, pixel};
  assign double = {pixel, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      rows[digit][8:0] = (({9{one[digit]}} & single) | ({9{two[digit]}} & double)) ^ {9{negative[digit]}};
      rows[digit][9] = ~negative[digit];
    end
  end

endmodule
