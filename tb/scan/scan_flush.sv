// Shifts a fixed stream through every scan chain and checks what comes out
module scan_flush #(
  parameter int                       CHAINS   = 1,
  parameter logic [CHAINS-1:0][31:0]  LENGTH   = '0,
  parameter logic [CHAINS-1:0]        INVERTED = '0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int ZEROS = 8;
  localparam int STREAM = 288;
  localparam int REPORT_LIMIT = 4;

  // Stream of one chain
  // A single one after eight zeros, then alternating bits, pairs, and a
  // pseudo-random run whose seed differs by chain, so that two chains of equal
  // length exchanged at the ports still fail.
  function automatic logic stream_bit(int chain, int index);
    logic [15:0] lfsr;
    if (index < 0 || index >= STREAM) begin
      return 1'b0;
    end
    if (index < 32) begin
      return index == ZEROS;
    end
    if (index < 96) begin
      return index[0];
    end
    if (index < 160) begin
      return index[1];
    end
    lfsr = 16'hace1 ^ 16'(chain * 16'h1d3b);
    for (int step = 160; step <= index; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(LENGTH[chain]) > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int MARGIN = 64;
  localparam int CYCLES = longest() + STREAM + MARGIN;

  logic stream [CHAINS][STREAM];
  logic history [CHAINS][CYCLES];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   delivered [CHAINS];
  bit   flipped [CHAINS];

  // Delay and polarity at which the whole stream came out, or -1
  function automatic int find_stream(int chain, output bit inverted);
    bit equal;
    for (int delay = 1; delay + STREAM <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        equal = 1'b1;
        for (int index = 0; index < STREAM && equal; index++) begin
          equal = (history[chain][delay + index] ^ polarity[0]) === stream[chain][index];
        end
        if (equal) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < STREAM; index++) begin
        stream[chain][index] = stream_bit(chain, index);
      end
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    scan_in = '0;
  end

  // Shift and compare
  // Inputs change and outputs are sampled at the falling edge, so the bit sampled
  // before rising edge t entered the chain LENGTH edges earlier.
  initial begin
    automatic int failures = 0;
    automatic int index;
    automatic logic seen;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - int'(LENGTH[chain]);
        seen = scan_out[chain] ^ INVERTED[chain];
        history[chain][cycle] = seen;
        if (index >= 0 && index < STREAM) begin
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknown[chain]++;
          end
          if (seen !== stream[chain][index]) begin
            if (wrong[chain] < REPORT_LIMIT) begin
              $display("chain %0d: bit %0d out after %0d cycles is %b, expected %b", chain,
                       index, cycle, seen, stream[chain][index]);
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = (cycle < STREAM) ? stream[chain][cycle] : 1'b0;
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      delivered[chain] = find_stream(chain, flipped[chain]);
      $display("chain %0d: length %0d, %s, %0d of %0d bits wrong, %0d unknown, %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "non-inverting", wrong[chain], STREAM, unknown[chain],
               delivered[chain] < 0 ? "stream not seen whole" :
               $sformatf("stream out after %0d cycles%s", delivered[chain],
                         flipped[chain] ? " with the opposite polarity" : ""));
      if (wrong[chain] != 0 || delivered[chain] != int'(LENGTH[chain]) || flipped[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
