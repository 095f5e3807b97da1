--- a/rtl/top/rir_apb.sv
+++ b/rtl/top/rir_apb.sv
@@ -34,10 +34,11 @@
   input  logic        pool_overflow,
   input  logic        bad_word,
   input  logic        core_ready,
-  input  logic [15:0] overflow_tile
+  input  logic [15:0] overflow_tile,
+  input  logic        saturated
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5249_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5249_5202;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd14, 4'd8, 4'd2};
 
   // reset
@@ -65,6 +66,7 @@
   logic pool_overflow_sync;
   logic bad_word_sync;
   logic core_ready_sync;
+  logic saturated_sync;
 
   rir_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
     .clk      (pclk),
@@ -96,6 +98,13 @@
     .sync_out ({core_ready_sync, bad_word_sync, pool_overflow_sync})
   );
 
+  rir_sync u_saturated_sync (
+    .clk      (pclk),
+    .reset    (reset),
+    .async_in (saturated),
+    .sync_out (saturated_sync)
+  );
+
   // Transfers wait two cycles after reset so that every synchronizer above
   // holds a sampled value, not its reset value, when the first one is decoded.
   logic [1:0] warm_up;
@@ -223,7 +232,7 @@
       read_value = ID_VALUE;
     end
     if (select_status) begin
-      read_value[3:0] = {core_ready_sync, bad_word_sync, overflow_seen, load_pending};
+      read_value[4:0] = {saturated_sync, core_ready_sync, bad_word_sync, overflow_seen, load_pending};
     end
     if (select_overflow && overflow_seen) begin
       read_value[15:0] = overflow_tile_held;
--- a/rtl/top/rir_control.sv
+++ b/rtl/top/rir_control.sv
@@ -1,8 +1,9 @@
 // Control unit: APB slave, clock crossings, kernel SRAM and load engine
 // The APB slave runs on pclk and reaches the core over two four-phase
 // channels, one for kernel writes and CLEAR and one for LOAD. Status bits come
-// back through synchronizers. The kernel SRAM is written over the first
-// channel and read by the load engine, which copies kernel k into tile k.
+// back through synchronizers, and CLEAR also goes to the sum's SATURATED bit.
+// The kernel SRAM is written over the first channel and read by the load
+// engine, which copies kernel k into tile k.
 module rir_control (
   input  logic        clk,
   input  logic        reset,
@@ -27,7 +28,9 @@
 
   input  logic        overflow_event,
   input  logic        bad_word_event,
-  input  logic [15:0] tile_number
+  input  logic [15:0] tile_number,
+  output logic        core_clear,
+  input  logic        saturated
 );
 
   // pclk to core
@@ -79,7 +82,8 @@
     .pool_overflow     (pool_overflow),
     .bad_word          (bad_word),
     .core_ready        (core_ready),
-    .overflow_tile     (overflow_tile)
+    .overflow_tile     (overflow_tile),
+    .saturated         (saturated)
   );
 
   rir_handshake_target u_handshake (
@@ -140,4 +144,6 @@
     .core_ready     (core_ready)
   );
 
+  assign core_clear = clear_pulse;
+
 endmodule
--- a/rtl/top/rir_sum.sv
+++ b/rtl/top/rir_sum.sv
@@ -2,7 +2,8 @@
 // reduces the eight 44-bit terms and the rounding constant to two vectors. The carry-propagate
 // add is split over two stages at bit 24, and the upper half, saturated to 16 bits, is the
 // intensity. Two lane groups are packed into one output word, and a word counter marks the
-// last word of each tile.
+// last word of each tile. SATURATED is a sticky bit, set after stage 3 clamps the intensity of
+// a lane in a valid lane group, cleared by CLEAR and by the core reset.
 module rir_sum #(
   parameter int unsigned TILES = 8,
   localparam int unsigned LANES = 2
@@ -13,10 +14,12 @@
 
   input  logic                        result_valid,
   input  logic [TILES*LANES*44-1:0]   result_data,
+  input  logic                        clear,
 
   output logic                        word_valid,
   output logic [63:0]                 word_data,
-  output logic                        word_last
+  output logic                        word_last,
+  output logic                        saturated
 );
 
   localparam int unsigned WIDTH = 48;
@@ -97,7 +100,8 @@
   end
 
   // Stage 3: high half, saturated to 16 bits
-  logic [15:0] intensity [LANES];
+  logic [15:0]      intensity [LANES];
+  logic [LANES-1:0] clamped;
   logic        valid_3;
   logic        odd_3;
   logic        stage_3_clk;
@@ -113,12 +117,30 @@
     logic [HALF-1:0] rounded;
 
     assign rounded = high_sum[l] + high_carry[l] + HALF'(low_carry[l]);
+    assign clamped[l] = |rounded[HALF-1:16];
 
     always_ff @(posedge stage_3_clk) begin
-      intensity[l] <= (|rounded[HALF-1:16]) ? 16'hFFFF : rounded[15:0];
+      intensity[l] <= clamped[l] ? 16'hFFFF : rounded[15:0];
     end
   end
 
+  // SATURATED. The clamp ends the add above, so each lane's clamp in a valid lane group is
+  // registered beside it and sets SATURATED one cycle later. CLEAR comes from the far side of
+  // the die and is registered on its way, so it acts one cycle after it does on the other
+  // status bits, and the core reset takes the same register. A clamp in the cycle that CLEAR
+  // acts counts as after it.
+  logic [LANES-1:0] clamp_flag;
+  logic             clear_delayed;
+
+  always_ff @(posedge clk) begin
+    clamp_flag <= {LANES{valid_2}} & clamped;
+    clear_delayed <= clear || reset;
+  end
+
+  always_ff @(posedge clk) begin
+    saturated <= (|clamp_flag) || (saturated && !clear_delayed);
+  end
+
   // The first lane group of a word is even, so odd_3 starts at one.
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/top/rir_top.sv
+++ b/rtl/top/rir_top.sv
@@ -157,6 +157,9 @@
   logic [4:0]       load_address;
   logic [63:0]      load_data;
 
+  logic core_clear;
+  logic saturated;
+
   rir_control u_control (
     .clk            (clk),
     .reset          (reset),
@@ -178,7 +181,9 @@
     .coef_data      (load_data),
     .overflow_event (overflow_event),
     .bad_word_event (bad_word_event),
-    .tile_number    (tile_number)
+    .tile_number    (tile_number),
+    .core_clear     (core_clear),
+    .saturated      (saturated)
   );
 
   // Broadcast and result return
@@ -385,9 +390,11 @@
     .test_enable  (test_enable),
     .result_valid (result_valid),
     .result_data  (result_data),
+    .clear        (core_clear),
     .word_valid   (word_valid),
     .word_data    (word_data),
-    .word_last    (word_last)
+    .word_last    (word_last),
+    .saturated    (saturated)
   );
 
   rir_output #(
