// Carry-save adder (3:2) over aligned rows
module rir_tile_csa #(
  parameter int WIDTH = 8,
  parameter int CARRY_LOW = 0,
  parameter int CARRY_HIGH = WIDTH - 1
) (
  input  logic [WIDTH-1:0]              a,
  input  logic [WIDTH-1:0]              b,
  input  logic [WIDTH-1:0]              c,
  output logic [WIDTH-1:0]              sum,
  output logic [CARRY_HIGH:CARRY_LOW]   carry
);

  // carry[i] has weight 2^(i+1); columns outside the carry range hold at most one live bit
  assign sum = a ^ b ^ c;
  assign carry = (a[CARRY_HIGH:CARRY_LOW] & b[CARRY_HIGH:CARRY_LOW])
               | (a[CARRY_HIGH:CARRY_LOW] & c[CARRY_HIGH:CARRY_LOW])
               | (b[CARRY_HIGH:CARRY_LOW] & c[CARRY_HIGH:CARRY_LOW]);

endmodule
