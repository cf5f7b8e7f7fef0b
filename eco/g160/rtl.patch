--- a/rtl/slot_timer.sv
+++ b/rtl/slot_timer.sv
@@ -9,13 +9,14 @@
 );
 
   // Each guard is the burst of n events, (2n + 2) words at 10 ns, started
-  // 200 ns after the grant and followed by 300 ns of grant path, in 7.2727 ns
-  // cycles and rounded up. Three cycles are added for the compare register,
-  // the grant code register and the toggle, which all come before the grant.
-  localparam logic [10:0] GUARD_8_EVENTS = 11'd97;    // 680 ns, 94 cycles
-  localparam logic [10:0] GUARD_16_EVENTS = 11'd119;  // 840 ns, 116 cycles
-  localparam logic [10:0] GUARD_32_EVENTS = 11'd163;  // 1160 ns, 160 cycles
-  localparam logic [10:0] GUARD_64_EVENTS = 11'd251;  // 1800 ns, 248 cycles
+  // 200 ns after the grant and followed by 300 ns of grant path, in cycles
+  // of the 160 MHz grade's 6.25 ns core_clk and rounded up. Three cycles are
+  // added for the compare register, the grant code register and the toggle,
+  // which all come before the grant.
+  localparam logic [10:0] GUARD_8_EVENTS = 11'd112;   // 680 ns, 109 cycles
+  localparam logic [10:0] GUARD_16_EVENTS = 11'd138;  // 840 ns, 135 cycles
+  localparam logic [10:0] GUARD_32_EVENTS = 11'd189;  // 1160 ns, 186 cycles
+  localparam logic [10:0] GUARD_64_EVENTS = 11'd291;  // 1800 ns, 288 cycles
 
   // count down to the next slot start
   logic [10:0] slot_count;
