--- a/flow/rir_top/rir_top.sdc
+++ b/flow/rir_top/rir_top.sdc
@@ -139,10 +139,12 @@ proc first_stage {sync} {
   get_pins $sync.stage1*/D
 }
 
-# pclk to clk: kernel write and CLEAR request, LOAD request
+# pclk to clk: kernel write and CLEAR request, LOAD request, and the APB slave's
+# reset, which the load engine reads while the core is in reset
 set apb_to_core [list \
   [first_stage u_control.u_handshake.u_request_sync] \
-  [first_stage u_control.u_load.u_load_request_sync]]
+  [first_stage u_control.u_load.u_load_request_sync] \
+  [first_stage u_control.u_load.u_slave_reset_n_sync]]
 foreach sync $apb_to_core {
   set_max_delay -ignore_clock_latency 678 -from [get_clocks pclk] -to $sync
   set_false_path -hold -from [get_clocks pclk] -to $sync
