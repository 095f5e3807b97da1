// APB slave and the pclk side of every crossing
// The bus inputs are registered at the edge and a transfer is decoded from the
// registered setup phase, so a plain transfer completes after one wait state.
// A high-half kernel write or a CLEAR is sent to the core
// over a four-phase request/acknowledge channel and the transfer waits on
// pready for the acknowledge. LOAD raises a level request that drops when the
// core returns load_done.
module rir_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_enable,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        write_request,
  output logic        write_clear,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_acknowledge,

  output logic        load_request,
  input  logic        load_done,
  input  logic        load_active,

  input  logic        pool_overflow,
  input  logic        bad_word,
  input  logic        core_ready,
  input  logic [15:0] overflow_tile
);

  localparam logic [31:0] ID_VALUE = 32'h5249_5202;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd14, 4'd8, 4'd2};

  // reset
  logic presetn_sync;
  logic presetn_register;
  logic reset;

  rir_sync u_presetn_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (presetn),
    .sync_out (presetn_sync)
  );

  always_ff @(posedge pclk) begin
    presetn_register <= presetn_sync;
  end

  assign reset = !presetn_register;

  // crossings from the core
  logic acknowledge_sync;
  logic load_done_sync;
  logic load_active_sync;
  logic pool_overflow_sync;
  logic bad_word_sync;
  logic core_ready_sync;

  rir_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (write_acknowledge),
    .sync_out (acknowledge_sync)
  );

  rir_sync u_load_done_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (load_done),
    .sync_out (load_done_sync)
  );

  // Resets to 1 so that after presetn a load still running in the core
  // keeps kernel writes and loads refused until the core is seen idle.
  rir_sync #(.RESET_VALUE(1'b1)) u_load_active_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in (load_active),
    .sync_out (load_active_sync)
  );

  rir_sync #(.WIDTH(3)) u_status_sync (
    .clk      (pclk),
    .reset    (reset),
    .async_in ({core_ready, bad_word, pool_overflow}),
    .sync_out ({core_ready_sync, bad_word_sync, pool_overflow_sync})
  );

  // Transfers wait two cycles after reset so that every synchronizer above
  // holds a sampled value, not its reset value, when the first one is decoded.
  logic [1:0] warm_up;

  always_ff @(posedge pclk) begin
    if (reset) begin
      warm_up <= '0;
    end else begin
      warm_up <= {warm_up[0], 1'b1};
    end
  end

  // bus inputs
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:2] paddr;
  logic [31:0] pwdata;

  always_ff @(posedge pclk) begin
    if (reset) begin
      psel <= 1'b0;
    end else begin
      psel <= apb_psel;
    end
  end

  always_ff @(posedge pclk) begin
    penable <= apb_penable;
    pwrite <= apb_pwrite;
    paddr <= apb_paddr[11:2];
    pwdata <= apb_pwdata;
  end

  // decode
  logic load_pending;
  logic channel_wait;
  logic busy;
  logic completed;
  logic start;
  logic kernel_space;
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_overflow;
  logic select_config;
  logic mapped;
  logic read_only;
  logic control_load;
  logic control_clear;
  logic kernel_high;
  logic error;
  logic write_ok;
  logic take_low_half;
  logic take_request;
  logic take_load;
  logic finish_request;
  logic clear_finished;

  assign load_pending = load_request || load_active_sync;

  // A transfer is decoded from its registered setup phase, or from its access
  // phase when the setup fell into reset or warm-up. The registered copy of
  // the completing cycle, seen one cycle after pready, starts nothing.
  assign start = psel && !busy && !(penable && completed) && warm_up[1];

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
      completed <= 1'b0;
    end else begin
      busy <= (busy || start) && !apb_pready;
      completed <= apb_pready;
    end
  end

  assign kernel_space = paddr[11];
  assign select_id = !kernel_space && paddr[10:2] == 9'h000;
  assign select_control = !kernel_space && paddr[10:2] == 9'h001;
  assign select_status = !kernel_space && paddr[10:2] == 9'h002;
  assign select_overflow = !kernel_space && paddr[10:2] == 9'h003;
  assign select_config = !kernel_space && paddr[10:2] == 9'h004;
  assign mapped = kernel_space || select_id || select_control || select_status
                  || select_overflow || select_config;
  assign read_only = select_id || select_status || select_overflow || select_config;

  assign control_load = pwdata[0];
  assign control_clear = pwdata[1];
  assign kernel_high = paddr[2];

  always_comb begin
    error = !mapped;
    if (pwrite && read_only) begin
      error = 1'b1;
    end
    if (pwrite && select_control && control_load && (load_pending || !core_ready_sync)) begin
      error = 1'b1;
    end
    if (pwrite && select_control && control_clear && !core_ready_sync) begin
      error = 1'b1;
    end
    if (pwrite && kernel_space && load_pending) begin
      error = 1'b1;
    end
    if (pwrite && kernel_space && kernel_high && !core_ready_sync) begin
      error = 1'b1;
    end
  end

  assign write_ok = start && pwrite && !error;
  assign take_low_half = write_ok && kernel_space && !kernel_high;
  assign take_request = write_ok && ((kernel_space && kernel_high) || (select_control && control_clear));
  assign take_load = write_ok && select_control && control_load;
  assign finish_request = write_request && acknowledge_sync;
  assign clear_finished = finish_request && write_clear;

  // read data
  logic        overflow_seen;
  logic [15:0] overflow_tile_held;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_status) begin
      read_value[3:0] = {core_ready_sync, bad_word_sync, overflow_seen, load_pending};
    end
    if (select_overflow && overflow_seen) begin
      read_value[15:0] = overflow_tile_held;
    end
    if (select_config) begin
      read_value = CONFIG_VALUE;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= (start && !take_request) || finish_request;
      apb_pslverr <= start && error;
      apb_prdata <= (start && !pwrite && mapped) ? read_value : '0;
    end
  end

  // request channel
  always_ff @(posedge pclk) begin
    if (reset) begin
      channel_wait <= 1'b0;
      write_request <= 1'b0;
    end else if (take_request) begin
      channel_wait <= 1'b1;
      write_request <= !acknowledge_sync;
    end else if (finish_request) begin
      channel_wait <= 1'b0;
      write_request <= 1'b0;
    end else if (channel_wait && !acknowledge_sync) begin
      write_request <= 1'b1;
    end
  end

  logic request_clock;
  logic low_half_clock;
  logic [31:0] low_half;
  logic [31:0] high_half;

  rir_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (take_request),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_clear <= !kernel_space;
    write_address <= paddr[10:3];
    high_half <= pwdata;
  end

  rir_clock_gate u_low_half_gate (
    .clk         (pclk),
    .enable      (take_low_half),
    .test_enable (test_enable),
    .gated_clk   (low_half_clock)
  );

  always_ff @(posedge low_half_clock) begin
    low_half <= pwdata;
  end

  assign write_data = {high_half, low_half};

  // load channel
  always_ff @(posedge pclk) begin
    if (reset) begin
      load_request <= 1'b0;
    end else if (take_load) begin
      load_request <= 1'b1;
    end else if (load_done_sync) begin
      load_request <= 1'b0;
    end
  end

  // Overflow tile capture. The core changes its tile register only as its
  // POOL_OVERFLOW rises, and a CLEAR lets it rise again at once, so the
  // register is sampled only while the synchronized flag is high and no CLEAR
  // is on the channel. A finished CLEAR empties the copy at once, so a STATUS
  // read right after it cannot show the old flag.
  logic capture_open;
  logic capture_tile;
  logic tile_clock;

  assign capture_open = !(channel_wait && write_clear) && !acknowledge_sync;
  assign capture_tile = capture_open && pool_overflow_sync;

  always_ff @(posedge pclk) begin
    if (reset || clear_finished) begin
      overflow_seen <= 1'b0;
    end else if (capture_open) begin
      overflow_seen <= pool_overflow_sync;
    end
  end

  rir_clock_gate u_tile_gate (
    .clk         (pclk),
    .enable      (capture_tile),
    .test_enable (test_enable),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    overflow_tile_held <= overflow_tile;
  end

endmodule
