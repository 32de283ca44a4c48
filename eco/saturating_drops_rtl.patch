diff -ruN a/rtl/atu_drop_count.sv b/rtl/atu_drop_count.sv
--- a/rtl/atu_drop_count.sv
+++ b/rtl/atu_drop_count.sv
@@ -1,9 +1,12 @@
-// Drop counters of the egress ports, one a port (release 1.3).
+// Drop counters of the egress ports, one a port (release 1.3; saturating
+// from release 1.5).
 // Counter p counts the pieces that leave egress port p with DROP = 1, as
 // CNT_DROPS counts those of every port. A write clears it, and a drop in the
 // clearing cycle is lost. Each count keeps a flag a nibble that says the
 // nibble is all ones, so that a drop reaches the upper nibbles through one
 // AND gate rather than a carry chain, whose 32 stages missed 900 MHz.
+// From release 1.5 a count stops at 0xFFFFFFFF: there the seven lower flags
+// are set and the top nibble is all ones, and a drop is not counted.
 module atu_drop_count (
   input  logic             clk,
   input  logic             rst,
@@ -19,6 +22,9 @@
     logic [7:0]      carry;
     logic [7:0][3:0] value_next;
     logic [7:0]      full_next;
+    logic            saturated;
+
+    assign saturated = &full[6:0] && value[7] == 4'hF;
 
     for (genvar n = 0; n < 8; n++) begin : g_nibble
       if (n == 0) begin : g_first
@@ -26,7 +32,7 @@
       end else begin : g_upper
         assign lower_full[n] = &full[n-1:0];
       end
-      assign carry[n] = drop_out[p] && lower_full[n];
+      assign carry[n] = drop_out[p] && !saturated && lower_full[n];
       assign value_next[n] = value[n] + {3'd0, carry[n]};
       assign full_next[n] = carry[n] ? value[n] == 4'hE : full[n];
     end
