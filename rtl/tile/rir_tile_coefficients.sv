// Kernel coefficient store: 27 words of three complex coefficients and the weight word.
// Each word has its own clock gate, opened by a load to its address. The coefficient row
// for the next segment is selected by the registered row index, Booth recoded and
// registered in stage 0, so that stage 1 starts from the digits. The weight is recoded as
// it is loaded and stored as digits for the same reason.
module rir_tile_coefficients (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 load,
  input  logic [4:0]           address,
  input  logic [59:0]          data,
  input  logic [3:0]           row,
  output logic [1:0][8:0][4:0] one,
  output logic [1:0][8:0][4:0] two,
  output logic [1:0][8:0][4:0] negative,
  output logic [5:0]           weight_one,
  output logic [5:0]           weight_two,
  output logic [5:0]           weight_negative,
  output logic                 weight_top,
  output logic [10:0]          weight_correction
);

  // coefficient words
  logic [26:0][59:0] words;

  for (genvar word = 0; word < 27; word++) begin : g_word
    logic        word_clock;
    logic [59:0] value;

    rir_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && address == 5'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= data;
    end

    assign words[word] = value;
  end

  // weight word
  logic        weight_clock;
  logic [5:0]  one_load;
  logic [5:0]  two_load;
  logic [5:0]  negative_load;
  logic        top_load;
  logic [10:0] correction_load;

  rir_tile_weight_recode u_weight_recode (
    .weight     (data[11:0]),
    .one        (one_load),
    .two        (two_load),
    .negative   (negative_load),
    .top        (top_load),
    .correction (correction_load)
  );

  rir_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load && address == 5'd27),
    .test_enable (test_enable),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_one <= one_load;
    weight_two <= two_load;
    weight_negative <= negative_load;
    weight_top <= top_load;
    weight_correction <= correction_load;
  end

  // row select, stage 0
  logic [179:0] selected;

  always_comb begin
    selected = '0;
    for (int kernel_row = 0; kernel_row < 9; kernel_row++) begin
      if (row == 4'(kernel_row)) begin
        selected = {words[3*kernel_row+2], words[3*kernel_row+1], words[3*kernel_row]};
      end
    end
  end

  // recode, part 0 real and part 1 imaginary
  logic [1:0][8:0][4:0] one_next;
  logic [1:0][8:0][4:0] two_next;
  logic [1:0][8:0][4:0] negative_next;

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar column = 0; column < 9; column++) begin : g_column
      rir_tile_booth_recode u_recode (
        .coefficient (selected[20*column+10*part +: 10]),
        .one         (one_next[part][column]),
        .two         (two_next[part][column]),
        .negative    (negative_next[part][column])
      );
    end
  end

  always_ff @(posedge clk) begin
    one <= one_next;
    two <= two_next;
    negative <= negative_next;
  end

endmodule
