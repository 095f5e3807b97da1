// Core status: sticky error bits, the overflow tile and core_ready
module rir_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        overflow_event,
  input  logic        bad_word_event,
  input  logic [15:0] tile_number,
  input  logic        clear,

  output logic        pool_overflow,
  output logic        bad_word,
  output logic [15:0] overflow_tile,
  output logic        core_ready
);

  logic first_overflow;
  logic tile_clock;

  // sticky bits
  // An event in the same cycle as a CLEAR counts as after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_overflow <= 1'b0;
      bad_word <= 1'b0;
    end else begin
      pool_overflow <= overflow_event || (pool_overflow && !clear);
      bad_word <= bad_word_event || (bad_word && !clear);
    end
  end

  // The tile register changes only as POOL_OVERFLOW rises and is neither reset
  // nor cleared, so pclk can sample it at any time the synchronized flag is high.
  assign first_overflow = !reset && overflow_event && (!pool_overflow || clear);

  rir_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (first_overflow),
    .test_enable (test_enable),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    overflow_tile <= tile_number;
  end

  // core ready, 32 cycles after reset
  logic [4:0] ready_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      core_ready <= ready_count == 5'd31;
    end
  end

endmodule
