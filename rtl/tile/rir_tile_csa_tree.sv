// Wallace reduction of ROWS aligned rows to a carry-save pair, modulo 2^WIDTH
module rir_tile_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int CARRY_LOW = 0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-2:CARRY_LOW]   carry
);

  // one level of 3:2 adders, leftover rows pass to the next level
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  // CARRY_LOW drops final carries that the row shapes leave constant
  if (ROWS == 3) begin : g_last
    rir_tile_csa #(
      .WIDTH      (WIDTH),
      .CARRY_LOW  (CARRY_LOW),
      .CARRY_HIGH (WIDTH - 2)
    ) u_csa (
      .a     (rows[0]),
      .b     (rows[1]),
      .c     (rows[2]),
      .sum   (sum),
      .carry (carry)
    );
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-2:0] group_carry;

      rir_tile_csa #(
        .WIDTH      (WIDTH),
        .CARRY_LOW  (0),
        .CARRY_HIGH (WIDTH - 2)
      ) u_csa (
        .a     (rows[3*group]),
        .b     (rows[3*group+1]),
        .c     (rows[3*group+2]),
        .sum   (reduced[2*group]),
        .carry (group_carry)
      );

      assign reduced[2*group+1] = {group_carry, 1'b0};
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign reduced[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    rir_tile_csa_tree #(
      .ROWS      (NEXT),
      .WIDTH     (WIDTH),
      .CARRY_LOW (CARRY_LOW)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
