--- a/rtl/top/rir_apb.sv
+++ b/rtl/top/rir_apb.sv
@@ -37,7 +37,7 @@
   input  logic [15:0] overflow_tile
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5249_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5249_5202;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd14, 4'd8, 4'd2};
 
   // reset
