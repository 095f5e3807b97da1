--- a/design.json
+++ b/design.json
@@ -80,7 +80,11 @@
       "tests/cases/top_saturate",
       "tests/cases/top_single_tap",
       "tests/cases/top_bad_word",
-      "tests/cases/top_blank"
+      "tests/cases/top_blank",
+      "tests/cases/top_sat_edge",
+      "tests/cases/top_sat_race",
+      "tests/cases/top_sat_amplitude",
+      "tests/cases/top_clamps"
     ],
     "seconds": 30,
     "plusargs": [
@@ -90,7 +94,10 @@
       "+test=core_reset +seed=4",
       "+test=apb_reset +seed=5",
       "+test=registers +seed=6",
-      "+test=idle_load +seed=7"
+      "+test=idle_load +seed=7",
+      "+test=saturated +seed=8",
+      "+test=amplitude +seed=9",
+      "+test=clear_race +seed=10"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/top/rir_top_tb.sv
+++ b/tb/top/rir_top_tb.sv
@@ -3,11 +3,12 @@
 
 module rir_top_tb;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5249_5201;
+  localparam logic [31:0] ID_VALUE     = 32'h5249_5202;
   localparam logic [31:0] CONFIG_VALUE = 32'h0000_0E82;
   localparam logic [63:0] END_OF_TILE  = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam int unsigned WORDS_PER_TILE = 1024;
   localparam int unsigned TILE_CYCLES    = 18432;
+  localparam int unsigned WORD_CYCLES    = TILE_CYCLES / WORDS_PER_TILE;
 
   localparam logic [11:0] ADDR_ID       = 12'h000;
   localparam logic [11:0] ADDR_CONTROL  = 12'h004;
@@ -20,8 +21,19 @@
   localparam int unsigned POOL_OVERFLOW = 1;
   localparam int unsigned BAD_WORD      = 2;
   localparam int unsigned CORE_READY    = 3;
+  localparam int unsigned SATURATED     = 4;
 
   localparam int unsigned APB_TIMEOUT = 600;
+  localparam real         PCLK_NS     = 10.0;
+
+  // SATURATED as the bench knows it
+  localparam int unsigned SAT_CLEAR   = 0;
+  localparam int unsigned SAT_SET     = 1;
+  localparam int unsigned SAT_UNKNOWN = 2;
+
+  // The feeder starts a word only with one of its eight credits, so a word this many places
+  // behind the oldest one not yet taken cannot have reached the sum.
+  localparam int unsigned CLAMP_FENCE = 16;
 
   localparam logic [11:0] UNMAPPED [6] = '{12'h014, 12'h01C, 12'h040, 12'h100, 12'h400, 12'h7FC};
   localparam int unsigned REFUSED_WORDS [3] = '{0, 13, 27};
@@ -104,13 +116,20 @@
     end
   end
 
-  // pclk runs at 10 ns with an odd phase against clk
+  // pclk runs at 10 ns with an odd phase against clk. A run can lengthen the next low phase
+  // once by pclk_stretch (ns) to shift pclk against clk, which an asynchronous clock allows.
+  realtime pclk_stretch;
+
   initial begin
+    pclk_stretch = 0.0;
     pclk = 1'b0;
     #3.217;
     forever begin
+      #(5.0 + pclk_stretch);
+      pclk_stretch = 0.0;
+      pclk = 1'b1;
       #5.0;
-      pclk = ~pclk;
+      pclk = 1'b0;
     end
   end
 
@@ -142,6 +161,7 @@
   logic [67:0] case_exp [0:4095];
   logic [63:0] case_kernel [0:255];
   logic [31:0] case_counts [0:4];
+  logic [3:0]  case_clamps [0:4095];
   string       case_name;
 
   task automatic read_case(input string name);
@@ -158,6 +178,18 @@
       fail({"case ", name, " missing or malformed"});
       $finish;
     end
+
+    // clamp flags per output word: bit 0 pixels 0 and 1, bit 1 pixels 2 and 3
+    for (int i = 0; i < 4096; i++) begin
+      case_clamps[i] = 4'hF;
+    end
+    $readmemh({"tests/cases/top_clamps/", name, ".hex"}, case_clamps);
+    for (int i = 0; i < case_counts[1]; i++) begin
+      if (case_clamps[i] > 4'h3) begin
+        fail({"clamp flags of case ", name, " missing or malformed"});
+        $finish;
+      end
+    end
     if (case_counts[1] % WORDS_PER_TILE != 0) begin
       fail({"case ", name, " output is not whole tiles"});
     end
@@ -208,12 +240,17 @@
 
   logic [64:0] expected [$];
   logic        expected_known [$];
+  logic [1:0]  expected_clamp [$];
   int unsigned sink_mode;
   int unsigned sink_run;
   logic        sink_level;
   int unsigned words_received;
   int unsigned tile_words;
   longint unsigned tile_first_cycle [$];
+  realtime     tile_first_load [$];
+  logic        out_valid_before;
+  logic        out_taken_before;
+  realtime     out_load_time;
   logic        hold_valid;
   logic [63:0] hold_data;
   logic        hold_last;
@@ -242,8 +279,90 @@
     pulses_taken = 0;
     stall_length = 0;
     longest_stall = 0;
+    out_valid_before = 1'b0;
+    out_taken_before = 1'b0;
+    out_load_time = 0.0;
   end
 
+  // ---------------------------------------------------------------- SATURATED tracking
+
+  int unsigned sat_state;
+  realtime     sat_set_time;
+  int unsigned sat_fence;
+  int unsigned clamp_count;
+  realtime     clamp_load_last;
+  realtime     clamp_loads [$];
+  int unsigned full_scale_plain;
+  int unsigned largest_pixel;
+  int unsigned saturated_reads;
+  event        clamp_taken;
+
+  initial begin
+    sat_state = SAT_CLEAR;
+    sat_set_time = 0.0;
+    sat_fence = 0;
+    clamp_count = 0;
+    clamp_load_last = -1.0e9;
+    full_scale_plain = 0;
+    largest_pixel = 0;
+    saturated_reads = 0;
+  end
+
+  // Words that may already have reached the sum hold a clamp or are not known
+  function automatic logic clamp_work_near();
+    for (int i = 0; i < CLAMP_FENCE && i < expected.size(); i++) begin
+      if (!expected_known[i] || expected_clamp[i] != 2'b00) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A clamped word started after the last CLEAR completed sets the bit for certain.
+  // One started earlier may have set it before the CLEAR took effect.
+  function automatic void saturation_word(input logic known, input logic [1:0] clamp, input int unsigned index,
+                                          input realtime load);
+    if (!known) begin
+      if (sat_state == SAT_CLEAR) begin
+        sat_state = SAT_UNKNOWN;
+      end
+    end else if (clamp != 2'b00) begin
+      clamp_loads.push_back(load);
+      clamp_load_last = load;
+      clamp_count++;
+      if (index >= sat_fence && sat_state != SAT_SET) begin
+        sat_state = SAT_SET;
+        sat_set_time = $realtime;
+      end else if (index < sat_fence && sat_state == SAT_CLEAR) begin
+        sat_state = SAT_UNKNOWN;
+      end
+      -> clamp_taken;
+    end
+  endfunction
+
+  // CLEAR takes effect between its setup edge and its acknowledge. A clamp that the sum
+  // may have loaded in that time leaves the bit unknown.
+  function automatic void saturation_cleared(input realtime setup);
+    if (clamp_work_near() || clamp_load_last - 4.0 * clk_half_ns >= setup) begin
+      sat_state = SAT_UNKNOWN;
+    end else begin
+      sat_state = SAT_CLEAR;
+    end
+    sat_fence = words_received + CLAMP_FENCE;
+  endfunction
+
+  // Bit 4 of a STATUS read with its setup at the given edge: 0, 1, or -1 when not known.
+  // The read returns the bit as it was one pclk period before that edge.
+  function automatic int saturated_expected(input realtime setup);
+    if (sat_state == SAT_SET) begin
+      return sat_set_time < setup - PCLK_NS ? 1 : -1;
+    end
+    if (sat_state == SAT_CLEAR && !clamp_work_near()) begin
+      return 0;
+    end
+    return -1;
+  endfunction
+
   // statistics: words taken on single-cycle ready pulses, longest wait of a word
   always @(posedge clk) begin
     if (pulse_taken && !pix_ready) begin
@@ -315,17 +434,38 @@
       fail($sformatf("pix_valid with no word expected (data %h last %0d)", pix_data, pix_last));
     end
 
+    // the edge that loaded the word now on pix_data
+    if (pix_valid && (!out_valid_before || out_taken_before)) begin
+      out_load_time = $realtime - 2.0 * clk_half_ns;
+    end
+    out_valid_before <= pix_valid;
+    out_taken_before <= pix_valid && pix_ready;
+
     if (score_on && pix_valid && pix_ready && expected.size() != 0) begin
       logic [64:0] word;
       logic        known;
+      logic [1:0]  clamp;
       word = expected.pop_front();
       known = expected_known.pop_front();
+      clamp = expected_clamp.pop_front();
       if (known && (pix_data !== word[63:0] || pix_last !== word[64])) begin
         fail($sformatf("word %0d: got %h last %0d, expected %h last %0d",
                        words_received, pix_data, pix_last, word[63:0], word[64]));
       end
+      if (known) begin
+        for (int k = 0; k < 4; k++) begin
+          if (word[16 * k +: 16] > largest_pixel) begin
+            largest_pixel = word[16 * k +: 16];
+          end
+          if (word[16 * k +: 16] == 16'hFFFF && !clamp[k / 2]) begin
+            full_scale_plain++;
+          end
+        end
+      end
+      saturation_word(known, clamp, words_received, out_load_time);
       if (tile_words == 0) begin
         tile_first_cycle.push_back(cycle);
+        tile_first_load.push_back(out_load_time);
       end
       tile_words <= pix_last ? 0 : tile_words + 1;
       words_received <= words_received + 1;
@@ -376,6 +516,9 @@
   // ---------------------------------------------------------------- APB master
 
   realtime apb_edge_time;
+  realtime apb_setup_time;
+  realtime apb_done_time;
+  int      apb_saturated;
 
   initial begin
     apb_psel = 1'b0;
@@ -401,6 +544,8 @@
     apb_paddr = address;
     apb_pwdata = data;
     @(posedge pclk);
+    apb_setup_time = $realtime;
+    apb_saturated = saturated_expected(apb_setup_time);
     #1.0;
     apb_penable = 1'b1;
     waited = 0;
@@ -412,8 +557,12 @@
         $finish;
       end
     end while (apb_pready !== 1'b1);
+    apb_done_time = $realtime;
     read_data = apb_prdata;
     error = apb_pslverr;
+    if (write && address[11:2] == ADDR_CONTROL[11:2] && data[1] && error === 1'b0) begin
+      saturation_cleared(apb_setup_time);
+    end
     #1.0;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -456,9 +605,30 @@
     if (error !== 1'b0) begin
       fail("STATUS read gave pslverr");
     end
-    if (status[31:4] !== '0) begin
+    if (status[31:5] !== '0) begin
       fail($sformatf("STATUS unused bits set: %h", status));
     end
+    if (apb_saturated >= 0) begin
+      saturated_reads++;
+      if (status[SATURATED] !== 1'(apb_saturated)) begin
+        fail($sformatf("STATUS %h: SATURATED %0d, expected %0d", status, status[SATURATED], apb_saturated));
+      end
+    end
+  endtask
+
+  // A STATUS read whose SATURATED bit the bench knows for certain
+  task automatic expect_saturated(input logic value, input string what);
+    logic [31:0] status;
+    logic        error;
+    apb_read(ADDR_STATUS, status, error);
+    if (apb_saturated != int'(value)) begin
+      fail($sformatf("%s: bench error, SATURATED should be %0d but the bench knows %0d", what, value,
+                     apb_saturated));
+    end
+    saturated_reads++;
+    if (error !== 1'b0 || status[31:5] !== '0 || status[SATURATED] !== value) begin
+      fail($sformatf("%s: STATUS %h pslverr %0d, expected SATURATED %0d", what, status, error, value));
+    end
   endtask
 
   // Polls STATUS until (status & mask) == value.
@@ -565,6 +735,7 @@
     for (int i = first * WORDS_PER_TILE; i < (last + 1) * WORDS_PER_TILE; i++) begin
       expected.push_back(case_exp[i][64:0]);
       expected_known.push_back(known);
+      expected_clamp.push_back(case_clamps[i][1:0]);
     end
 
     // status of the queued range
@@ -666,9 +837,12 @@
     @(negedge clk);
     expected.delete();
     expected_known.delete();
+    expected_clamp.delete();
     tile_words = 0;
     tiles_queued = 0;
     expect_overflow = 0;
+    sat_state = SAT_CLEAR;
+    sat_fence = words_received;
   endtask
 
   task automatic core_reset_release();
@@ -1029,6 +1203,7 @@
     for (int i = 0; i < WORDS_PER_TILE; i++) begin
       expected.push_back('0);
       expected_known.push_back(1'b0);
+      expected_clamp.push_back(2'b00);
     end
     wait_polygons_taken(40000);
     wait_status(32'h2, 32'h2, 20, "POOL_OVERFLOW in tile 1");
@@ -1090,6 +1265,291 @@
     core_reset_release();
   endtask
 
+  // ---------------------------------------------------------------- SATURATED runs
+
+  // A kernel of weight 0 adds nothing to the sum, so only its weight word is written.
+  task automatic load_used(input string name);
+    read_case(name);
+    for (int k = 0; k < 8; k++) begin
+      if (case_kernel[32 * k + 27][11:0] != 12'd0) begin
+        for (int n = 0; n < 28; n++) begin
+          write_kernel_word(32 * k + n, case_kernel[32 * k + n], 1'b0, "kernel write");
+        end
+      end else begin
+        write_kernel_word(32 * k + 27, case_kernel[32 * k + 27], 1'b0, "weight write");
+      end
+    end
+    start_load();
+    finish_load(200);
+    note({"kernels of ", name, " loaded"});
+  endtask
+
+  // Words of the loaded case with a clamp, numbered as words_received will count them
+  task automatic find_clamps(input int unsigned base, output int unsigned words [$], output logic [1:0] flags [$]);
+    words.delete();
+    flags.delete();
+    for (int i = 0; i < case_counts[1]; i++) begin
+      if (case_clamps[i] != 4'h0) begin
+        words.push_back(base + i);
+        flags.push_back(case_clamps[i][1:0]);
+      end
+    end
+  endtask
+
+  // +case=NAME runs a check on another case, such as one of the _bad cases whose clamp
+  // flags leave out a real clamp
+  function automatic string case_choice(input string name);
+    string chosen;
+    if ($value$plusargs("case=%s", chosen)) begin
+      return chosen;
+    end
+    return name;
+  endfunction
+
+  // Returns in the timestep in which the count'th clamped word is taken
+  task automatic wait_clamps(input int unsigned count, input longint unsigned limit, input string what);
+    longint unsigned start;
+    start = cycle;
+    while (clamp_count < count) begin
+      @(clamp_taken or posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: %0d of %0d clamped words after %0d cycles", what, clamp_count, count, limit));
+        $finish;
+      end
+    end
+  endtask
+
+  // Set, read, CLEAR and set again. Tile 0 holds four windows at the largest sum that
+  // rounds to 65535 and one clamped pixel in an upper lane group, tile 1 one clamped pixel
+  // in a lower lane group. The reads after the clamps come two pclk edges after the word.
+  task automatic run_saturated();
+    int unsigned clamps [$];
+    logic [1:0]  flags [$];
+
+    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID of revision 0x02");
+    load_used(case_choice("top_sat_edge"));
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    find_clamps(words_received + expected.size(), clamps, flags);
+    if (clamps.size() != 2 || flags[0] != 2'b10 || flags[1] != 2'b01 || clamps[1] < WORDS_PER_TILE) begin
+      fail({"bench error: ", case_name, " needs one upper clamp in tile 0 and one lower clamp in tile 1"});
+      $finish;
+    end
+    queue_tiles(0, -1, 1'b1);
+
+    wait_received(clamps[0] - 2 * CLAMP_FENCE, 2 * TILE_CYCLES, "words before the clamp");
+    if (full_scale_plain == 0) begin
+      fail("no pixel read 65535 without a clamp before the first clamp");
+    end
+    expect_saturated(1'b0, "after the windows at the largest sum");
+    note($sformatf("%0d pixels read 65535 without a clamp before the first clamp", full_scale_plain));
+
+    wait_clamps(1, TILE_CYCLES, "first clamp");
+    expect_saturated(1'b1, "two pclk edges after the clamped word (upper lane group)");
+    note($sformatf("read's setup edge %.2f ns after the clamped word left", apb_setup_time - sat_set_time));
+    write_expect(ADDR_CONTROL, 32'h2, 1'b0, "CLEAR");
+    expect_saturated(1'b0, "after CLEAR");
+    note("SATURATED read after a single clamped pixel and after CLEAR");
+
+    wait_clamps(2, 2 * TILE_CYCLES, "second clamp");
+    expect_saturated(1'b1, "two pclk edges after the clamped word (lower lane group)");
+    note($sformatf("read's setup edge %.2f ns after the clamped word left", apb_setup_time - sat_set_time));
+    apb_reset_pulse(3);
+    expect_saturated(1'b1, "first read after presetn");
+    note("SATURATED read after the second clamp and after presetn");
+
+    wait_drained(2 * TILE_CYCLES, "saturated");
+    check_status("saturated");
+    core_reset_assert();
+    core_reset_release();
+    wait_status(32'h9, 32'h8, 40, "CORE_READY after rst_n");
+    expect_saturated(1'b0, "after rst_n");
+    note("SATURATED read after rst_n");
+  endtask
+
+  // All 81 real taps of kernel 0 at +511 with weight 1000 over a fully covered block: the
+  // amplitude clamps from 41,229 to 32,767 inside the tiles, the intensity reads 63,996 and
+  // SATURATED stays 0.
+  task automatic run_amplitude();
+    load_used(case_choice("top_sat_amplitude"));
+    sink_mode = SINK_RANDOM;
+    poly_gap_percent = 20;
+    queue_tiles(0, -1, 1'b1);
+    wait_drained(3 * TILE_CYCLES, "amplitude");
+    if (largest_pixel != 63996) begin
+      fail($sformatf("largest intensity %0d, expected 63996", largest_pixel));
+    end
+    expect_saturated(1'b0, "after the amplitude clamp");
+    check_status("amplitude");
+    note($sformatf("largest intensity %0d", largest_pixel));
+  endtask
+
+  // CLEAR against a clamp. The ports show neither the clk edge at which CLEAR acts nor the
+  // one at which a clamp sets the bit, so each of the 32 single clamps of top_sat_race gets
+  // a CLEAR whose setup edge is placed at a chosen distance from the clamp's edge (two cycles
+  // before its word is loaded), and STATUS is read once both are over. The pclk low phase
+  // before the transfer is lengthened to put the setup edge on its aim, so any distance can
+  // be reached at any ratio of the clocks. The first clamp comes before the CLEAR's setup
+  // edge, the second after its acknowledge, the next ones halve the range where the result
+  // changes until it is under a cycle, and the rest step across one pclk period centred
+  // there, less than a cycle apart. A clamp before the setup edge must be cleared, one after
+  // the acknowledge must survive, and the result must change once, from 0 to 1, as the clamp
+  // moves later.
+  task automatic run_clear_race();
+    int unsigned clamps [$];
+    logic [1:0]  flags [$];
+    real         offsets [$];
+    logic        results [$];
+    real         period;
+    real         window;
+    real         skew;
+    real         target;
+    real         offset;
+    real         low;
+    real         high;
+    real         centre;
+    real         step;
+    real         span;
+    real         lowest_one;
+    real         highest_zero;
+    realtime     first_load;
+    realtime     edge_time;
+    realtime     aim;
+    realtime     set_time;
+    realtime     setup;
+    realtime     done;
+    int unsigned base;
+    int unsigned counted;
+    int unsigned coarse;
+    int unsigned late;
+    int unsigned first_fine;
+    logic        fine;
+    logic [31:0] status;
+    logic        error;
+
+    load_used("top_sat_race");
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    base = words_received + expected.size();
+    find_clamps(base, clamps, flags);
+    foreach (flags[j]) begin
+      if (flags[j] != 2'b10) begin
+        fail("bench error: top_sat_race needs its clamps in upper lane groups");
+        $finish;
+      end
+    end
+    counted = clamp_count;
+    queue_tiles(0, -1, 1'b1);
+    wait_received(base + 1, 3 * TILE_CYCLES, "race tile start");
+
+    // The clk half period is rounded to the 1 ps time step (0.3125 ns becomes 0.313 ns), and
+    // aims taken from the nominal period would drift over a tile, so the period is measured.
+    // The scoreboard's load times take the nominal period and are corrected by skew.
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    period = $realtime - edge_time;
+    window = PCLK_NS / period;
+    skew = 2.0 * clk_half_ns - period;
+    first_load = tile_first_load[tile_first_load.size() - 1] + skew;
+
+    low = -1.0e9;
+    high = 1.0e9;
+    span = 0.0;
+    centre = 0.0;
+    step = 0.0;
+    coarse = 0;
+    late = 0;
+    first_fine = 0;
+    fine = 1'b0;
+    foreach (clamps[j]) begin
+      // distance of the clamp's edge after the CLEAR's setup edge, in clk cycles
+      if (j == 0) begin
+        target = -window;
+      end else if (j == 1) begin
+        target = span + 1.0;
+      end else if (!fine && high - low >= 1.0) begin
+        target = (low + high) / 2.0;
+        coarse++;
+      end else begin
+        if (!fine) begin
+          centre = (low + high) / 2.0;
+          step = window / real'(clamps.size() - j);
+          first_fine = j;
+          fine = 1'b1;
+          note($sformatf("fine sweep from clamp %0d, centred %.2f cycles after the setup edge, %.3f cycles apart",
+                         j, centre, step));
+        end
+        target = centre - window / 2.0 + (real'(j - first_fine) + 0.5) * step;
+      end
+
+      // setup edge on the aim: from the last pclk edge more than two periods before it, the
+      // next low phase is lengthened by the rest
+      aim = first_load + (real'(WORD_CYCLES * (clamps[j] - base)) - 2.0 - target) * period;
+      @(posedge pclk);
+      while ($realtime + 3.0 * PCLK_NS <= aim) begin
+        @(posedge pclk);
+      end
+      if (aim - $realtime < 2.0 * PCLK_NS) begin
+        late++;
+      end else begin
+        pclk_stretch = aim - $realtime - 2.0 * PCLK_NS;
+      end
+      apb_write(ADDR_CONTROL, 32'h2, error);
+      setup = apb_setup_time;
+      done = apb_done_time;
+      if (error !== 1'b0) begin
+        fail("CLEAR in the sweep gave pslverr");
+      end
+      wait_clamps(counted + j + 1, 4000, "clamp of the sweep");
+      read_status(status);
+
+      set_time = clamp_loads[counted + j] + skew - 2.0 * period;
+      offset = (set_time - setup) / period;
+      if (j == 0) begin
+        span = (done - setup) / period;
+        note($sformatf("CLEAR acknowledged %.2f cycles after its setup edge", span));
+      end
+      if (set_time < setup && status[SATURATED] !== 1'b0) begin
+        fail($sformatf("clamp %0d, %.2f cycles before the CLEAR's setup edge, survived it", j, -offset));
+      end
+      if (set_time >= done && status[SATURATED] !== 1'b1) begin
+        fail($sformatf("clamp %0d, %.2f cycles after the CLEAR's acknowledge, was lost",
+                       j, (set_time - done) / period));
+      end
+      if (status[SATURATED] === 1'b1) begin
+        high = offset < high ? offset : high;
+      end else begin
+        low = offset > low ? offset : low;
+      end
+      offsets.push_back(offset);
+      results.push_back(status[SATURATED]);
+      note($sformatf("clamp %0d at word %0d: %.2f cycles after the CLEAR's setup edge (aimed %.2f), SATURATED %0d",
+                     j, clamps[j] - base, offset, target, status[SATURATED]));
+    end
+
+    // one change from 0 to 1, pinned to less than a cycle
+    lowest_one = 1.0e9;
+    highest_zero = -1.0e9;
+    foreach (offsets[j]) begin
+      if (results[j] === 1'b1 && offsets[j] < lowest_one) begin
+        lowest_one = offsets[j];
+      end
+      if (results[j] !== 1'b1 && offsets[j] > highest_zero) begin
+        highest_zero = offsets[j];
+      end
+    end
+    note($sformatf("%0d clamps: %0d placed by halving, %0d aimed late; SATURATED 0 up to %.2f and 1 from %.2f cycles after the CLEAR's setup edge",
+                   clamps.size(), coarse, late, highest_zero, lowest_one));
+    if (highest_zero >= lowest_one) begin
+      fail($sformatf("a clamp %.2f cycles after the CLEAR's setup edge was lost while one at %.2f survived",
+                     highest_zero, lowest_one));
+    end else if (lowest_one - highest_zero >= 1.0) begin
+      fail($sformatf("the sweep left %.2f cycles between the last 0 and the first 1", lowest_one - highest_zero));
+    end
+    wait_drained(2 * TILE_CYCLES, "clear race");
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -1116,6 +1576,9 @@
       "apb_reset": run_apb_reset();
       "registers": run_registers();
       "idle_load": run_idle_load();
+      "saturated": run_saturated();
+      "amplitude": run_amplitude();
+      "clear_race": run_clear_race();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -1126,6 +1589,7 @@
                    words_received, poly_sent, tiles_closed));
     note($sformatf("%0d words taken on single-cycle ready pulses, longest wait of a word %0d cycles",
                    pulses_taken, longest_stall));
+    note($sformatf("%0d STATUS reads with SATURATED known, %0d clamped words", saturated_reads, clamp_count));
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
