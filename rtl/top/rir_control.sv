// Control unit: APB slave, clock crossings, kernel SRAM and load engine
// The APB slave runs on pclk and reaches the core over two four-phase
// channels, one for kernel writes and CLEAR and one for LOAD. Status bits come
// back through synchronizers. The kernel SRAM is written over the first
// channel and read by the load engine, which copies kernel k into tile k.
module rir_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_enable,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        load_hold,
  input  logic        feeder_held,
  output logic [7:0]  coef_load,
  output logic [4:0]  coef_addr,
  output logic [63:0] coef_data,

  input  logic        overflow_event,
  input  logic        bad_word_event,
  input  logic [15:0] tile_number
);

  // pclk to core
  logic        write_request;
  logic        write_clear;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        load_request;

  // core to pclk
  logic        write_acknowledge;
  logic        load_done;
  logic        load_active;
  logic        pool_overflow;
  logic        bad_word;
  logic [15:0] overflow_tile;
  logic        core_ready;

  // core internal
  logic        write_pending;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_granted;
  logic        clear_pulse;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  rir_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .test_enable       (test_enable),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .write_request     (write_request),
    .write_clear       (write_clear),
    .write_address     (request_address),
    .write_data        (request_data),
    .write_acknowledge (write_acknowledge),
    .load_request      (load_request),
    .load_done         (load_done),
    .load_active       (load_active),
    .pool_overflow     (pool_overflow),
    .bad_word          (bad_word),
    .core_ready        (core_ready),
    .overflow_tile     (overflow_tile)
  );

  rir_handshake_target u_handshake (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .request         (write_request),
    .request_clear   (write_clear),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (write_acknowledge),
    .write_pending   (write_pending),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_granted   (write_granted),
    .clear_pulse     (clear_pulse)
  );

  rir_kernel_store u_kernel (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_pending (write_pending),
    .write_address (write_address),
    .write_data    (write_data),
    .write_granted (write_granted)
  );

  rir_load_engine u_load (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .load_request (load_request),
    .load_done    (load_done),
    .load_active  (load_active),
    .load_hold    (load_hold),
    .feeder_held  (feeder_held),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .coef_load    (coef_load),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data)
  );

  rir_status u_status (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .overflow_event (overflow_event),
    .bad_word_event (bad_word_event),
    .tile_number    (tile_number),
    .clear          (clear_pulse),
    .pool_overflow  (pool_overflow),
    .bad_word       (bad_word),
    .overflow_tile  (overflow_tile),
    .core_ready     (core_ready)
  );

endmodule
