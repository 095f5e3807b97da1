// Polygon link input port with a two-word skid buffer
// The link pins go straight into the edge registers and poly_ready comes from a register,
// so a word can arrive one cycle after ready was dropped. We take poly_ready away early
// enough that the two skid slots always hold what is still in flight, and pass the edge
// register through directly while the slots are empty.
module rir_input_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        poly_valid,
  output logic        poly_ready,
  input  logic [63:0] poly_data,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data
);

  logic        edge_valid;
  logic        edge_ready;
  logic [63:0] edge_data;
  logic        edge_word;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        read_slot;
  logic        write_slot;
  logic [63:0] slot_data [2];
  logic        push;
  logic        pop;
  logic        pop_slot;
  logic [1:0]  slot_clock;

  // Edge registers
  always_ff @(posedge clk) begin
    edge_data <= poly_data;
    if (reset) begin
      edge_valid <= 1'b0;
      edge_ready <= 1'b0;
    end else begin
      edge_valid <= poly_valid;
      edge_ready <= poly_ready;
    end
  end

  assign edge_word = edge_valid && edge_ready;

  // Output, the oldest word first
  assign word_valid = edge_word || (count != 2'd0);
  assign word_data  = (count != 2'd0) ? slot_data[read_slot] : edge_data;

  assign pop      = word_valid && word_ready;
  assign pop_slot = pop && (count != 2'd0);
  assign push     = edge_word && !((count == 2'd0) && word_ready);

  always_comb begin
    count_next = count;
    if (push && !pop_slot) begin
      count_next = count + 2'd1;
    end else if (pop_slot && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Skid slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    rir_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_slot == s[0])),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[s])
    );

    logic [63:0] held;

    always_ff @(posedge slot_clock[s]) begin
      held <= edge_data;
    end

    assign slot_data[s] = held;
  end

  // Ready is given only if the slots can take the word already in flight and one more
  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= 2'd0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      poly_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (pop_slot) begin
        read_slot <= !read_slot;
      end
      if (push) begin
        write_slot <= !write_slot;
      end
      poly_ready <= ({1'b0, count_next} + {2'b00, poly_ready}) <= 3'd1;
    end
  end

endmodule
