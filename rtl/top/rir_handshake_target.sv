// Core side of the kernel write and CLEAR channel
// The held pclk request is captured once its synchronized request is seen and
// no acknowledge is up. A kernel write then waits for a free SRAM cycle, a
// CLEAR is a one-cycle pulse, and either raises the acknowledge, which drops
// when the request does. A request still up after a core reset is performed
// again, which is harmless because both kinds are idempotent.
module rir_handshake_target (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        request,
  input  logic        request_clear,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        acknowledge,

  output logic        write_pending,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_granted,
  output logic        clear_pulse
);

  logic request_sync;
  logic accept;
  logic capture_clock;

  rir_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = request_sync && !acknowledge && !write_pending && !clear_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      clear_pulse <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      write_pending <= (accept && !request_clear) || (write_pending && !write_granted);
      clear_pulse <= accept && request_clear;
      if ((write_pending && write_granted) || clear_pulse) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // captured write
  rir_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write_address <= request_address;
    write_data <= request_data;
  end

endmodule
