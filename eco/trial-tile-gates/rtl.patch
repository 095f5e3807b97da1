--- a/rtl/tile/rir_tile.sv
+++ b/rtl/tile/rir_tile.sv
@@ -95,8 +95,8 @@
 
   // row flags
   always_ff @(posedge clk) begin
-    first[0] <= row == 4'd0;
-    last[0] <= seg_last;
+    first[0] <= row[3:1] == 3'd0;
+    last[0] <= seg_last & seg_valid;
   end
 
   for (genvar stage = 1; stage <= 5; stage++) begin : g_flags
