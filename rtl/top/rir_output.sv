// Output FIFO and the pix output register. The register loads from the FIFO whenever it is
// empty or pix_ready is high, and each word that leaves the FIFO returns one credit to the
// feeder. The feeder never has more words in flight than the FIFO holds, so there is no
// full check.
module rir_output #(
  parameter int unsigned DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        credit_return,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_last
);

  localparam int unsigned POINTER_BITS = $clog2(DEPTH);

  // FIFO entries. The pointers carry one wrap bit, so equal pointers mean an empty FIFO.
  logic [64:0]           entry [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    rir_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {word_last, word_data};
    end

    assign entry[e] = word;
  end

  // Output register, loaded straight from pix_ready
  logic filled;
  logic load;
  logic pop;
  logic output_clk;

  assign filled = write_pointer != read_pointer;
  assign load = !pix_valid || pix_ready;
  assign pop = load && filled;

  rir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_data <= entry[read_pointer[POINTER_BITS-1:0]][63:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        pix_valid <= filled;
      end
      if (word_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        pix_last <= entry[read_pointer[POINTER_BITS-1:0]][64];
      end
      credit_return <= pop;
    end
  end

endmodule
