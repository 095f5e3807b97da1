--- a/flow/rir_top/rir_top.sdc
+++ b/flow/rir_top/rir_top.sdc
@@ -155,12 +155,14 @@
 set_max_delay -ignore_clock_latency 678 -from $held_request -to $request_capture
 set_false_path -hold -from $held_request -to $request_capture
 
-# clk to pclk: acknowledge, load done, load activity and status bits
+# clk to pclk: acknowledge, load done, load activity and status bits, SATURATED
+# included (revision 0x02)
 set core_to_apb [list \
   [first_stage u_control.u_apb.u_acknowledge_sync] \
   [first_stage u_control.u_apb.u_load_done_sync] \
   [first_stage u_control.u_apb.u_load_active_sync] \
-  [first_stage u_control.u_apb.u_status_sync]]
+  [first_stage u_control.u_apb.u_status_sync] \
+  [first_stage u_control.u_apb.u_saturated_sync]]
 foreach sync $core_to_apb {
   set_max_delay -ignore_clock_latency 678 -from [get_clocks clk] -to $sync
   set_false_path -hold -from [get_clocks clk] -to $sync
