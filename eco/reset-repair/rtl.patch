--- a/design.json
+++ b/design.json
@@ -35,6 +35,7 @@
     "rtl/top/rir_raster_row.sv",
     "rtl/top/rir_raster_store.sv",
     "rtl/top/rir_rasterizer.sv",
+    "rtl/top/rir_request_sync.sv",
     "rtl/top/rir_reset.sv",
     "rtl/top/rir_status.sv",
     "rtl/top/rir_sum.sv",
--- a/rtl/top/rir_apb.sv
+++ b/rtl/top/rir_apb.sv
@@ -28,6 +28,7 @@ module rir_apb (
   input  logic        write_acknowledge,
 
   output logic        load_request,
+  output logic        slave_reset_n,
   input  logic        load_done,
   input  logic        load_active,
 
@@ -58,6 +59,7 @@ module rir_apb (
   end
 
   assign reset = !presetn_register;
+  assign slave_reset_n = presetn_register;
 
   // crossings from the core
   logic acknowledge_sync;
@@ -82,8 +84,8 @@ module rir_apb (
     .sync_out (load_done_sync)
   );
 
-  // Resets to 1 so that after presetn a load still running in the core
-  // keeps kernel writes and loads refused until the core is seen idle.
+  // Resets to 1 so that after presetn a load that the core still owes
+  // keeps kernel writes and loads refused until the core is seen.
   rir_sync #(.RESET_VALUE(1'b1)) u_load_active_sync (
     .clk      (pclk),
     .reset    (reset),
@@ -105,15 +107,17 @@ module rir_apb (
     .sync_out (saturated_sync)
   );
 
-  // Transfers wait two cycles after reset so that every synchronizer above
-  // holds a sampled value, not its reset value, when the first one is decoded.
+  // Transfers wait after reset until every synchronizer above holds a sampled
+  // value, not its reset value, and the overflow copy below has taken one.
   logic [1:0] warm_up;
+  logic       capture_open;
 
   always_ff @(posedge pclk) begin
     if (reset) begin
       warm_up <= '0;
     end else begin
-      warm_up <= {warm_up[0], 1'b1};
+      warm_up[0] <= 1'b1;
+      warm_up[1] <= warm_up[1] || (warm_up[0] && capture_open);
     end
   end
 
@@ -318,7 +322,6 @@ module rir_apb (
   // register is sampled only while the synchronized flag is high and no CLEAR
   // is on the channel. A finished CLEAR empties the copy at once, so a STATUS
   // read right after it cannot show the old flag.
-  logic capture_open;
   logic capture_tile;
   logic tile_clock;
 
--- a/rtl/top/rir_control.sv
+++ b/rtl/top/rir_control.sv
@@ -7,6 +7,7 @@
 module rir_control (
   input  logic        clk,
   input  logic        reset,
+  input  logic        reset_sync_n,
   input  logic        pclk,
   input  logic        presetn,
   input  logic        test_enable,
@@ -39,6 +40,7 @@ module rir_control (
   logic [7:0]  request_address;
   logic [63:0] request_data;
   logic        load_request;
+  logic        slave_reset_n;
 
   // core to pclk
   logic        write_acknowledge;
@@ -77,6 +79,7 @@ module rir_control (
     .write_data        (request_data),
     .write_acknowledge (write_acknowledge),
     .load_request      (load_request),
+    .slave_reset_n     (slave_reset_n),
     .load_done         (load_done),
     .load_active       (load_active),
     .pool_overflow     (pool_overflow),
@@ -114,20 +117,22 @@ module rir_control (
   );
 
   rir_load_engine u_load (
-    .clk          (clk),
-    .reset        (reset),
-    .test_enable  (test_enable),
-    .load_request (load_request),
-    .load_done    (load_done),
-    .load_active  (load_active),
-    .load_hold    (load_hold),
-    .feeder_held  (feeder_held),
-    .read_enable  (read_enable),
-    .read_address (read_address),
-    .read_data    (read_data),
-    .coef_load    (coef_load),
-    .coef_addr    (coef_addr),
-    .coef_data    (coef_data)
+    .clk           (clk),
+    .reset         (reset),
+    .reset_sync_n  (reset_sync_n),
+    .test_enable   (test_enable),
+    .load_request  (load_request),
+    .slave_reset_n (slave_reset_n),
+    .load_done     (load_done),
+    .load_active   (load_active),
+    .load_hold     (load_hold),
+    .feeder_held   (feeder_held),
+    .read_enable   (read_enable),
+    .read_address  (read_address),
+    .read_data     (read_data),
+    .coef_load     (coef_load),
+    .coef_addr     (coef_addr),
+    .coef_data     (coef_data)
   );
 
   rir_status u_status (
--- a/rtl/top/rir_load_engine.sv
+++ b/rtl/top/rir_load_engine.sv
@@ -2,14 +2,17 @@
 // On a synchronized LOAD request the engine raises load_hold and waits for
 // feeder_held, then reads kernel k words 0..27 from the SRAM and writes them to
 // tile k over the registered coefficient bus. It then drops load_hold and
-// raises load_done until the request falls. A core reset returns it to idle,
-// so a request still up afterwards starts the copy again from its first word.
+// raises load_done until the request falls. load_active records the load until
+// then, through any reset, and the synchronized request holds it in a core
+// reset, so the copy starts again from its first word after the reset.
 module rir_load_engine (
   input  logic        clk,
   input  logic        reset,
+  input  logic        reset_sync_n,
   input  logic        test_enable,
 
   input  logic        load_request,
+  input  logic        slave_reset_n,
   output logic        load_done,
   output logic        load_active,
 
@@ -36,16 +39,27 @@ module rir_load_engine (
 
   state_t state;
   logic   load_request_sync;
+  logic   slave_reset_n_sync;
   logic   last_word;
   logic   last_kernel;
   logic   read_valid;
   logic [7:0] read_address_delayed;
 
-  rir_sync u_load_request_sync (
+  rir_request_sync u_load_request_sync (
+    .clk         (clk),
+    .reset       (reset),
+    .reset_value (load_active),
+    .async_in    (load_request),
+    .sync_out    (load_request_sync)
+  );
+
+  // The load record below reads the APB slave's reset while the core is in
+  // reset, so this synchronizer does not take the core reset.
+  rir_sync #(.RESET_VALUE(1'b1)) u_slave_reset_n_sync (
     .clk      (clk),
-    .reset    (reset),
-    .async_in (load_request),
-    .sync_out (load_request_sync)
+    .reset    (1'b0),
+    .async_in (slave_reset_n),
+    .sync_out (slave_reset_n_sync)
   );
 
   assign read_enable = state == COPY;
@@ -103,13 +117,19 @@ module rir_load_engine (
     end
   end
 
-  // Lags the state by a cycle, so it falls after load_done and pclk never
-  // sees the engine idle while load_done is still high.
+  // Load record. It is set while the request is seen and cleared as the
+  // handshake closes, and no reset clears it, so a load is never lost. It is
+  // LOAD_PENDING on the APB side. A core reset after load_done has risen runs
+  // the copy again, of the same set, since writes wait for the record to clear.
+  // With both sides in reset at once (power-up) nothing tells whether a load
+  // was owed, so one is. Both terms read the synchronized rst_n, which leads
+  // reset by an edge: the record reaches the request's synchronizer before the
+  // core leaves reset, and it is not cleared while the synchronizer holds it.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (load_request_sync || (!reset_sync_n && !slave_reset_n_sync)) begin
+      load_active <= 1'b1;
+    end else if (reset_sync_n && state == DONE) begin
       load_active <= 1'b0;
-    end else begin
-      load_active <= state != IDLE;
     end
   end
 
--- /dev/null
+++ b/rtl/top/rir_request_sync.sv
@@ -0,0 +1,25 @@
+// Two-flop synchronizer whose output holds a value of the destination domain in reset
+module rir_request_sync (
+  input  logic clk,
+  input  logic reset,
+  input  logic reset_value,
+  input  logic async_in,
+  output logic sync_out
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stage1 <= 1'b0;
+      stage2 <= reset_value;
+    end else begin
+      stage1 <= async_in;
+      stage2 <= stage1;
+    end
+  end
+
+  assign sync_out = stage2;
+
+endmodule
--- a/rtl/top/rir_reset.sv
+++ b/rtl/top/rir_reset.sv
@@ -5,6 +5,7 @@ module rir_reset #(
   input  logic             clk,
   input  logic             rst_n,
   output logic             reset,
+  output logic             reset_sync_n,
   output logic [TILES-1:0] tile_rst_n
 );
 
@@ -26,4 +27,6 @@ module rir_reset #(
     tile_rst_n <= {TILES{rst_n_sync}};
   end
 
+  assign reset_sync_n = rst_n_sync;
+
 endmodule
--- a/rtl/top/rir_sum.sv
+++ b/rtl/top/rir_sum.sv
@@ -10,6 +10,7 @@ module rir_sum #(
 ) (
   input  logic                        clk,
   input  logic                        reset,
+  input  logic                        reset_sync_n,
   input  logic                        test_enable,
 
   input  logic                        result_valid,
@@ -128,17 +129,22 @@ module rir_sum #(
   // registered beside it and sets SATURATED one cycle later. CLEAR comes from the far side of
   // the die and is registered on its way, so it acts one cycle after it does on the other
   // status bits, and the core reset takes the same register. A clamp in the cycle that CLEAR
-  // acts counts as after it.
+  // acts counts as after it. The lane groups that the core reset drops from stages 2 and 3
+  // have their flags at the reset's first edge or the next one, so saturated_enable, which
+  // is low over both because the synchronized rst_n leads the core reset by one edge, holds
+  // the bit at 0.
   logic [LANES-1:0] clamp_flag;
   logic             clear_delayed;
+  logic             saturated_enable;
 
   always_ff @(posedge clk) begin
     clamp_flag <= {LANES{valid_2}} & clamped;
     clear_delayed <= clear || reset;
+    saturated_enable <= !reset && reset_sync_n;
   end
 
   always_ff @(posedge clk) begin
-    saturated <= (|clamp_flag) || (saturated && !clear_delayed);
+    saturated <= saturated_enable && ((|clamp_flag) || (saturated && !clear_delayed));
   end
 
   // The first lane group of a word is even, so odd_3 starts at one.
--- a/rtl/top/rir_top.sv
+++ b/rtl/top/rir_top.sv
@@ -50,6 +50,7 @@ module rir_top (
 
   // Core reset
   logic             reset;
+  logic             reset_sync_n;
   logic [TILES-1:0] tile_rst_n;
 
   rir_reset #(
@@ -57,8 +58,9 @@ module rir_top (
   ) u_reset (
     .clk        (clk),
     .rst_n      (rst_n),
-    .reset      (reset),
-    .tile_rst_n (tile_rst_n)
+    .reset        (reset),
+    .reset_sync_n (reset_sync_n),
+    .tile_rst_n   (tile_rst_n)
   );
 
   // Input port, bin sorter and rasterizer
@@ -163,6 +165,7 @@ module rir_top (
   rir_control u_control (
     .clk            (clk),
     .reset          (reset),
+    .reset_sync_n   (reset_sync_n),
     .pclk           (pclk),
     .presetn        (presetn),
     .test_enable    (test_enable),
@@ -387,6 +390,7 @@ module rir_top (
   ) u_sum (
     .clk          (clk),
     .reset        (reset),
+    .reset_sync_n (reset_sync_n),
     .test_enable  (test_enable),
     .result_valid (result_valid),
     .result_data  (result_data),
