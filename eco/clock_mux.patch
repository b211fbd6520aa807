--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -1,4 +1,21 @@
 // Static clock select
+//
+// The select is static: the test controller changes it only while both clocks are parked low, at
+// the entry to and the exit from test. The multiplexer is built from two kit cells that synthesis
+// keeps as instantiated, so that the clock tree sees one fixed structure:
+//
+//   u_select_n  INVx1_ASAP7_75t_R    select_n = ~select, drives u_mux/A2 and nothing else
+//   u_mux       AO22x1_ASAP7_75t_SL  clk_out = clk0 & select_n | clk1 & select, the root of the tree
+//
+// Each clock enters exactly one pin of one cell, so the timer sees one path from each clock to the
+// tree, and a clock's high phase passes through one AND term and the OR, never through the AND of
+// two copies of the same clock. With a static select one AND term is held open and the other held
+// shut, so the output follows the selected clock with no glitch. A change of select while either
+// clock runs can cut or stretch a pulse; the test controller does not do that.
+//
+// For scan, test_mode high selects clk1 (scan_clk), so the registers behind the tree shift and
+// capture on scan_clk. The tree builder finds one sink of each clock, the A1 and B1 pins, and
+// builds the register tree from the Y pin.
 
 module clock_mux (
   input  logic clk0,
@@ -7,7 +24,21 @@
   output logic clk_out
 );
 
-  // The select is static during a pattern, so a plain select is glitch free
-  assign clk_out = select ? clk1 : clk0;
+  logic select_n;
+
+  // Private select inverter
+  INVx1_ASAP7_75t_R u_select_n (
+    .A (select),
+    .Y (select_n)
+  );
+
+  // AND-OR select, the tree root
+  AO22x1_ASAP7_75t_SL u_mux (
+    .A1 (clk0),
+    .A2 (select_n),
+    .B1 (clk1),
+    .B2 (select),
+    .Y  (clk_out)
+  );
 
 endmodule
