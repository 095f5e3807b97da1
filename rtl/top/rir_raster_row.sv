// Coverage accumulator of one raster row, 72 pixels of 8 bits
// Each pixel adds the product its select code picks and clamps at 255. Every raster word
// has its own clock gate, opened only for an entry that reaches the word or for the clear
// at the start of a row, so the enable needs no hold multiplexer on the flops.
module rir_raster_row (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         pixel_valid,
  input  logic [143:0] pixel_select,
  input  logic [8:0]   left_product,
  input  logic [8:0]   right_product,
  input  logic [8:0]   full_product,
  input  logic [8:0]   word_enable,
  input  logic [3:0]   read_word,
  output logic [63:0]  read_data
);

  logic [8:0]  word_clock;
  logic [63:0] row_word [9];

  for (genvar w = 0; w < 9; w++) begin : g_word
    rir_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (clear || (pixel_valid && word_enable[w])),
      .test_enable (test_enable),
      .gated_clk   (word_clock[w])
    );

    for (genvar k = 0; k < 8; k++) begin : g_pixel
      logic [7:0] coverage;
      logic [8:0] addend;
      logic [9:0] sum;

      always_comb begin
        case (pixel_select[2*(8*w+k) +: 2])
          2'b01:   addend = full_product;
          2'b10:   addend = left_product;
          2'b11:   addend = right_product;
          default: addend = 9'd0;
        endcase
      end

      assign sum = {2'b00, coverage} + {1'b0, addend};

      always_ff @(posedge word_clock[w]) begin
        if (clear) begin
          coverage <= 8'd0;
        end else begin
          coverage <= (sum[9:8] != 2'b00) ? 8'hFF : sum[7:0];
        end
      end

      assign row_word[w][8*k +: 8] = coverage;
    end
  end

  always_comb begin
    read_data = 64'd0;
    for (int w = 0; w < 9; w++) begin
      if (read_word == 4'(w)) begin
        read_data = row_word[w];
      end
    end
  end

endmodule
