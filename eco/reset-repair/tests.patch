--- a/design.json
+++ b/design.json
@@ -98,7 +98,9 @@
       "+test=idle_load +seed=7",
       "+test=saturated +seed=8",
       "+test=amplitude +seed=9",
-      "+test=clear_race +seed=10"
+      "+test=clear_race +seed=10",
+      "+test=load_resets +seed=11",
+      "+test=reset_status +seed=15"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/top/rir_top_tb.sv
+++ b/tb/top/rir_top_tb.sv
@@ -1550,6 +1550,757 @@ module rir_top_tb;
     wait_drained(2 * TILE_CYCLES, "clear race");
   endtask
 
+  // ---------------------------------------------------------------- loads across resets
+
+  localparam logic [63:0] FULL_WINDOW  = {16'd1152, 16'd0, 16'd1152, 16'd0};
+  localparam int unsigned COPY_WORDS   = 224;
+  localparam int unsigned CHECK_WORDS  = 8;
+
+  // Kernel sets A (0) and B (1) differ in word 0 and the weight of every kernel. Each kernel
+  // adds several hundred to the intensity of a fully covered window, so a tile that kept a
+  // word of the other set changes it.
+  function automatic int tap_real(input int set, input int kernel, input int row, input int column);
+    int value;
+    value = (7 * kernel + 5 * row + 3 * column) % 29 + 3 * kernel + 10;
+    if (row == 0 && column < 3) begin
+      value += set == 1 ? 40 : -40;
+    end
+    return value;
+  endfunction
+
+  function automatic int tap_imag(input int kernel, input int row, input int column);
+    return (3 * kernel + 2 * row + 7 * column) % 19 - 9 + kernel;
+  endfunction
+
+  function automatic int set_weight(input int set, input int kernel);
+    return set == 1 ? 900 + 200 * kernel : 2600 - 200 * kernel;
+  endfunction
+
+  function automatic logic [63:0] set_word(input int set, input int kernel, input int word);
+    logic [63:0] value;
+    int          row;
+    int          column;
+    if (word == 27) begin
+      return 64'(set_weight(set, kernel));
+    end
+    value = '0;
+    row = word / 3;
+    for (int slot = 0; slot < 3; slot++) begin
+      column = 3 * (word % 3) + slot;
+      value[20 * slot +: 20] = {10'(tap_imag(kernel, row, column)), 10'(tap_real(set, kernel, row, column))};
+    end
+    return value;
+  endfunction
+
+  function automatic longint rounded_amplitude(input longint sum);
+    longint value;
+    value = (sum + 128) >>> 8;
+    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
+  endfunction
+
+  // Intensity of a window whose 81 raster pixels all read 255, with kernel 7 at weight7
+  function automatic longint flat_total(input int set, input int weight7);
+    longint total;
+    longint real_sum;
+    longint imag_sum;
+    longint real_part;
+    longint imag_part;
+    total = 0;
+    for (int k = 0; k < 8; k++) begin
+      real_sum = 0;
+      imag_sum = 0;
+      for (int i = 0; i < 9; i++) begin
+        for (int j = 0; j < 9; j++) begin
+          real_sum += tap_real(set, k, i, j);
+          imag_sum += tap_imag(k, i, j);
+        end
+      end
+      real_part = rounded_amplitude(255 * real_sum);
+      imag_part = rounded_amplitude(255 * imag_sum);
+      total += longint'(k == 7 ? weight7 : set_weight(set, k)) * (real_part * real_part + imag_part * imag_part);
+    end
+    return (total + 64'sd8388608) >>> 24;
+  endfunction
+
+  function automatic logic [15:0] flat_intensity(input int set, input int weight7);
+    longint value;
+    value = flat_total(set, weight7);
+    return value > 65535 ? 16'hFFFF : 16'(value);
+  endfunction
+
+  task automatic write_set(input int set);
+    for (int k = 0; k < 8; k++) begin
+      for (int n = 0; n < 28; n++) begin
+        write_kernel_word(32 * k + n, set_word(set, k, n), 1'b0, "kernel write");
+      end
+    end
+  endtask
+
+  // The sets share words 1 to 26, so these two words of each kernel turn one into the other
+  task automatic write_set_changes(input int set);
+    for (int k = 0; k < 8; k++) begin
+      write_kernel_word(32 * k, set_word(set, k, 0), 1'b0, "kernel write");
+      write_kernel_word(32 * k + 27, set_word(set, k, 27), 1'b0, "weight write");
+    end
+  endtask
+
+  task automatic check_sets();
+    logic [15:0] values [3];
+    values[0] = flat_intensity(0, set_weight(0, 7));
+    values[1] = flat_intensity(1, set_weight(1, 7));
+    values[2] = flat_intensity(1, set_weight(0, 7));
+    note($sformatf("fully covered tile reads %0d with set A, %0d with set B, %0d with B and A's weight 7",
+                   values[0], values[1], values[2]));
+    if (values[0] == values[1] || values[1] == values[2] || flat_intensity(0, set_weight(1, 7)) == values[0]
+        || flat_total(0, set_weight(0, 7)) > 65535 || flat_total(1, set_weight(1, 7)) > 65535) begin
+      fail("bench error: the two kernel sets do not tell their tiles apart");
+      $finish;
+    end
+  endtask
+
+  // A fully covered tile: every pixel reads the same intensity
+  task automatic queue_flat(input logic [15:0] value);
+    poly_queue.push_back(FULL_WINDOW);
+    poly_queue.push_back(END_OF_TILE);
+    for (int i = 0; i < WORDS_PER_TILE; i++) begin
+      expected.push_back({i == WORDS_PER_TILE - 1, {4{value}}});
+      expected_known.push_back(1'b1);
+      expected_clamp.push_back(2'b00);
+    end
+    tiles_queued++;
+  endtask
+
+  // The first words of a fully covered tile with the set the tiles must hold, then a core
+  // reset so that the next load finds the feeder idle
+  task automatic check_flat_start(input int set, input string what);
+    int unsigned base;
+    base = words_received;
+    queue_flat(flat_intensity(set, set_weight(set, 7)));
+    wait_received(base + CHECK_WORDS, 4000, what);
+    core_reset_assert();
+    core_reset_release();
+    wait_status(32'h9, 32'h8, 40, {what, ": CORE_READY"});
+    note($sformatf("%s: first words checked against set %s", what, set == 1 ? "B" : "A"));
+  endtask
+
+  logic    core_released;
+  realtime core_release_time;
+  realtime clk_period;
+
+  initial begin
+    core_released = 1'b0;
+    core_release_time = 0.0;
+  end
+
+  task automatic measure_clk();
+    realtime edge_time;
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    clk_period = $realtime - edge_time;
+  endtask
+
+  task automatic core_reset_hold(input int unsigned edges);
+    core_released = 1'b0;
+    core_reset_assert();
+    repeat (edges - 6) @(posedge clk);
+    core_reset_release();
+    core_release_time = $realtime;
+    core_released = 1'b1;
+  endtask
+
+  // Polls STATUS while a load interrupted by rst_n is owed. LOAD_PENDING must read 1 until the
+  // core has copied the set again after the reset, at least 224 cycles after rst_n rose, and
+  // a kernel write that completes in that time must be refused. Once it reads 0, kernel 7's
+  // weight is written, and the tiles must not see it.
+  task automatic watch_restarted_load(input int set, input string what);
+    logic [31:0] status;
+    logic        error;
+    logic        tried;
+    int unsigned polls;
+    realtime     owed_until;
+    tried = 1'b0;
+    polls = 0;
+    forever begin
+      owed_until = core_release_time + real'(COPY_WORDS) * clk_period;
+      if (core_released && !tried && $realtime + 4.0 * PCLK_NS < owed_until) begin
+        apb_write(ADDR_KERNEL + 12'(8 * (32 * 7 + 27)), 32'(set_weight(1 - set, 7)), error);
+        if (apb_done_time < owed_until && error !== 1'b1) begin
+          fail($sformatf("%s: kernel write taken %.0f clk cycles after rst_n rose, while the load was owed",
+                         what, (apb_done_time - core_release_time) / clk_period));
+        end
+        tried = 1'b1;
+      end
+      read_status(status);
+      polls++;
+      owed_until = core_release_time + real'(COPY_WORDS) * clk_period;
+      if (status[LOAD_PENDING] === 1'b0) begin
+        if (!core_released) begin
+          fail($sformatf("%s: LOAD_PENDING read 0 before the core reset ended (STATUS %h)", what, status));
+        end else if (apb_done_time < owed_until) begin
+          fail($sformatf("%s: LOAD_PENDING read 0 %.0f clk cycles after rst_n rose, too soon for a copy (STATUS %h)",
+                         what, (apb_done_time - core_release_time) / clk_period, status));
+        end
+        if (status[CORE_READY] === 1'b1) begin
+          break;
+        end
+      end
+      if (polls > 400) begin
+        fail($sformatf("%s: STATUS stayed %h", what, status));
+        return;
+      end
+    end
+    if (!tried && apb_done_time >= owed_until) begin
+      fail({what, ": bench error, no kernel write tried while the load was owed"});
+    end
+    note($sformatf("%s: LOAD_PENDING 0 %.0f clk cycles after rst_n rose", what,
+                   (apb_setup_time - core_release_time) / clk_period));
+    write_kernel_word(32 * 7 + 27, 64'(set_weight(1 - set, 7)), 1'b0, {what, ": weight of kernel 7 after the load"});
+    wait_status(32'h9, 32'h8, 1, {what, ": LOAD_PENDING after the load"});
+  endtask
+
+  // A LOAD waits behind a running tile. presetn hits it, and rst_n follows 20 to 2,000 clk
+  // cycles later. The load must start again after rst_n and copy the new set.
+  task automatic run_held_load_resets();
+    int unsigned widths [4] = '{3, 6, 4, 5};
+    int unsigned delays [4] = '{20, 2000, 650, 1300};
+    int unsigned holds [4]  = '{10, 60, 37, 23};
+    int          set;
+    int unsigned base;
+    string       what;
+
+    measure_clk();
+    check_sets();
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    set = 0;
+    write_set(set);
+    start_load();
+    finish_load(200);
+
+    foreach (widths[j]) begin
+      what = $sformatf("presetn %0d, rst_n %0d after for %0d", widths[j], delays[j], holds[j]);
+      base = words_received;
+      queue_flat(flat_intensity(set, set_weight(set, 7)));
+      set = 1 - set;
+      write_set_changes(set);
+      wait_received(base + 16, 4000, "tile before the LOAD");
+      core_released = 1'b0;
+      start_load();
+      apb_reset_pulse(widths[j]);
+      fork
+        begin
+          wait_clk(delays[j]);
+          core_reset_hold(holds[j]);
+        end
+        watch_restarted_load(set, what);
+      join
+      note($sformatf("%s: %0d words of the tile checked against the old set", what, words_received - base));
+    end
+    check_flat_start(set, "after the last load");
+  endtask
+
+  // LOAD on an idle core. presetn falls during the copy, rst_n one pclk period later, and
+  // presetn rises 3 to 5 pclk edges after rst_n fell, before or after rst_n rises.
+  task automatic run_load_reset_overlap();
+    int unsigned delays [5]  = '{20, 150, 70, 110, 40};
+    int unsigned holds [5]   = '{10, 60, 35, 60, 10};
+    int unsigned releases [5] = '{3, 5, 4, 3, 5};
+    int          set;
+    realtime     done;
+    string       what;
+
+    measure_clk();
+    check_sets();
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    set = 0;
+    write_set(set);
+    start_load();
+    finish_load(200);
+
+    foreach (delays[j]) begin
+      what = $sformatf("presetn %0d into the copy, rst_n for %0d, presetn up %0d after", delays[j], holds[j],
+                       releases[j]);
+      set = 1 - set;
+      write_set_changes(set);
+      core_released = 1'b0;
+      write_expect(ADDR_CONTROL, 32'h1, 1'b0, "LOAD on an idle core");
+      done = apb_done_time;
+      #(done + real'(delays[j]) * clk_period - $realtime);
+      @(negedge pclk);
+      presetn = 1'b0;
+      #(PCLK_NS);
+      fork
+        core_reset_hold(holds[j]);
+        begin
+          @(negedge clk);
+          repeat (releases[j]) @(posedge pclk);
+          @(negedge pclk);
+          presetn = 1'b1;
+        end
+        begin
+          wait (presetn === 1'b1);
+          watch_restarted_load(set, what);
+        end
+      join
+      check_flat_start(set, what);
+    end
+  endtask
+
+  // LOAD on an idle core, rst_n during the copy, and presetn low and high again inside the
+  // core reset
+  task automatic run_load_apb_in_core_reset();
+    int unsigned delays [4] = '{20, 150, 80, 120};
+    int unsigned widths [4] = '{3, 6, 4, 5};
+    int unsigned gaps [4]   = '{5, 40, 15, 1};
+    int          set;
+    realtime     done;
+    string       what;
+
+    measure_clk();
+    check_sets();
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    set = 0;
+    write_set(set);
+    start_load();
+    finish_load(200);
+
+    foreach (delays[j]) begin
+      what = $sformatf("rst_n %0d into the copy, presetn %0d inside, rst_n up %0d later", delays[j], widths[j],
+                       gaps[j]);
+      set = 1 - set;
+      write_set_changes(set);
+      write_expect(ADDR_CONTROL, 32'h1, 1'b0, "LOAD on an idle core");
+      done = apb_done_time;
+      #(done + real'(delays[j]) * clk_period - $realtime);
+      core_released = 1'b0;
+      fork
+        begin
+          core_reset_assert();
+          wait (presetn === 1'b0);
+          wait (presetn === 1'b1);
+          repeat (gaps[j]) @(posedge clk);
+          core_reset_release();
+          core_release_time = $realtime;
+          core_released = 1'b1;
+        end
+        begin
+          wait (rst_n === 1'b0);
+          apb_reset_pulse(widths[j]);
+          watch_restarted_load(set, what);
+        end
+      join
+      check_flat_start(set, what);
+    end
+  endtask
+
+  // LOAD on an idle core and a short rst_n as the copy ends. The LOAD's setup edge is put at
+  // four phases of clk, and rst_n falls at the first clk negedge 238.5, 239.5 or 240.5 cycles
+  // after the LOAD completed, up to 241 cycles, so the falls lie a quarter cycle apart. The
+  // load may count as done or start again, but LOAD_PENDING must not fall and rise again, and
+  // a kernel write taken once it reads 0 must not reach the tiles.
+  task automatic run_load_reset_at_end();
+    real         phases [4]  = '{0.125, 0.375, 0.625, 0.875};
+    real         offsets [3] = '{238.5, 239.5, 240.5};
+    real         first_fall;
+    int unsigned hold;
+    int unsigned points;
+    int          set;
+    real         aim;
+    realtime     done;
+    realtime     fall;
+    realtime     written;
+    logic [31:0] status;
+    logic        fallen;
+    logic        taken;
+    int unsigned reads;
+    int unsigned pending_reads;
+    string       what;
+
+    measure_clk();
+    check_sets();
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    set = 0;
+    write_set(set);
+    start_load();
+    finish_load(200);
+
+    points = 0;
+    foreach (phases[p]) begin
+      first_fall = 0.0;
+      foreach (offsets[j]) begin
+        // the fall keeps its phase against the LOAD, so it moves by whole cycles
+        if (j > 0 && first_fall + real'(j) > 241.0) begin
+          continue;
+        end
+        hold = 4 + points % 5;
+        points++;
+        set = 1 - set;
+        write_set_changes(set);
+
+        // the LOAD's setup edge lands phases[p] of a cycle after a clk edge
+        aim = (real'(longint'(($realtime + 6.0 * PCLK_NS) / clk_period)) + 0.5 + phases[p]) * clk_period;
+        @(posedge pclk);
+        while ($realtime + 3.0 * PCLK_NS <= aim) begin
+          @(posedge pclk);
+        end
+        pclk_stretch = aim - $realtime - 2.0 * PCLK_NS;
+        write_expect(ADDR_CONTROL, 32'h1, 1'b0, "LOAD on an idle core");
+        done = apb_done_time;
+        if (apb_setup_time - aim > 0.001 || aim - apb_setup_time > 0.001) begin
+          fail($sformatf("bench error: LOAD setup edge %.3f ns from its aim", apb_setup_time - aim));
+        end
+
+        #(done + offsets[j] * clk_period - $realtime);
+        @(negedge clk);
+        fall = $realtime;
+        if (j == 0) begin
+          first_fall = (fall - done) / clk_period;
+        end
+        what = $sformatf("LOAD setup %.3f cycles after a clk edge, rst_n %.2f cycles after the LOAD for %0d",
+                         phases[p], (fall - done) / clk_period, hold);
+        rst_n = 1'b0;
+        hold_rule = 1'b0;
+        core_released = 1'b0;
+        fork
+          begin
+            repeat (hold) @(posedge clk);
+            @(negedge clk);
+            rst_n = 1'b1;
+            hold_rule = 1'b1;
+            core_release_time = $realtime;
+            core_released = 1'b1;
+          end
+          begin
+            // reads back to back, the first with its setup at the second pclk edge after the fall
+            @(posedge pclk);
+            #1.0;
+            apb_edge_time = $realtime;
+            fallen = 1'b0;
+            taken = 1'b0;
+            reads = 0;
+            pending_reads = 0;
+            written = 0.0;
+            forever begin
+              read_status(status);
+              reads++;
+              if (status[LOAD_PENDING] === 1'b1) begin
+                pending_reads++;
+                if (fallen) begin
+                  fail($sformatf("%s: LOAD_PENDING rose again without a new LOAD (read %0d)", what, reads));
+                  break;
+                end
+              end else begin
+                fallen = 1'b1;
+              end
+              if (fallen && !taken && status[CORE_READY] === 1'b1 && core_released) begin
+                write_kernel_word(32 * 7 + 27, 64'(set_weight(1 - set, 7)), 1'b0,
+                                  {what, ": weight of kernel 7 once LOAD_PENDING read 0"});
+                taken = 1'b1;
+                written = $realtime;
+              end
+              if (taken && $realtime > written + 600.0 * clk_period) begin
+                break;
+              end
+              if (reads > 200) begin
+                fail($sformatf("%s: STATUS stayed %h", what, status));
+                break;
+              end
+            end
+          end
+        join
+        note($sformatf("%s: LOAD_PENDING read 1 in %0d of %0d reads after the fall", what, pending_reads, reads));
+        check_flat_start(set, what);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------- first access after presetn
+
+  localparam logic [63:0] STRONG_WORD = {4'h0, {3{10'd511, 10'd511}}};
+
+  // presetn low for width pclk edges, then a read whose setup phase is registered at the
+  // given rising pclk edge after presetn rose
+  task automatic read_after_presetn(input int unsigned width, input int unsigned setup_edge,
+                                    input logic [11:0] address, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    logic        error;
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (width) @(negedge pclk);
+    presetn = 1'b1;
+    repeat (setup_edge - 1) @(posedge pclk);
+    #1.0;
+    apb_edge_time = $realtime;
+    apb_read(address, data, error);
+    if (error !== 1'b0 || data !== value) begin
+      fail($sformatf("%s: first read after presetn (low %0d edges, setup at edge %0d) of %h gave %h pslverr %0d, expected %h",
+                     what, width, setup_edge, address, data, error, value));
+    end
+  endtask
+
+  // Tile 0 clamps every pixel, tile 1 overflows the pool and holds a rejected control word.
+  // STATUS then reads 0x1E and OVERFLOW_TILE 1, and presetn must change neither, whichever
+  // is read first and at whichever edge after presetn.
+  task automatic run_first_access();
+    logic [11:0] first;
+    logic [11:0] second;
+    logic [31:0] first_value;
+    logic [31:0] second_value;
+
+    // kernel 0 has every tap at 511 + 511j, the others weight 0
+    for (int n = 0; n < 27; n++) begin
+      write_kernel_word(n, STRONG_WORD, 1'b0, "kernel write");
+    end
+    write_kernel_word(27, 64'd4095, 1'b0, "weight write");
+    for (int k = 1; k < 8; k++) begin
+      write_kernel_word(32 * k + 27, 64'd0, 1'b0, "weight write");
+    end
+    start_load();
+    finish_load(200);
+
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    poly_queue.push_back(FULL_WINDOW);
+    poly_queue.push_back(END_OF_TILE);
+    for (int i = 0; i < WORDS_PER_TILE; i++) begin
+      expected.push_back({i == WORDS_PER_TILE - 1, 64'hFFFF_FFFF_FFFF_FFFF});
+      expected_known.push_back(1'b1);
+      expected_clamp.push_back(2'b11);
+    end
+    for (int n = 0; n < 65; n++) begin
+      poly_queue.push_back({16'd1152, 16'd0, 16'(16 * n + 12), 16'(16 * n + 4)});
+    end
+    poly_queue.push_back(64'h0);
+    poly_queue.push_back(END_OF_TILE);
+    for (int i = 0; i < WORDS_PER_TILE; i++) begin
+      expected.push_back('0);
+      expected_known.push_back(1'b0);
+      expected_clamp.push_back(2'b00);
+    end
+    tiles_queued = 2;
+    expect_overflow = 1;
+    expect_overflow_tile = 1;
+    expect_bad_word = 1;
+
+    wait_status(32'h1F, 32'h1E, 200, "overflow, bad word and clamp");
+    read_expect(ADDR_OVERFLOW, 32'h1, 32'hFFFF_FFFF, "OVERFLOW_TILE of tile 1");
+    note("STATUS 1E and OVERFLOW_TILE 1 before presetn");
+
+    for (int width = 3; width <= 6; width++) begin
+      for (int setup_edge = 1; setup_edge <= 6; setup_edge++) begin
+        for (int order = 0; order < 2; order++) begin
+          first = order == 0 ? ADDR_STATUS : ADDR_OVERFLOW;
+          second = order == 0 ? ADDR_OVERFLOW : ADDR_STATUS;
+          first_value = order == 0 ? 32'h1E : 32'h1;
+          second_value = order == 0 ? 32'h1 : 32'h1E;
+          read_after_presetn(width, setup_edge, first, first_value, "sticky status");
+          read_expect(second, second_value, 32'hFFFF_FFFF, $sformatf("second read after presetn (low %0d edges)", width));
+        end
+      end
+    end
+    note("48 first reads after presetn checked");
+
+    // a core reset clears them
+    core_reset_assert();
+    core_reset_release();
+    wait_status(32'h1F, 32'h08, 40, "STATUS after rst_n");
+    read_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_TILE after rst_n");
+  endtask
+
+  // ---------------------------------------------------------------- SATURATED against a core reset
+
+  localparam logic [63:0] STRIPE = {16'd1152, 16'd0, 16'd192, 16'd160};
+
+  // Every kernel has taps of 511 + 511j in column 8 and weight 4095. The stripe covers raster
+  // columns 10 and 11, so pixels 2 and 3 of every row clamp and every other pixel reads 0.
+  function automatic logic [63:0] column_word(input int word);
+    if (word == 27) begin
+      return 64'd4095;
+    end
+    return word % 3 == 2 ? {4'h0, 10'd511, 10'd511, 40'h0} : '0;
+  endfunction
+
+  task automatic queue_stripe();
+    poly_queue.push_back(STRIPE);
+    poly_queue.push_back(END_OF_TILE);
+    for (int i = 0; i < WORDS_PER_TILE; i++) begin
+      expected.push_back({i == WORDS_PER_TILE - 1, i % 16 == 0 ? 64'hFFFF_FFFF_0000_0000 : 64'h0});
+      expected_known.push_back(1'b1);
+      expected_clamp.push_back(i % 16 == 0 ? 2'b10 : 2'b00);
+    end
+    tiles_queued++;
+  endtask
+
+  // Returns at the clk edge that takes the end-of-tile word
+  task automatic wait_tile_closed(output realtime when);
+    longint unsigned start;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail("end-of-tile word not taken");
+        $finish;
+      end
+    end while (!(poly_valid && poly_ready && poly_data == END_OF_TILE));
+    when = $realtime;
+  endtask
+
+  // rst_n falls after the current clk edge. Held for 24 edges, or for one edge only.
+  task automatic reset_near_word(input logic long_reset);
+    @(negedge clk);
+    rst_n = 1'b0;
+    hold_rule = 1'b0;
+    core_released = 1'b0;
+    if (!long_reset) begin
+      @(posedge clk);
+      @(negedge clk);
+      rst_n = 1'b1;
+      repeat (3) @(posedge clk);
+    end else begin
+      repeat (4) @(posedge clk);
+    end
+
+    // the core is in reset from the fourth edge, so no word of the tile may follow
+    @(negedge clk);
+    expected.delete();
+    expected_known.delete();
+    expected_clamp.delete();
+    tile_words = 0;
+    tiles_queued = 0;
+    sat_state = SAT_UNKNOWN;
+    sat_fence = words_received;
+    if (long_reset) begin
+      repeat (20) @(posedge clk);
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+    hold_rule = 1'b1;
+  endtask
+
+  task automatic reload(input string what);
+    wait_status(32'h9, 32'h8, 40, {what, ": CORE_READY"});
+    sat_state = SAT_CLEAR;
+    read_expect(ADDR_STATUS, 32'h08, 32'hFFFF_FFFF, {what, ": STATUS after the reset"});
+    start_load();
+    finish_load(200);
+  endtask
+
+  // T is the clk edge at which word 0 of the stripe tile is first presented. Its upper lane
+  // group is loaded into stage 3 at T-2 and sets SATURATED at T-1. rst_n falls after edge
+  // T-k, so the core is in reset from edge T-k+4. A read sampling SATURATED 250 ps after
+  // T-1 must see 0 for k >= 5, where the reset reaches the lane group or the bit by T-1,
+  // and 1 for k <= 4, where it comes after the bit was set. After every reset it reads 0.
+  task automatic run_saturated_reset();
+    int unsigned falls [11]  = '{6, 6, 8, 7, 5, 4, 3, 2, 7, 5, 4};
+    logic        longs [11]  = '{1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0};
+    int unsigned distance;
+    int unsigned seen;
+    realtime     closed;
+    realtime     aim;
+    logic [31:0] status;
+    logic        error;
+    string       what;
+
+    measure_clk();
+    for (int k = 0; k < 8; k++) begin
+      for (int n = 0; n < 28; n++) begin
+        write_kernel_word(32 * k + n, column_word(n), 1'b0, "kernel write");
+      end
+    end
+    start_load();
+    finish_load(200);
+    sink_mode = SINK_ALWAYS;
+    poly_gap_percent = 0;
+    write_expect(ADDR_CONTROL, 32'h2, 1'b0, "CLEAR");
+    expect_saturated(1'b0, "after CLEAR");
+
+    // T measured in a run with no reset
+    queue_stripe();
+    wait_tile_closed(closed);
+    distance = 0;
+    do begin
+      @(negedge clk);
+      distance++;
+    end while (pix_valid !== 1'b1);
+    distance--;
+    note($sformatf("word 0 first presented %0d clk edges after the end-of-tile word was taken", distance));
+    wait_received(words_received + 17, 1000, "stripe rows 0 and 1");
+    core_reset_assert();
+    core_reset_release();
+    reload("after the measured tile");
+
+    foreach (falls[j]) begin
+      what = $sformatf("rst_n after T-%0d, %s", falls[j], longs[j] ? "24 edges" : "one edge");
+      queue_stripe();
+      wait_tile_closed(closed);
+      aim = closed + real'(distance - 1) * clk_period + 0.25 + PCLK_NS;
+      fork
+        begin
+          repeat (distance - falls[j]) @(posedge clk);
+          reset_near_word(longs[j]);
+        end
+        begin
+          @(posedge pclk);
+          while ($realtime + 3.0 * PCLK_NS <= aim) begin
+            @(posedge pclk);
+          end
+          pclk_stretch = aim - $realtime - 2.0 * PCLK_NS;
+          apb_read(ADDR_STATUS, status, error);
+          if (apb_setup_time - aim > 0.001 || aim - apb_setup_time > 0.001) begin
+            fail($sformatf("%s: bench error, setup edge %.3f ns from its aim", what, apb_setup_time - aim));
+          end
+          if (error !== 1'b0 || status[SATURATED] !== (falls[j] <= 4)) begin
+            fail($sformatf("%s: STATUS %h sampled 250 ps after T-1, expected SATURATED %0d", what, status,
+                           falls[j] <= 4));
+          end
+        end
+        begin
+          // only a reset after T lets word 0 out, and then exactly at T
+          seen = 0;
+          repeat (distance + 40) begin
+            @(negedge clk);
+            if (pix_valid === 1'b1) begin
+              if (falls[j] >= 4 || seen != distance) begin
+                fail($sformatf("%s: a word presented %0d edges after the end-of-tile word", what, seen));
+              end
+              break;
+            end
+            seen++;
+          end
+        end
+      join
+      reload(what);
+      expect_saturated(1'b0, {what, ": after the reset"});
+    end
+  endtask
+
+  // The four load parts, and the two parts of status at the resets, each set in one bench run.
+  // +part=NAME runs one part alone. Each part is called from one place only, since the
+  // sign-off's Verilator emits a task's static lambdas twice when it is called from two.
+  function automatic bit part_selected(string name);
+    string part;
+    if (!$value$plusargs("part=%s", part)) begin
+      return 1'b1;
+    end
+    return part == name;
+  endfunction
+
+  task automatic run_load_resets();
+    if (part_selected("held_load_resets")) run_held_load_resets();
+    if (part_selected("load_reset_overlap")) run_load_reset_overlap();
+    if (part_selected("load_apb_in_core_reset")) run_load_apb_in_core_reset();
+    if (part_selected("load_reset_at_end")) run_load_reset_at_end();
+  endtask
+
+  task automatic run_reset_status();
+    if (part_selected("first_access")) run_first_access();
+    if (part_selected("saturated_reset")) run_saturated_reset();
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -1579,6 +2330,8 @@ module rir_top_tb;
       "saturated": run_saturated();
       "amplitude": run_amplitude();
       "clear_race": run_clear_race();
+      "load_resets": run_load_resets();
+      "reset_status": run_reset_status();
       default: fail({"unknown test ", test_name});
     endcase
 
