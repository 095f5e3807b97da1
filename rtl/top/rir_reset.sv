// Core reset: synchronized rst_n, registered, with one copy per tile
module rir_reset #(
  parameter int unsigned TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             reset,
  output logic [TILES-1:0] tile_rst_n
);

  logic rst_n_sync;

  // The synchronizer itself has no reset to wait for.
  rir_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= !rst_n_sync;
    tile_rst_n <= {TILES{rst_n_sync}};
  end

endmodule
