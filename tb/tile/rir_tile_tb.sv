`timescale 1ns/1ps
// Self-checking testbench of the convolution tile
module rir_tile_tb;

  localparam int LANES = 2;
  localparam int PIXELS = LANES + 8;
  localparam int SEG_BITS = 8 * PIXELS;
  localparam int MAG_BITS = 44 * LANES;
  localparam int ROWS = 9;
  localparam int WORDS = 28;
  localparam int LATENCY_BOUND = 40;
  localparam int DRAIN_CYCLES = 20;
  localparam int COEF_SETTLE = 2;
  localparam int MAX_SEGMENTS = 9 * 4096;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int REPORT_LIMIT = 4;
  localparam int ERROR_LIMIT = 20;

  typedef bit [ROWS-1:0][SEG_BITS-1:0] group_t;

  typedef struct packed {
    bit                rst_n;
    bit                seg_valid;
    bit [3:0]          seg_row;
    bit                seg_last;
    bit [SEG_BITS-1:0] seg_data;
    bit                free_row;
    bit                coef_load;
    bit [4:0]          coef_addr;
    bit [63:0]         coef_data;
    bit [MAG_BITS-1:0] vector_data;
    int                vector;
  } slot_t;

  typedef struct packed {
    bit [MAG_BITS-1:0] data;
    group_t            rows;
    int                sent;
    int                group;
  } expect_t;

  // ports
  logic                clk = 1'b0;
  logic                rst_n;
  logic                seg_valid;
  logic [3:0]          seg_row;
  logic                seg_last;
  logic [SEG_BITS-1:0] seg_data;
  logic                coef_load;
  logic [4:0]          coef_addr;
  logic [63:0]         coef_data;
  logic                mag_valid;
  logic [MAG_BITS-1:0] mag_data;
  logic                scan_en;
  logic                test_mode;
  logic [3:0]          scan_in;
  logic [3:0]          scan_out;

  rir_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .seg_valid (seg_valid),
    .seg_row   (seg_row),
    .seg_last  (seg_last),
    .seg_data  (seg_data),
    .coef_load (coef_load),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .mag_valid (mag_valid),
    .mag_data  (mag_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  real         period_ns = 0.678;
  string       test_name = "random";
  string       case_list = "random";
  int unsigned seed = 1;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  int watchdog_count = 0;

  always @(posedge clk) begin
    watchdog_count <= watchdog_count + 1;
    if (watchdog_count > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // bench state
  expect_t   expected [$];
  bit [63:0] words [WORDS];
  group_t    group_rows;
  bit        group_open = 1'b0;
  bit        group_clean = 1'b0;
  int        cycle = 0;
  int        clean_since = 0;
  int        last_write = -1000;
  bit        flush_pending = 1'b0;
  bit        armed = 1'b0;
  bit        previous_rst_n = 1'b0;
  int        latency = -1;
  int        errors = 0;
  int        reports = 0;
  int        groups_sent = 0;
  int        groups_checked = 0;
  int        pulses = 0;

  // vector files
  logic [95:0]         seg_file [MAX_SEGMENTS];
  logic [MAG_BITS-1:0] exp_file [MAX_SEGMENTS / ROWS];
  logic [63:0]         coef_file [WORDS];
  logic [31:0]         count_file [1];

  // Stimulus is planned cycle by cycle before the run starts. The helpers sit in a class
  // because the simulator inlines module functions at every call, which made the build
  // take minutes.
  class stimulus;
    static bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
    static slot_t     plan [$];
    static bit [63:0] kernel [WORDS];


    static function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function int below(int range);
      return int'(random32() % range);
    endfunction

    static function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // planning
    static function slot_t idle_slot();
      slot_t slot = '0;
      slot.rst_n = 1'b1;
      slot.vector = -1;
      return slot;
    endfunction

    static function void plan_idle(int count);
      for (int n = 0; n < count; n++) begin
        plan.push_back(idle_slot());
      end
    endfunction

    static function void plan_reset(int count);
      for (int n = 0; n < count; n++) begin
        slot_t slot = idle_slot();
        slot.rst_n = 1'b0;
        plan.push_back(slot);
      end
    endfunction

    static function void plan_group(group_t rows);
      for (int i = 0; i < ROWS; i++) begin
        slot_t slot = idle_slot();
        slot.seg_valid = 1'b1;
        slot.seg_row = 4'(i);
        slot.seg_last = i == ROWS - 1;
        slot.seg_data = rows[i];
        plan.push_back(slot);
      end
    endfunction

    static function void plan_write(int address, bit [63:0] data);
      slot_t slot = idle_slot();
      slot.coef_load = 1'b1;
      slot.coef_addr = 5'(address);
      slot.coef_data = data;
      plan.push_back(slot);
    endfunction

    static function void drain();
      plan_idle(DRAIN_CYCLES);
    endfunction

    // stimulus
    static function bit [7:0] random_pixel(int style);
      case (style)
        0: return 8'(random32());
        1: return 8'd255;
        2: return 8'd0;
        3: return below(4) == 0 ? 8'(random32()) : 8'd0;
        4: return below(2) == 0 ? 8'd255 : 8'd0;
        5: return 8'(between(240, 255));
        6: return 8'(below(16));
        default: return below(3) == 0 ? 8'(random32()) : 8'(between(250, 255));
      endcase
    endfunction

    static function group_t random_group();
      group_t rows;
      int style = below(9);
      for (int i = 0; i < ROWS; i++) begin
        int row_style = style == 8 ? below(8) : style;
        for (int m = 0; m < PIXELS; m++) begin
          rows[i][8 * m +: 8] = random_pixel(row_style);
        end
      end
      if (style == 2 && below(2) == 0) begin
        rows[below(ROWS)][8 * below(PIXELS) +: 8] = 8'(random32());
      end
      return rows;
    endfunction

    static function bit [9:0] random_coefficient(int style);
      case (style)
        0: return 10'(random32());
        1: return below(2) == 0 ? 10'h1FF : 10'h200;
        2: return 10'(between(-8, 7));
        3: return 10'(between(400, 511));
        4: return 10'(between(-512, -400));
        default: return below(4) == 0 ? 10'(random32()) : 10'd0;
      endcase
    endfunction

    static function bit [11:0] random_weight();
      case (below(6))
        0: return 12'd0;
        1: return 12'd4095;
        2: return 12'd1 << below(12);
        default: return 12'(random32());
      endcase
    endfunction

    // kernel words with junk in the bits that the tile ignores
    static function void make_kernel(int style, bit [11:0] weight);
      bit [63:0] filler = random64();
      for (int k = 0; k < WORDS - 1; k++) begin
        kernel[k] = random64();
        for (int s = 0; s < 3; s++) begin
          kernel[k][20 * s +: 10] = random_coefficient(style);
          kernel[k][20 * s + 10 +: 10] = random_coefficient(style);
        end
      end
      if (style == 6) begin
        int tap = below(81);
        for (int k = 0; k < WORDS - 1; k++) begin
          kernel[k][59:0] = '0;
        end
        kernel[tap / 9 * 3 + tap % 9 / 3][20 * (tap % 3) +: 20] = 20'(random32());
      end
      kernel[27] = {filler[63:12], weight};
    endfunction

    // full load in random order with random gaps, the last write two cycles before traffic
    static function void plan_kernel(bit shuffle);
      int order [WORDS];
      for (int k = 0; k < WORDS; k++) begin
        order[k] = k;
      end
      if (shuffle) begin
        for (int k = WORDS - 1; k > 0; k--) begin
          int other = below(k + 1);
          int held = order[k];
          order[k] = order[other];
          order[other] = held;
        end
      end
      for (int k = 0; k < WORDS; k++) begin
        plan_write(order[k], kernel[order[k]]);
        if (shuffle && below(4) == 0) begin
          plan_idle(between(1, 3));
        end
      end
      plan_idle(COEF_SETTLE - 1);
    endfunction

    static function void plan_random_kernel();
      make_kernel(below(7), random_weight());
      plan_kernel(1'b1);
    endfunction

    static function int random_gap();
      case (below(8))
        0, 1, 2, 3: return 0;
        4: return 1;
        5: return between(2, 4);
        6: return between(5, 12);
        default: return between(13, 40);
      endcase
    endfunction

    // tests
    static function void start_reset();
      plan_reset(5);
      plan_idle(2);
    endfunction

    static function void test_workload();
      plan_random_kernel();
      for (int n = 0; n < 800; n++) begin
        group_t rows;
        for (int i = 0; i < ROWS; i++) begin
          for (int m = 0; m < PIXELS; m++) begin
            rows[i][8 * m +: 8] = 8'(random32());
          end
        end
        plan_group(rows);
      end
      drain();
    endfunction

    static function void test_idle();
      plan_random_kernel();
      plan_idle(300);
      for (int n = 0; n < 3; n++) begin
        plan_group(random_group());
      end
      plan_idle(150);
      plan_reset(6);
      plan_idle(200);
      plan_group(random_group());
      drain();
    endfunction

    static function void test_random();
      for (int batch = 0; batch < 30; batch++) begin
        if (batch == 0 || below(3) == 0) begin
          plan_random_kernel();
        end
        for (int n = between(1, 40); n > 0; n--) begin
          plan_group(random_group());
          plan_idle(random_gap());
        end
        drain();
      end
    endfunction

    static function group_t flat_group(int level, int slope);
      group_t rows;
      for (int i = 0; i < ROWS; i++) begin
        for (int m = 0; m < PIXELS; m++) begin
          int value = level + slope * (m + i);
          rows[i][8 * m +: 8] = 8'(value < 0 ? 0 : (value > 255 ? 255 : value));
        end
      end
      return rows;
    endfunction

    // one kernel of equal taps (re, im), pixel levels swept across the saturation point
    static function void saturating_sweep(int re, int im, bit [11:0] weight);
      for (int k = 0; k < WORDS - 1; k++) begin
        kernel[k] = random64();
        for (int s = 0; s < 3; s++) begin
          kernel[k][20 * s +: 20] = {10'(im), 10'(re)};
        end
      end
      kernel[27] = {52'd0, weight};
      plan_kernel(1'b0);
      for (int level = 190; level <= 215; level++) begin
        plan_group(flat_group(level, 0));
        plan_group(flat_group(level - 5, 1));
      end
      plan_group(flat_group(255, 0));
      plan_group(flat_group(0, 0));
      plan_group(flat_group(1, 0));
      drain();
    endfunction

    // single tap kernel, each pixel value at the tap to hit every rounding tie
    static function void single_tap(int row, int column, int re, int im, bit [11:0] weight);
      for (int k = 0; k < WORDS - 1; k++) begin
        kernel[k] = {random64()};
        kernel[k][59:0] = '0;
      end
      kernel[3 * row + column / 3][20 * (column % 3) +: 20] = {10'(im), 10'(re)};
      kernel[27] = {52'd0, weight};
      plan_kernel(1'b0);
      for (int value = 0; value < 256; value += 2) begin
        group_t rows = '0;
        rows[row][8 * column +: 8] = 8'(value);
        rows[row][8 * (column + 1) +: 8] = 8'(value + 1);
        plan_group(rows);
      end
      drain();
    endfunction

    static function void test_saturate();
      saturating_sweep(511, 511, 12'd4095);
      saturating_sweep(-512, -512, 12'd4095);
      saturating_sweep(511, -512, 12'd2049);
      saturating_sweep(-512, 511, 12'd1);
      saturating_sweep(-512, 0, 12'd2048);
      saturating_sweep(0, 511, 12'd3000);

      // unequal parts, magnitudes just above 2^30
      saturating_sweep(511, -160, 12'd2731);
      saturating_sweep(-512, 170, 12'd4095);

      single_tap(0, 0, 128, -128, 12'd4095);
      single_tap(8, 8, -128, 128, 12'd4095);
      single_tap(4, 5, -384, 256, 12'd1);
      single_tap(2, 7, 257, -129, 12'd2047);
    endfunction

    static function void test_reload();
      group_t batch [16];
      for (int n = 0; n < 16; n++) begin
        batch[n] = random_group();
      end

      // whole kernel, then every word changed
      make_kernel(0, random_weight());
      plan_kernel(1'b0);
      for (int n = 0; n < 16; n++) begin
        plan_group(batch[n]);
      end
      drain();
      for (int k = 0; k < WORDS; k++) begin
        kernel[k] = ~kernel[k];
      end
      plan_kernel(1'b1);
      for (int n = 0; n < 16; n++) begin
        plan_group(batch[n]);
      end
      drain();

      // one word at a time
      for (int k = 0; k < WORDS; k++) begin
        plan_write(k, random64());
        plan_idle(COEF_SETTLE - 1);
        plan_group(batch[k % 16]);
        plan_group(batch[(k + 5) % 16]);
        drain();
      end

      // same word twice, last write holds
      plan_write(27, {52'd0, 12'd4095});
      plan_write(27, {52'd0, 12'd77});
      plan_write(4, random64());
      plan_write(4, random64());
      plan_idle(COEF_SETTLE - 1);
      plan_group(batch[3]);
      drain();

      // unused words change nothing
      for (int k = WORDS; k < 32; k++) begin
        plan_write(k, random64());
        plan_idle(below(2));
      end
      plan_idle(COEF_SETTLE - 1);
      for (int n = 0; n < 16; n++) begin
        plan_group(batch[n]);
      end
      drain();
    endfunction

    // traffic, then rst_n low for length cycles from offset cycles after the last group starts
    static function void reset_episode(int offset, int length, int restart, bit free_row);
      int start;
      int stop;
      int group_end;
      for (int n = 0; n < 4; n++) begin
        plan_group(random_group());
      end
      group_end = plan.size();
      start = group_end - ROWS + offset;
      stop = start + length;
      while (plan.size() < stop) begin
        plan_idle(1);
      end
      for (int n = start; n < stop; n++) begin
        plan[n].rst_n = 1'b0;
      end

      // the feeder restarts with row 0, so a cut group sends no more segments
      for (int n = stop; n < group_end; n++) begin
        plan[n] = idle_slot();
      end

      // segments held in reset are dropped too
      if (length >= ROWS && stop - ROWS >= group_end) begin
        group_t rows = random_group();
        for (int i = 0; i < ROWS; i++) begin
          plan[stop - ROWS + i].seg_valid = 1'b1;
          plan[stop - ROWS + i].seg_row = 4'(i);
          plan[stop - ROWS + i].seg_last = i == ROWS - 1;
          plan[stop - ROWS + i].seg_data = rows[i];
        end
      end
      plan[stop - 1].free_row = free_row;

      plan_idle(restart);
      for (int n = 0; n < 4; n++) begin
        plan_group(random_group());
      end
      drain();
    endfunction

    static function void test_reset();
      plan_random_kernel();

      // in the middle of a lane group, restart at once
      for (int offset = 0; offset < ROWS; offset++) begin
        reset_episode(offset, 1, 0, 1'b0);
      end

      // lane groups in flight
      for (int offset = 9; offset < 27; offset++) begin
        reset_episode(offset, 1, offset % 3, 1'b0);
      end

      // long resets with traffic, row register cleared by the reset
      reset_episode(4, 12, 0, 1'b0);
      reset_episode(8, 20, 0, 1'b1);
      reset_episode(2, 10, 1, 1'b1);
      reset_episode(12, 3, 2, 1'b0);

      // coefficients survive a reset
      plan_random_kernel();
      plan_group(random_group());
      drain();
      plan_reset(5);
      plan_idle(1);
      for (int n = 0; n < 6; n++) begin
        plan_group(random_group());
      end
      drain();
    endfunction
  endclass

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // reference arithmetic
  function automatic int coef_real(int row, int column);
    bit [63:0] word = words[3 * row + column / 3];
    return int'($signed(word[20 * (column % 3) +: 10]));
  endfunction

  function automatic int coef_imag(int row, int column);
    bit [63:0] word = words[3 * row + column / 3];
    return int'($signed(word[20 * (column % 3) + 10 +: 10]));
  endfunction

  function automatic longint round_amplitude(longint sum);
    longint value = (sum + 128) >>> 8;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value;
  endfunction

  function automatic void lane_sums(group_t rows, int lane, output longint sum_real, output longint sum_imag);
    sum_real = 0;
    sum_imag = 0;
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < 9; j++) begin
        longint pixel = longint'(rows[i][8 * (lane + j) +: 8]);
        sum_real += pixel * coef_real(i, j);
        sum_imag += pixel * coef_imag(i, j);
      end
    end
  endfunction

  function automatic bit [MAG_BITS-1:0] model_group(group_t rows);
    bit [MAG_BITS-1:0] result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint sum_real;
      longint sum_imag;
      longint amp_real;
      longint amp_imag;
      longint magnitude;
      longint weighted;
      lane_sums(rows, lane, sum_real, sum_imag);
      amp_real = round_amplitude(sum_real);
      amp_imag = round_amplitude(sum_imag);
      magnitude = amp_real * amp_real + amp_imag * amp_imag;
      weighted = magnitude * longint'(words[27][11:0]);
      result[44 * lane +: 44] = weighted[43:0];
    end
    return result;
  endfunction

  function automatic void report_group(expect_t entry, bit [MAG_BITS-1:0] seen);
    reports++;
    if (reports > REPORT_LIMIT) begin
      return;
    end
    $display("  lane group %0d, seg_last sent in cycle %0d, rows 0..8 (seg_data):", entry.group, entry.sent);
    for (int i = 0; i < ROWS; i++) begin
      $display("    row %0d  %h", i, entry.rows[i]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint sum_real;
      longint sum_imag;
      lane_sums(entry.rows, lane, sum_real, sum_imag);
      $display("    lane %0d: sums (%0d, %0d), amplitude (%0d, %0d), weight %0d, expected %0d, seen %0d",
               lane, sum_real, sum_imag, round_amplitude(sum_real), round_amplitude(sum_imag),
               words[27][11:0], entry.data[44 * lane +: 44], seen[44 * lane +: 44]);
    end
    $display("  coefficient words 0..27:");
    for (int k = 0; k < WORDS; k++) begin
      $display("    word %0d  %h", k, words[k]);
    end
  endfunction

  // output check, once a cycle before the inputs change
  function automatic void monitor();
    if (flush_pending) begin
      expected.delete();
      flush_pending = 1'b0;
      armed = 1'b1;
    end
    if (!armed) begin
      return;
    end

    if (mag_valid === 1'b1) begin
      pulses++;
      if (expected.size() == 0) begin
        fail($sformatf("mag_valid with no lane group outstanding (mag_data %h)", mag_data));
      end else begin
        expect_t entry = expected.pop_front();
        int ports = cycle - entry.sent;
        if (latency < 0) begin
          latency = ports;
        end else if (ports != latency) begin
          fail($sformatf("lane group %0d: latency %0d cycles at the ports, earlier groups %0d",
                         entry.group, ports, latency));
        end
        if (mag_data !== entry.data) begin
          fail($sformatf("lane group %0d: mag_data %h, expected %h", entry.group, mag_data, entry.data));
          report_group(entry, mag_data);
        end else begin
          groups_checked++;
        end
      end
    end else if (mag_valid !== 1'b0) begin
      fail($sformatf("mag_valid is %b", mag_valid));
    end

    if (expected.size() > 0) begin
      int waited = cycle - expected[0].sent;
      if ((latency >= 0 && waited >= latency) || waited > LATENCY_BOUND) begin
        expect_t entry = expected.pop_front();
        fail($sformatf("lane group %0d (seg_last in cycle %0d): no mag_valid", entry.group, entry.sent));
      end
    end
  endfunction

  // drive one cycle; next is the slot of the following cycle
  task automatic step(slot_t now, slot_t next);
    @(negedge clk);
    monitor();

    rst_n = now.rst_n;
    seg_valid = now.seg_valid;
    seg_last = now.seg_valid ? now.seg_last : stimulus::random32() % 2 == 0;
    seg_data = now.seg_valid ? now.seg_data : {stimulus::random64(), stimulus::random64()};
    seg_row = (next.seg_valid && !now.free_row) ? next.seg_row : 4'(stimulus::random32());
    coef_load = now.coef_load;
    coef_addr = now.coef_load ? now.coef_addr : 5'(stimulus::random32());
    coef_data = now.coef_load ? now.coef_data : stimulus::random64();
    scan_in = 4'(stimulus::random32());

    // reset bookkeeping
    if (!now.rst_n) begin
      flush_pending = 1'b1;
      group_clean = 1'b0;
    end else if (!previous_rst_n) begin
      clean_since = cycle;
    end
    previous_rst_n = now.rst_n;

    // coefficient model
    if (now.coef_load) begin
      if (group_open || (expected.size() != 0 && cycle - expected[expected.size() - 1].sent <= 15)) begin
        fail("bench error: coefficient write while a lane group is in the tile");
      end
      if (now.coef_addr < WORDS) begin
        words[now.coef_addr] = now.coef_data;
      end
      last_write = cycle;
    end

    // lane group model
    if (now.seg_valid) begin
      if (now.seg_row == 0) begin
        group_rows = '0;
        group_open = 1'b1;
        group_clean = now.rst_n && cycle >= clean_since;
        if (group_clean && cycle < last_write + COEF_SETTLE) begin
          fail("bench error: lane group starts too soon after a coefficient write");
        end
      end
      group_rows[now.seg_row] = now.seg_data;
      if (now.seg_last) begin
        if (group_clean && group_open) begin
          expect_t entry;
          entry.data = model_group(group_rows);
          entry.rows = group_rows;
          entry.sent = cycle;
          entry.group = groups_sent;
          if (now.vector >= 0) begin
            if (entry.data != now.vector_data) begin
              fail($sformatf("exp.hex line %0d is %h, the bench computes %h", now.vector,
                             now.vector_data, entry.data));
            end
            entry.data = now.vector_data;
          end
          expected.push_back(entry);
          groups_sent++;
        end
        group_open = 1'b0;
        group_clean = 1'b0;
      end
    end

    cycle++;
  endtask

  // vector cases from the reference model
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void run_case(string name);
    string folder = {"tests/cases/tile_", name};
    int count;

    foreach (count_file[n]) begin
      count_file[n] = 'x;
    end
    if (!file_exists({folder, "/count.hex"}) || !file_exists({folder, "/seg.hex"}) ||
        !file_exists({folder, "/exp.hex"}) || !file_exists({folder, "/coef.hex"})) begin
      fail($sformatf("case %s: vector files missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "/count.hex"}, count_file);
    count = int'(count_file[0]);
    if ($isunknown(count_file[0]) || count <= 0 || count > MAX_SEGMENTS || count % ROWS != 0) begin
      fail($sformatf("case %s: count.hex gives %h segments", name, count_file[0]));
      return;
    end
    $readmemh({folder, "/coef.hex"}, coef_file);
    $readmemh({folder, "/seg.hex"}, seg_file, 0, count - 1);
    $readmemh({folder, "/exp.hex"}, exp_file, 0, count / ROWS - 1);
    $display("case %s: %0d segments, %0d lane groups", name, count, count / ROWS);

    for (int k = 0; k < WORDS; k++) begin
      stimulus::kernel[k] = coef_file[k];
    end
    stimulus::plan_kernel(1'b1);
    for (int group = 0; group < count / ROWS; group++) begin
      for (int i = 0; i < ROWS; i++) begin
        logic [95:0] line = seg_file[ROWS * group + i];
        slot_t slot = stimulus::idle_slot();
        if ($isunknown(line) || line[87:84] != 4'(i) || line[80] != (i == ROWS - 1)) begin
          fail($sformatf("case %s: seg.hex line %0d breaks the row order (%h)", name, ROWS * group + i, line));
          for (int n = 0; n < i; n++) begin
            void'(stimulus::plan.pop_back());
          end
          return;
        end
        slot.seg_valid = 1'b1;
        slot.seg_row = line[87:84];
        slot.seg_last = line[80];
        slot.seg_data = line[79:0];
        slot.vector = i == ROWS - 1 ? group : -1;
        slot.vector_data = exp_file[group];
        stimulus::plan.push_back(slot);
      end
      stimulus::plan_idle(stimulus::below(3) == 0 ? stimulus::random_gap() : 0);
    end
    stimulus::drain();
  endfunction

  function automatic void test_vectors();
    int first = 0;
    for (int n = 0; n <= case_list.len(); n++) begin
      if (n == case_list.len() || case_list[n] == ",") begin
        if (n > first) begin
          run_case(case_list.substr(first, n - 1));
        end
        first = n + 1;
      end
    end
  endfunction

  // main sequence
  initial begin
    rst_n = 1'b0;
    seg_valid = 1'b0;
    seg_row = '0;
    seg_last = 1'b0;
    seg_data = '0;
    coef_load = 1'b0;
    coef_addr = '0;
    coef_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    stimulus::random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int n = 0; n < 8; n++) begin
      void'(stimulus::random32());
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    stimulus::start_reset();
    case (test_name)
      "workload": stimulus::test_workload();
      "idle": stimulus::test_idle();
      "saturate": stimulus::test_saturate();
      "reload": stimulus::test_reload();
      "reset": stimulus::test_reset();
      "random": stimulus::test_random();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    stimulus::plan_idle(LATENCY_BOUND + 5);

    // the whole run is planned first, then driven by one loop
    for (int n = 0; n + 1 < stimulus::plan.size(); n++) begin
      step(stimulus::plan[n], stimulus::plan[n + 1]);
      if (errors >= ERROR_LIMIT) begin
        $display("too many errors, run stopped");
        break;
      end
    end

    if (expected.size() != 0 && errors < ERROR_LIMIT) begin
      fail($sformatf("%0d lane groups never came out", expected.size()));
    end
    if (groups_sent == 0 && errors == 0) begin
      fail("no lane group was checked");
    end
    $display("lane groups sent %0d, checked %0d, mag_valid pulses %0d, cycles %0d",
             groups_sent, groups_checked, pulses, cycle);
    if (latency >= 0) begin
      $display("FIGURE tile_latency %0d", latency - 1);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
