// Self-checking testbench of rir_top against the reference model's cases
`timescale 1ns/1ps

module rir_top_tb;

  localparam logic [31:0] ID_VALUE     = 32'h5249_5201;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0E82;
  localparam logic [63:0] END_OF_TILE  = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int unsigned WORDS_PER_TILE = 1024;
  localparam int unsigned TILE_CYCLES    = 18432;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG   = 12'h010;
  localparam logic [11:0] ADDR_KERNEL   = 12'h800;

  localparam int unsigned LOAD_PENDING  = 0;
  localparam int unsigned POOL_OVERFLOW = 1;
  localparam int unsigned BAD_WORD      = 2;
  localparam int unsigned CORE_READY    = 3;

  localparam int unsigned APB_TIMEOUT = 600;

  localparam logic [11:0] UNMAPPED [6] = '{12'h014, 12'h01C, 12'h040, 12'h100, 12'h400, 12'h7FC};
  localparam int unsigned REFUSED_WORDS [3] = '{0, 13, 27};

  // sink modes
  localparam int unsigned SINK_ALWAYS = 0;
  localparam int unsigned SINK_RANDOM = 1;
  localparam int unsigned SINK_STALL  = 2;
  localparam int unsigned SINK_LONG   = 3;

  // ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        poly_valid;
  logic        poly_ready;
  logic [63:0] poly_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        pix_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  rir_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .poly_valid  (poly_valid),
    .poly_ready  (poly_ready),
    .poly_data   (poly_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string       test_name;
  int unsigned seed;
  int unsigned errors;
  longint unsigned cycle;
  real         clk_half_ns;

  // clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.678;
    end
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // pclk runs at 10 ns with an odd phase against clk
  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // failure reporting
  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL [%s] cycle %0d time %0t: %s", test_name, cycle, $realtime, message);
    if (errors >= 5) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // ---------------------------------------------------------------- case files

  logic [63:0] case_poly [0:4095];
  logic [67:0] case_exp [0:4095];
  logic [63:0] case_kernel [0:255];
  logic [31:0] case_counts [0:4];
  string       case_name;

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++) begin
      case_counts[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "poly.hex"}, case_poly);
    $readmemh({folder, "exp.hex"}, case_exp);
    $readmemh({folder, "kernel.hex"}, case_kernel);
    if (case_counts[4] === 32'hFFFF_FFFF || case_counts[0] > 4096 || case_counts[1] > 4096) begin
      fail({"case ", name, " missing or malformed"});
      $finish;
    end
    if (case_counts[1] % WORDS_PER_TILE != 0) begin
      fail({"case ", name, " output is not whole tiles"});
    end
    case_name = name;
  endtask

  // ---------------------------------------------------------------- polygon source

  logic [63:0] poly_queue [$];
  logic        poly_flush;
  int unsigned poly_gap_percent;
  int unsigned poly_sent;
  int unsigned tiles_closed;

  initial begin
    poly_valid = 1'b0;
    poly_data = '0;
    poly_flush = 1'b0;
    poly_gap_percent = 0;
    poly_sent = 0;
    tiles_closed = 0;
  end

  // A word once offered stays offered until it is taken, through a reset too.
  always @(posedge clk) begin
    logic taken;
    taken = poly_valid && poly_ready;
    if (taken) begin
      poly_sent <= poly_sent + 1;
      if (poly_data == END_OF_TILE) begin
        tiles_closed <= tiles_closed + 1;
      end
    end
    if (poly_flush) begin
      poly_valid <= 1'b0;
      poly_flush = 1'b0;
    end else if (!poly_valid || taken) begin
      if (poly_queue.size() != 0 && ($urandom % 100) >= poly_gap_percent) begin
        poly_valid <= 1'b1;
        poly_data <= poly_queue.pop_front();
      end else begin
        poly_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- output sink and scoreboard

  logic [64:0] expected [$];
  logic        expected_known [$];
  int unsigned sink_mode;
  int unsigned sink_run;
  logic        sink_level;
  int unsigned words_received;
  int unsigned tile_words;
  longint unsigned tile_first_cycle [$];
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_rule;
  logic        score_on;
  logic        ready_before;
  logic        pulse_taken;
  int unsigned pulses_taken;
  int unsigned stall_length;
  int unsigned longest_stall;

  initial begin
    pix_ready = 1'b0;
    sink_mode = SINK_ALWAYS;
    sink_run = 0;
    sink_level = 1'b1;
    words_received = 0;
    tile_words = 0;
    hold_valid = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;
    hold_rule = 1'b0;
    score_on = 1'b0;
    ready_before = 1'b0;
    pulse_taken = 1'b0;
    pulses_taken = 0;
    stall_length = 0;
    longest_stall = 0;
  end

  // statistics: words taken on single-cycle ready pulses, longest wait of a word
  always @(posedge clk) begin
    if (pulse_taken && !pix_ready) begin
      pulses_taken <= pulses_taken + 1;
    end
    pulse_taken <= pix_valid && pix_ready && !ready_before;
    ready_before <= pix_ready;
    if (pix_valid && !pix_ready) begin
      stall_length <= stall_length + 1;
      if (stall_length + 1 > longest_stall) begin
        longest_stall <= stall_length + 1;
      end
    end else begin
      stall_length <= 0;
    end
  end

  // Ready patterns: single-cycle pulses, random cycles, runs high and low, long stalls
  function automatic void next_sink_run(input int unsigned mode);
    int unsigned pick;
    pick = $urandom % 1000;
    if (mode == SINK_LONG && pick < 1) begin
      sink_level = 1'b0;
      sink_run = 1000 + $urandom % 2000;
    end else if (pick < 300) begin
      sink_level = ~sink_level;
      sink_run = 1;
    end else if (pick < 550) begin
      sink_level = $urandom % 2 == 1;
      sink_run = 1;
    end else if (pick < 800) begin
      sink_level = 1'b1;
      sink_run = 1 + $urandom % 60;
    end else begin
      sink_level = 1'b0;
      sink_run = 1 + $urandom % 120;
    end
  endfunction

  always @(posedge clk) begin
    case (sink_mode)
      SINK_ALWAYS: pix_ready <= 1'b1;
      SINK_STALL: pix_ready <= 1'b0;
      default: begin
        if (sink_run == 0) begin
          next_sink_run(sink_mode);
        end
        sink_run = sink_run - 1;
        pix_ready <= sink_level;
      end
    endcase
  end

  // Every transfer is compared in order. A word stays unchanged until it is taken.
  always @(posedge clk) begin
    if (hold_rule && hold_valid) begin
      if (!pix_valid) begin
        fail("pix_valid fell before the word was taken");
      end else if (pix_data !== hold_data || pix_last !== hold_last) begin
        fail($sformatf("pix_data changed before the word was taken: %h/%0d -> %h/%0d",
                       hold_data, hold_last, pix_data, pix_last));
      end
    end
    hold_valid <= pix_valid && !pix_ready;
    hold_data <= pix_data;
    hold_last <= pix_last;

    if (score_on && pix_valid && expected.size() == 0) begin
      fail($sformatf("pix_valid with no word expected (data %h last %0d)", pix_data, pix_last));
    end

    if (score_on && pix_valid && pix_ready && expected.size() != 0) begin
      logic [64:0] word;
      logic        known;
      word = expected.pop_front();
      known = expected_known.pop_front();
      if (known && (pix_data !== word[63:0] || pix_last !== word[64])) begin
        fail($sformatf("word %0d: got %h last %0d, expected %h last %0d",
                       words_received, pix_data, pix_last, word[63:0], word[64]));
      end
      if (tile_words == 0) begin
        tile_first_cycle.push_back(cycle);
      end
      tile_words <= pix_last ? 0 : tile_words + 1;
      words_received <= words_received + 1;
    end
  end

  // ---------------------------------------------------------------- reset monitors

  int unsigned clk_edges_in_reset;
  int unsigned pclk_edges_in_reset;

  initial begin
    clk_edges_in_reset = 0;
    pclk_edges_in_reset = 0;
  end

  // poly_ready and pix_valid are 0 from the fourth clk edge after rst_n falls
  always @(posedge clk) begin
    if (!rst_n) begin
      if (clk_edges_in_reset >= 4) begin
        if (poly_ready !== 1'b0) begin
          fail("poly_ready high during rst_n");
        end
        if (pix_valid !== 1'b0) begin
          fail("pix_valid high during rst_n");
        end
      end
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end else begin
      clk_edges_in_reset <= 0;
    end
  end

  // apb_pready and apb_pslverr are 0 while presetn is low, once its edge has been seen
  always @(posedge pclk) begin
    if (!presetn) begin
      if (pclk_edges_in_reset >= 4) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
          fail("apb_pready or apb_pslverr high during presetn");
        end
      end
      pclk_edges_in_reset <= pclk_edges_in_reset + 1;
    end else begin
      pclk_edges_in_reset <= 0;
    end
  end

  // ---------------------------------------------------------------- APB master

  realtime apb_edge_time;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_edge_time = -1.0;
  end

  // Inputs change 1 ns after the pclk edge and outputs are sampled at the edge. Calls
  // back to back give transfers with no idle cycle between them.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int unsigned waited;
    if ($realtime != apb_edge_time) begin
      @(posedge pclk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_edge_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error,
                              input string what);
    logic got;
    apb_write(address, data, got);
    if (got !== error) begin
      fail($sformatf("%s: write %h to %h gave pslverr %0d, expected %0d", what, data, address, got, error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read of %h gave pslverr", what, address));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, value, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0) begin
      fail("STATUS read gave pslverr");
    end
    if (status[31:4] !== '0) begin
      fail($sformatf("STATUS unused bits set: %h", status));
    end
  endtask

  // Polls STATUS until (status & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int unsigned limit,
                             input string what);
    logic [31:0] status;
    int unsigned polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS stayed %h, waited for %h under mask %h", what, status, value, mask));
        return;
      end
    end while ((status & mask) !== value);
  endtask

  // ---------------------------------------------------------------- kernel store

  task automatic write_kernel_word(input int unsigned word, input logic [63:0] value, input logic error,
                                   input string what);
    logic [11:0] address;
    address = ADDR_KERNEL + 12'(8 * word);
    write_expect(address, value[31:0], error, {what, " low half"});
    write_expect(address + 12'd4, value[63:32], error, {what, " high half"});
  endtask

  // Writes words 0 .. count-1 of each kernel from the case's SRAM image, kernel k into
  // tile (k + rotation) mod 8. The intensity sums the eight tiles exactly before it is
  // rounded, so any rotation gives the model's words, and the runs rotate the image to
  // take the strong kernels through different tiles.
  int unsigned rotation;

  initial begin
    rotation = 0;
  end

  task automatic write_kernels(input int unsigned count);
    int unsigned tile;
    for (int k = 0; k < 8; k++) begin
      tile = (k + rotation) % 8;
      for (int n = 0; n < count; n++) begin
        write_kernel_word(32 * tile + n, case_kernel[32 * k + n], 1'b0, "kernel write");
      end
    end
  endtask

  task automatic start_load();
    logic [31:0] status;
    write_expect(ADDR_CONTROL, 32'h1, 1'b0, "LOAD");
    read_status(status);
    if (status[LOAD_PENDING] !== 1'b1) begin
      fail("LOAD_PENDING not set after LOAD");
    end
  endtask

  task automatic finish_load(input int unsigned limit);
    wait_status(32'h1, 32'h0, limit, "load");
  endtask

  task automatic load_kernels(input string name, input int unsigned count);
    read_case(name);
    write_kernels(count);
    start_load();
    finish_load(200);
    note({"kernels of ", name, " loaded"});
  endtask

  // ---------------------------------------------------------------- traffic

  int unsigned expect_overflow;
  int unsigned expect_bad_word;
  int unsigned expect_overflow_tile;
  int unsigned tiles_queued;

  initial begin
    expect_overflow = 0;
    expect_bad_word = 0;
    expect_overflow_tile = 0;
    tiles_queued = 0;
  end

  // Queues tiles first .. last of the loaded case (last = -1: to its end), with their
  // expected words and status. The model numbers tiles from 0 within a case.
  task automatic queue_tiles(input int first, input int last, input logic known);
    int tile;
    int unsigned tiles;
    logic        whole;
    tiles = case_counts[1] / WORDS_PER_TILE;
    if (last < 0) begin
      last = tiles - 1;
    end
    whole = first == 0 && last == tiles - 1;
    tile = 0;
    for (int i = 0; i < case_counts[0]; i++) begin
      if (tile >= first && tile <= last) begin
        poly_queue.push_back(case_poly[i]);
      end
      if (case_poly[i] == END_OF_TILE) begin
        tile++;
      end
    end
    for (int i = first * WORDS_PER_TILE; i < (last + 1) * WORDS_PER_TILE; i++) begin
      expected.push_back(case_exp[i][64:0]);
      expected_known.push_back(known);
    end

    // status of the queued range
    if (case_counts[2] != 0 && case_counts[4] >= first && case_counts[4] <= last) begin
      if (expect_overflow == 0) begin
        expect_overflow_tile = (tiles_queued + case_counts[4] - first) % 65536;
      end
      expect_overflow = 1;
    end else if (case_counts[2] != 0 && case_counts[4] < first) begin
      fail("queued range starts after the case's first overflow: status unknown");
    end
    if (case_counts[3] != 0) begin
      if (!whole) begin
        fail("bad word case queued in part: status unknown");
      end
      expect_bad_word = 1;
    end
    tiles_queued += last - first + 1;
    note($sformatf("queued %s tiles %0d..%0d", case_name, first, last));
  endtask

  task automatic queue_case(input string name);
    read_case(name);
    queue_tiles(0, -1, 1'b1);
  endtask

  task automatic wait_clk(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_received(input int unsigned count, input longint unsigned limit, input string what);
    longint unsigned start;
    start = cycle;
    while (words_received < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d words after %0d cycles", what, words_received, count, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_drained(input longint unsigned limit, input string what);
    longint unsigned start;
    start = cycle;
    while (expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d words still expected after %0d cycles", what, expected.size(), limit));
        $finish;
      end
    end
    wait_clk(40);
  endtask

  task automatic wait_polygons_taken(input longint unsigned limit);
    longint unsigned start;
    start = cycle;
    while (poly_queue.size() != 0 || poly_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d polygon words not taken after %0d cycles", poly_queue.size(), limit));
        $finish;
      end
    end
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[POOL_OVERFLOW] !== 1'(expect_overflow) || status[BAD_WORD] !== 1'(expect_bad_word)
        || status[CORE_READY] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h, expected POOL_OVERFLOW %0d BAD_WORD %0d CORE_READY 1",
                     what, status, expect_overflow, expect_bad_word));
    end
    if (expect_overflow != 0) begin
      read_expect(ADDR_OVERFLOW, 32'(expect_overflow_tile), 32'hFFFF_FFFF, {what, ": OVERFLOW_TILE"});
    end
  endtask

  task automatic clear_status(input string what);
    write_expect(ADDR_CONTROL, 32'h2, 1'b0, {what, ": CLEAR"});
    wait_status(32'h6, 32'h0, 20, {what, ": CLEAR"});
    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, {what, ": OVERFLOW_TILE after CLEAR"});
    expect_overflow = 0;
    expect_bad_word = 0;
  endtask

  // ---------------------------------------------------------------- resets

  // Words taken before the outputs fall belong to the interrupted tile and are still checked.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    hold_rule = 1'b0;
    poly_queue.delete();
    poly_flush = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    expected.delete();
    expected_known.delete();
    tile_words = 0;
    tiles_queued = 0;
    expect_overflow = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    hold_rule = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int unsigned cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (24) @(posedge clk);
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    hold_rule = 1'b1;
    score_on = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h9, 32'h8, 40, "CORE_READY after reset");
  endtask

  // ---------------------------------------------------------------- runs

  // Sustained workload: three tiles back to back, every word taken at once.
  task automatic run_workload();
    logic [31:0] config_value;
    logic        error;
    int unsigned interval;

    apb_read(ADDR_CONFIG, config_value, error);
    if (error !== 1'b0 || config_value !== CONFIG_VALUE) begin
      fail($sformatf("CONFIG read %h pslverr %0d", config_value, error));
    end
    $display("FIGURE lanes %0d", config_value[3:0]);

    // words 28 to 31 hold filler that the load must not copy
    read_case("top_workload");
    write_kernels(32);
    start_load();
    finish_load(200);

    sink_mode = SINK_ALWAYS;
    poly_gap_percent = 0;
    queue_tiles(0, -1, 1'b1);
    wait_drained(4 * TILE_CYCLES + 20000, "workload");
    check_status("workload");

    if (tile_first_cycle.size() != 3) begin
      fail($sformatf("%0d tile starts seen, expected 3", tile_first_cycle.size()));
    end else begin
      for (int i = 1; i < 3; i++) begin
        interval = int'(tile_first_cycle[i] - tile_first_cycle[i - 1]);
        note($sformatf("tile %0d to %0d: %0d cycles", i - 1, i, interval));
        if (interval != TILE_CYCLES) begin
          fail($sformatf("tile interval %0d cycles, expected %0d", interval, TILE_CYCLES));
        end
      end
      $display("FIGURE tile_cycles %0d", interval);
    end
  endtask

  // Dense bin, guaranteed capacity, pool overflow and the status it leaves
  task automatic run_bins();
    rotation = 3;
    load_kernels("top_dense", 28);
    sink_mode = SINK_RANDOM;
    poly_gap_percent = 20;

    queue_case("top_dense");
    queue_case("top_guaranteed");
    wait_polygons_taken(40000);
    wait_clk(20);
    check_status("dense and guaranteed sorted");

    // the case's first tile is plain, so it starts at its tile 1 (tile 2 here)
    read_case("top_overflow");
    queue_tiles(1, -1, 1'b1);
    wait_drained(6 * TILE_CYCLES, "bins");
    check_status("after overflow");
    note($sformatf("POOL_OVERFLOW set, OVERFLOW_TILE %0d", expect_overflow_tile));
    if (expect_overflow_tile != 2) begin
      fail("bench expected the overflow in tile 2");
    end
    clear_status("bins");
  endtask

  // Random ready with single-cycle pulses and long stalls, a LOAD held behind a stalled
  // tile, and kernel writes refused while it is pending.
  task automatic run_stalls();
    rotation = 2;
    load_kernels("top_saturate", 28);
    sink_mode = SINK_RANDOM;
    poly_gap_percent = 40;
    queue_case("top_saturate");
    wait_received(200, 3 * TILE_CYCLES, "saturate start");

    // the feeder stops on its credits while the next set is written
    sink_mode = SINK_STALL;
    read_case("top_single_tap");
    rotation = 7;
    write_kernels(28);
    note("single-tap set written during the stall");
    start_load();

    // writes to the first, a middle and the weight word of every kernel, and a second
    // LOAD, are refused while the load waits for the tile
    for (int k = 7; k >= 0; k--) begin
      foreach (REFUSED_WORDS[i]) begin
        write_kernel_word(32 * k + REFUSED_WORDS[i], ~case_kernel[32 * k + REFUSED_WORDS[i]], 1'b1,
                          "kernel write during LOAD_PENDING");
      end
    end
    write_expect(ADDR_CONTROL, 32'h1, 1'b1, "LOAD during LOAD_PENDING");
    wait_status(32'h1, 32'h1, 1, "load still pending behind the stall");
    note("writes during the pending load refused");

    queue_tiles(0, -1, 1'b1);
    sink_mode = SINK_LONG;
    finish_load(4000);

    // one more stall in the middle of the second tile
    wait_received(WORDS_PER_TILE + 400, 3 * TILE_CYCLES, "single tap middle");
    sink_mode = SINK_STALL;
    wait_clk(3000);
    sink_mode = SINK_LONG;
    wait_drained(8 * TILE_CYCLES, "stalls");
    check_status("stalls");
  endtask

  // Core reset alone: once in mid-traffic, once during a load, with a word waiting as it ends.
  task automatic run_core_reset();
    logic [31:0] status;
    logic        error;

    rotation = 5;
    load_kernels("top_bad_word", 28);
    sink_mode = SINK_RANDOM;
    poly_gap_percent = 10;
    queue_case("top_bad_word");
    queue_case("top_blank");
    wait_received(300, 3 * TILE_CYCLES, "bad word start");
    check_status("before core reset");
    clear_status("before core reset");

    // reset with both links busy: words of the next tile trickle in as the output streams
    read_case("top_dense");
    poly_gap_percent = 80;
    for (int i = 0; i < 100; i++) begin
      poly_queue.push_back(case_poly[i]);
    end
    wait_clk(150);
    core_reset_assert();
    poly_gap_percent = 10;
    note($sformatf("rst_n low in mid-traffic after %0d words out, %0d polygon words in",
                   words_received, poly_sent));
    repeat (3) @(posedge pclk);
    read_status(status);
    if (status[CORE_READY] !== 1'b0) begin
      fail($sformatf("CORE_READY set during rst_n: STATUS %h", status));
    end
    write_expect(ADDR_CONTROL, 32'h1, 1'b1, "LOAD during rst_n");
    write_expect(ADDR_CONTROL, 32'h2, 1'b1, "CLEAR during rst_n");
    write_expect(ADDR_KERNEL + 12'h4, 32'h0, 1'b1, "kernel high half during rst_n");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during rst_n");
    wait_status(32'h1, 32'h0, 1, "no load pending after refused LOAD");
    // CORE_READY stays 0 for 32 clk cycles after the reset and then passes a synchronizer
    core_reset_release();
    read_status(status);
    if (status[CORE_READY] !== 1'b0) begin
      fail($sformatf("CORE_READY set in the first pclk cycles after rst_n: STATUS %h", status));
    end
    wait_status(32'hF, 32'h8, 40, "STATUS after rst_n");
    note("CORE_READY low during and just after rst_n; LOAD, CLEAR and high half refused meanwhile");

    // reset while the load that the tiles need is running
    start_load();
    repeat (2) @(posedge pclk);
    core_reset_assert();
    note("rst_n low during a load");
    repeat (50) @(posedge clk);

    // the word offered during reset is taken once the core is out, and starts tile 0
    read_case("top_overflow");
    queue_tiles(1, 1, 1'b1);
    repeat (10) @(posedge clk);
    core_reset_release();
    read_status(status);
    if (status[LOAD_PENDING] !== 1'b1) begin
      fail($sformatf("LOAD_PENDING clear after rst_n interrupted a load: STATUS %h", status));
    end
    finish_load(400);
    note("load restarted after rst_n and finished");
    wait_drained(4 * TILE_CYCLES, "after core reset");
    check_status("after core reset");
    note("tile after rst_n rendered as tile 0 (OVERFLOW_TILE 0)");

    // a CLEAR waiting on the core when rst_n falls completes after the reset
    fork
      apb_write(ADDR_CONTROL, 32'h2, error);
      begin
        wait (apb_psel && apb_penable);
        #1.0;
        core_reset_assert();
        repeat (40) @(posedge clk);
        core_reset_release();
      end
    join
    if (error !== 1'b0) begin
      fail("CLEAR across rst_n gave pslverr");
    end
    wait_status(32'hE, 32'h8, 40, "CLEAR across rst_n");
    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_TILE after CLEAR across rst_n");
    note("CLEAR waiting across rst_n completed and took effect");
  endtask

  // APB reset alone: twice in mid-traffic, then during a load held behind a tile, with
  // kernel writes that must be refused until the load has finished.
  task automatic run_apb_reset();
    logic [31:0] status;
    logic        error;
    int unsigned refused;

    rotation = 6;
    load_kernels("top_guaranteed", 28);
    sink_mode = SINK_RANDOM;
    poly_gap_percent = 10;
    queue_case("top_guaranteed");
    queue_case("top_bad_word");
    wait_received(300, 3 * TILE_CYCLES, "guaranteed start");

    // first accesses after presetn: a read, then a write
    apb_reset_pulse(4);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after presetn");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after presetn");
    repeat (3) @(posedge pclk);
    apb_reset_pulse(6);
    write_expect(ADDR_CONTROL, 32'h0, 1'b0, "first write after presetn");
    wait_status(32'h9, 32'h8, 10, "STATUS after presetn");
    note($sformatf("first read and first write after presetn completed, %0d words out", words_received));

    // LOAD in mid-tile waits for the tile's end, and presetn hits it while pending
    wait_received(400, 3 * TILE_CYCLES, "guaranteed middle");
    start_load();
    apb_reset_pulse(3);
    write_expect(ADDR_CONTROL, 32'h1, 1'b1, "LOAD after presetn during a load");

    // A write may be taken only once the load is over. The first ones come long before
    // the tile ends, so they must be refused, and the last ones come after the load.
    refused = 0;
    for (int k = 7; k >= 0; k--) begin
      for (int n = 27; n >= 0; n--) begin
        for (int half = 0; half < 2; half++) begin
          apb_write(ADDR_KERNEL + 12'(8 * (32 * k + n) + 4 * half), ~case_kernel[32 * k + n][32 * half +: 32],
                    error);
          if (error === 1'b1) begin
            refused++;
          end else begin
            read_status(status);
            if (status[LOAD_PENDING] !== 1'b0) begin
              fail("kernel write taken while LOAD_PENDING after presetn");
            end
            if (refused < 64) begin
              fail($sformatf("kernel write taken after %0d refusals, before the tile could end", refused));
            end
          end
        end
      end
    end
    note($sformatf("%0d kernel writes refused after presetn during the load, %0d taken after it",
                   refused, 448 - refused));
    finish_load(4000);
    note("load across presetn finished");
    wait_drained(6 * TILE_CYCLES, "apb reset");
    check_status("apb reset");
  endtask

  // Register map, sticky status, CLEAR, and LOAD with CLEAR
  task automatic run_registers();
    logic [31:0] data;
    logic        error;

    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_ID + 12'h3, ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
    read_expect(ADDR_KERNEL + 12'h7F4, 32'h0, 32'hFFFF_FFFF, "KERNEL reads 0");
    wait_status(32'hF, 32'h8, 1, "STATUS after reset");

    // unmapped addresses
    foreach (UNMAPPED[i]) begin
      apb_read(UNMAPPED[i], data, error);
      if (error !== 1'b1) begin
        fail($sformatf("read of unmapped %h without pslverr", UNMAPPED[i]));
      end
      write_expect(UNMAPPED[i], 32'hFFFF_FFFF, 1'b1, "write to unmapped");
    end

    // read-only registers
    write_expect(ADDR_ID, 32'h0, 1'b1, "write to ID");
    write_expect(ADDR_STATUS, 32'hF, 1'b1, "write to STATUS");
    write_expect(ADDR_OVERFLOW, 32'hFFFF, 1'b1, "write to OVERFLOW_TILE");
    write_expect(ADDR_CONFIG, 32'h0, 1'b1, "write to CONFIG");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after write");
    wait_status(32'hF, 32'h8, 1, "STATUS after write");

    // a rejected control word sets BAD_WORD, CLEAR clears it
    sink_mode = SINK_STALL;
    poly_queue.push_back(64'h0);
    wait_status(32'h4, 32'h4, 20, "BAD_WORD");
    wait_status(32'hF, 32'hC, 1, "only BAD_WORD");
    expect_bad_word = 1;
    clear_status("bad word");
    poly_queue.push_back(64'h0123_0123_0000_0100);
    poly_queue.push_back(64'hFFFF_FFFF_FFFF_FFFE);
    wait_status(32'hF, 32'hC, 20, "BAD_WORD again");
    clear_status("bad word again");

    // 65 full-height lines overflow every bin of tile 0
    for (int n = 0; n < 65; n++) begin
      poly_queue.push_back({16'd1152, 16'd0, 16'(16 * n + 12), 16'(16 * n + 4)});
    end
    wait_polygons_taken(4000);
    wait_status(32'h2, 32'h2, 20, "POOL_OVERFLOW");
    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_TILE of tile 0");
    wait_status(32'hF, 32'hA, 1, "only POOL_OVERFLOW");

    // LOAD and CLEAR together do both, and a second LOAD is refused
    write_expect(ADDR_CONTROL, 32'h3, 1'b0, "LOAD and CLEAR");
    write_expect(ADDR_CONTROL, 32'h1, 1'b1, "second LOAD");
    write_expect(ADDR_KERNEL, 32'h0, 1'b1, "low half during LOAD_PENDING");
    write_expect(ADDR_KERNEL + 12'h4, 32'h0, 1'b1, "high half during LOAD_PENDING");
    wait_status(32'h6, 32'h0, 20, "CLEAR with LOAD");
    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_TILE after CLEAR");
    finish_load(200);
    wait_status(32'hF, 32'h8, 1, "STATUS after LOAD and CLEAR");

    // more lines into the full pool overflow it again in tile 0
    poly_queue.push_back(64'h0480_0000_0024_0014);
    wait_status(32'h2, 32'h2, 20, "POOL_OVERFLOW again");
    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_TILE again");

    // the tile closes, and tile 1 overflows in turn; its output stays unread
    write_expect(ADDR_CONTROL, 32'h2, 1'b0, "CLEAR before tile 1");
    wait_status(32'h2, 32'h0, 20, "CLEAR before tile 1");
    poly_queue.push_back(END_OF_TILE);
    for (int n = 0; n < 65; n++) begin
      poly_queue.push_back({16'd1152, 16'd0, 16'(16 * n + 20), 16'(16 * n + 4)});
    end
    for (int i = 0; i < WORDS_PER_TILE; i++) begin
      expected.push_back('0);
      expected_known.push_back(1'b0);
    end
    wait_polygons_taken(40000);
    wait_status(32'h2, 32'h2, 20, "POOL_OVERFLOW in tile 1");
    read_expect(ADDR_OVERFLOW, 32'h1, 32'hFFFF_FFFF, "OVERFLOW_TILE of tile 1");
    note("register map, BAD_WORD, POOL_OVERFLOW, OVERFLOW_TILE, CLEAR and LOAD with CLEAR checked");
  endtask

  // A LOAD that finds the feeder idle starts at once. An empty tile that finishes
  // rasterizing during the load therefore leaves a fixed time after the LOAD write,
  // whatever the time since the core reset, apart from the synchronizer's cycle.
  task automatic run_idle_load();
    longint unsigned sent;
    longint unsigned loaded;
    int unsigned     alone;
    int unsigned     delay;
    int unsigned     shortest;
    int unsigned     longest;

    sink_mode = SINK_ALWAYS;
    poly_gap_percent = 0;
    read_case("top_blank");

    // The time to the first word of an empty tile with no load. The tiles hold no kernel
    // yet, so its words are not checked.
    sent = cycle;
    queue_tiles(0, 0, 1'b0);
    wait_received(1, 4000, "empty tile");
    alone = int'(tile_first_cycle[tile_first_cycle.size() - 1] - sent);
    note($sformatf("first word of an empty tile %0d cycles after it was queued", alone));

    // eight loads at different distances from a core reset, each with an empty tile that
    // finishes rasterizing while the load runs
    shortest = '1;
    longest = 0;
    for (int n = 0; n < 8; n++) begin
      core_reset_assert();
      core_reset_release();
      wait_status(32'h9, 32'h8, 40, "idle before LOAD");
      wait_clk(5 * n);

      sent = cycle;
      queue_tiles(0, 0, 1'b1);
      wait_clk(alone - 200);
      write_expect(ADDR_CONTROL, 32'h1, 1'b0, "LOAD with the feeder idle");
      loaded = cycle;
      wait_received(words_received + 1, 2000, "empty tile behind the load");
      delay = int'(tile_first_cycle[tile_first_cycle.size() - 1] - loaded);
      if (tile_first_cycle[tile_first_cycle.size() - 1] - sent < alone + 20) begin
        fail($sformatf("bench error: the empty tile did not wait for the load (%0d cycles)", delay));
      end
      shortest = delay < shortest ? delay : shortest;
      longest = delay > longest ? delay : longest;
    end
    note($sformatf("first word %0d to %0d cycles after the LOAD write", shortest, longest));
    if (longest - shortest > 2) begin
      fail($sformatf("first word %0d to %0d cycles after a LOAD that found the feeder idle", shortest, longest));
    end
    core_reset_assert();
    core_reset_release();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset_all();
    case (test_name)
      "workload": run_workload();
      "bins": run_bins();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "idle_load": run_idle_load();
      default: fail({"unknown test ", test_name});
    endcase

    if (expected.size() != 0 && test_name != "registers") begin
      fail($sformatf("%0d expected words never arrived", expected.size()));
    end
    note($sformatf("%0d words checked, %0d polygon words sent, %0d tiles closed",
                   words_received, poly_sent, tiles_closed));
    note($sformatf("%0d words taken on single-cycle ready pulses, longest wait of a word %0d cycles",
                   pulses_taken, longest_stall));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    end
    $finish;
  end

  // watchdog: the longest run takes under 80 us
  initial begin
    #200_000;
    fail("watchdog");
    $finish;
  end

endmodule
