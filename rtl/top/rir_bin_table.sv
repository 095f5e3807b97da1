// Page lists of one bin buffer
// Pages of 8 entries are handed out in increasing order from a pool counter, and each bin
// keeps the head and tail page of its list, the fill of its tail page and the links in a
// next-page table. A push returns the entry index in the same cycle, or reports the entry
// dropped when the bin needs a new page and the pool is empty.
module rir_bin_table (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       clear,
  input  logic       push,
  input  logic [2:0] push_bin,
  output logic [8:0] push_entry,
  output logic       push_dropped,
  input  logic [2:0] read_bin,
  input  logic [5:0] read_page,
  output logic [5:0] head_page,
  output logic [5:0] tail_page,
  output logic [3:0] tail_fill,
  output logic [5:0] next_page
);

  logic [3:0] fill [8];
  logic [5:0] head [8];
  logic [5:0] tail [8];
  logic [5:0] next [64];
  logic [6:0] pool;
  logic       pool_empty;
  logic [7:0] need_page;
  logic [7:0] store;
  logic [7:0] allocate;
  logic [7:0] extend;
  logic [7:0] head_clock;
  logic [7:0] tail_clock;
  logic       link_pending;
  logic [5:0] link_page;
  logic [5:0] link_value;
  logic [63:0] next_clock;

  assign pool_empty = pool[6];

  // Push decision per bin
  for (genvar b = 0; b < 8; b++) begin : g_bin
    assign need_page[b] = (fill[b] == 4'd0) || fill[b][3];
    assign store[b]     = push && (push_bin == b[2:0]) && !(need_page[b] && pool_empty);
    assign allocate[b]  = store[b] && need_page[b];
    assign extend[b]    = allocate[b] && (fill[b] != 4'd0);

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        fill[b] <= 4'd0;
      end else if (store[b]) begin
        fill[b] <= need_page[b] ? 4'd1 : fill[b] + 4'd1;
      end
    end

    rir_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (allocate[b] && !extend[b]),
      .test_enable (test_enable),
      .gated_clk   (head_clock[b])
    );

    logic [5:0] head_held;

    always_ff @(posedge head_clock[b]) begin
      head_held <= pool[5:0];
    end

    assign head[b] = head_held;

    rir_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (allocate[b]),
      .test_enable (test_enable),
      .gated_clk   (tail_clock[b])
    );

    logic [5:0] tail_held;

    always_ff @(posedge tail_clock[b]) begin
      tail_held <= pool[5:0];
    end

    assign tail[b] = tail_held;
  end

  assign push_dropped = need_page[push_bin] && pool_empty;
  assign push_entry   = need_page[push_bin] ? {pool[5:0], 3'd0} : {tail[push_bin], fill[push_bin][2:0]};

  // Pool counter and the delayed link
  // The link is written a cycle after its page is taken. The list is read only after the
  // end-of-tile word has passed the write stage, so the late write is never seen.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pool         <= 7'd0;
      link_pending <= 1'b0;
    end else begin
      if (|allocate) begin
        pool <= pool + 7'd1;
      end
      link_pending <= |extend;
    end
  end

  always_ff @(posedge clk) begin
    link_page  <= tail[push_bin];
    link_value <= pool[5:0];
  end

  // Next-page table
  for (genvar p = 0; p < 64; p++) begin : g_page
    rir_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (link_pending && (link_page == p[5:0])),
      .test_enable (test_enable),
      .gated_clk   (next_clock[p])
    );

    logic [5:0] next_held;

    always_ff @(posedge next_clock[p]) begin
      next_held <= link_value;
    end

    assign next[p] = next_held;
  end

  // Read side
  assign head_page = head[read_bin];
  assign tail_page = tail[read_bin];
  assign tail_fill = fill[read_bin];
  assign next_page = next[read_page];

endmodule
