--- a/rtl/rae_pkg.sv
+++ b/rtl/rae_pkg.sv
@@ -11,8 +11,9 @@
 
   // message table: one one-beat message a cycle over the whole round trip at four lanes
   localparam int MSG_ENTRIES = (ENGINE_LANES == 4) ? 64 : 32;
-  // active-window table: as many windows as messages can be in flight at four lanes
-  localparam int WIN_ENTRIES = (ENGINE_LANES == 4) ? 32 : 16;
+  // active-window table: 32 windows at either lane count, so that one-beat messages spread over
+  // 20 windows keep the lane rate at two lanes
+  localparam int WIN_ENTRIES = 32;
 
   // header fields
   localparam int HDR_OP_LSB      = 0;
