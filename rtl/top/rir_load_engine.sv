// Kernel load engine
// On a synchronized LOAD request the engine raises load_hold and waits for
// feeder_held, then reads kernel k words 0..27 from the SRAM and writes them to
// tile k over the registered coefficient bus. It then drops load_hold and
// raises load_done until the request falls. A core reset returns it to idle,
// so a request still up afterwards starts the copy again from its first word.
module rir_load_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        load_request,
  output logic        load_done,
  output logic        load_active,

  output logic        load_hold,
  input  logic        feeder_held,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic [7:0]  coef_load,
  output logic [4:0]  coef_addr,
  output logic [63:0] coef_data
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD_START,
    HOLD,
    COPY,
    DRAIN,
    DONE
  } state_t;

  state_t state;
  logic   load_request_sync;
  logic   last_word;
  logic   last_kernel;
  logic   read_valid;
  logic [7:0] read_address_delayed;

  rir_sync u_load_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (load_request),
    .sync_out (load_request_sync)
  );

  assign read_enable = state == COPY;
  assign last_word = read_address[4:0] == 5'd27;
  assign last_kernel = read_address[7:5] == 3'd7;

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      load_hold <= 1'b0;
      load_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load_request_sync) begin
            state <= HOLD_START;
            load_hold <= 1'b1;
          end
        end
        // feeder_held is first trusted one cycle after load_hold is seen,
        // which allows one register stage on load_hold inside the feeder
        HOLD_START: begin
          state <= HOLD;
        end
        HOLD: begin
          if (feeder_held) begin
            state <= COPY;
          end
        end
        COPY: begin
          if (last_word && last_kernel) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!read_valid) begin
            state <= DONE;
            load_hold <= 1'b0;
            load_done <= 1'b1;
          end
        end
        DONE: begin
          if (!load_request_sync) begin
            state <= IDLE;
            load_done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          load_hold <= 1'b0;
          load_done <= 1'b0;
        end
      endcase
    end
  end

  // Lags the state by a cycle, so it falls after load_done and pclk never
  // sees the engine idle while load_done is still high.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
    end else begin
      load_active <= state != IDLE;
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (state == HOLD) begin
      read_address <= '0;
    end else if (read_enable) begin
      if (last_word) begin
        read_address <= {read_address[7:5] + 3'd1, 5'd0};
      end else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // read data and coefficient bus
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      coef_load <= '0;
    end else begin
      read_valid <= read_enable;
      for (int k = 0; k < 8; k++) begin
        coef_load[k] <= read_valid && read_address_delayed[7:5] == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_delayed <= read_address;
  end

  logic data_clock;

  rir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    coef_addr <= read_address_delayed[4:0];
    coef_data <= read_data;
  end

endmodule
