// Broadcast to the tiles and return of their results. The segment and coefficient buses
// pass the same number of register stages to every tile, and the tiles' results come back
// through equal stages, so all eight results of a lane group arrive in one cycle. These
// buses cross the die, so they carry registers only.
module rir_broadcast #(
  parameter int unsigned TILES = 8,
  parameter int unsigned STAGES = 2,
  parameter int unsigned RETURN_STAGES = 1,
  parameter int unsigned SEG_BITS = 80,
  parameter int unsigned MAG_BITS = 88
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  input  logic                      feed_valid,
  input  logic [3:0]                feed_row,
  input  logic                      feed_last,
  input  logic [SEG_BITS-1:0]       feed_data,
  input  logic [TILES-1:0]          load_in,
  input  logic [4:0]                address_in,
  input  logic [63:0]               coefficient_in,

  output logic                      seg_valid,
  output logic [3:0]                seg_row,
  output logic                      seg_last,
  output logic [SEG_BITS-1:0]       seg_data,
  output logic [TILES-1:0]          coef_load,
  output logic [4:0]                coef_addr,
  output logic [63:0]               coef_data,

  input  logic [TILES-1:0]          mag_valid,
  input  logic [TILES*MAG_BITS-1:0] mag_data,
  output logic                      result_valid,
  output logic [TILES*MAG_BITS-1:0] result_data
);

  // Segment bus
  logic                valid_stage [STAGES+1];
  logic [3:0]          row_stage   [STAGES+1];
  logic                last_stage  [STAGES+1];
  logic [SEG_BITS-1:0] data_stage  [STAGES+1];

  assign valid_stage[0] = feed_valid;
  assign row_stage[0] = feed_row;
  assign last_stage[0] = feed_last;
  assign data_stage[0] = feed_data;

  for (genvar s = 1; s <= STAGES; s++) begin : g_segment_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_stage[s] <= 1'b0;
      end else begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end

    always_ff @(posedge clk) begin
      row_stage[s] <= row_stage[s-1];
      last_stage[s] <= last_stage[s-1];
      data_stage[s] <= data_stage[s-1];
    end
  end

  assign seg_valid = valid_stage[STAGES];
  assign seg_row = row_stage[STAGES];
  assign seg_last = last_stage[STAGES];
  assign seg_data = data_stage[STAGES];

  // Coefficient bus
  logic [TILES-1:0] load_stage    [STAGES+1];
  logic [4:0]       address_stage [STAGES+1];
  logic [63:0]      word_stage    [STAGES+1];

  assign load_stage[0] = load_in;
  assign address_stage[0] = address_in;
  assign word_stage[0] = coefficient_in;

  for (genvar s = 1; s <= STAGES; s++) begin : g_coefficient_stage
    logic        coefficient_clk;
    logic [4:0]  address;
    logic [63:0] word;

    always_ff @(posedge clk) begin
      if (reset) begin
        load_stage[s] <= '0;
      end else begin
        load_stage[s] <= load_stage[s-1];
      end
    end

    rir_clock_gate u_gate (
      .clk         (clk),
      .enable      (|load_stage[s-1]),
      .test_enable (test_enable),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      address <= address_stage[s-1];
      word <= word_stage[s-1];
    end

    assign address_stage[s] = address;
    assign word_stage[s] = word;
  end

  assign coef_load = load_stage[STAGES];
  assign coef_addr = address_stage[STAGES];
  assign coef_data = word_stage[STAGES];

  // Result return. The tiles run in lockstep, so tile 0's valid stands for all of them;
  // each tile's own valid gates its first return register, which sits next to it.
  logic                      return_valid [RETURN_STAGES+1];
  logic [TILES*MAG_BITS-1:0] return_data  [RETURN_STAGES+1];

  assign return_valid[0] = mag_valid[0];
  assign return_data[0] = mag_data;

  for (genvar s = 1; s <= RETURN_STAGES; s++) begin : g_return_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        return_valid[s] <= 1'b0;
      end else begin
        return_valid[s] <= return_valid[s-1];
      end
    end

    for (genvar k = 0; k < TILES; k++) begin : g_tile
      logic                return_clk;
      logic [MAG_BITS-1:0] data;

      rir_clock_gate u_gate (
        .clk         (clk),
        .enable      ((s == 1) ? mag_valid[k] : return_valid[s-1]),
        .test_enable (test_enable),
        .gated_clk   (return_clk)
      );

      always_ff @(posedge return_clk) begin
        data <= return_data[s-1][k*MAG_BITS +: MAG_BITS];
      end

      assign return_data[s][k*MAG_BITS +: MAG_BITS] = data;
    end
  end

  assign result_valid = return_valid[RETURN_STAGES];
  assign result_data = return_data[RETURN_STAGES];

endmodule
