// Kernel SRAM, read by the load engine and written over APB
// The load engine always has the port. A write waits while it reads.
module rir_kernel_store (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_pending,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_granted
);

  assign write_granted = !read_enable;

  rir_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read_enable || write_pending),
    .write      (!read_enable),
    .address    (read_enable ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
