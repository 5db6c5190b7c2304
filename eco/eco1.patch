# ------------------------------------------------------------------------------
# eco1.patch
# ECO 1: centre weight doubled in every vote sum
# ------------------------------------------------------------------------------

--- a/rtl/median_engine.sv
+++ b/rtl/median_engine.sv
@@ -36,7 +36,8 @@
         end else if (tap > 12) begin : g_high
             assign vote_weights[6*(tap-1) +: 6] = weights[6*tap +: 6] & {6{voting[tap]}};
         end else begin : g_centre
-            assign vote_centre = {1'b0, weights[6*tap +: 6] & {6{voting[tap]}}};
+            // Centre weight counted twice
+            assign vote_centre = {weights[6*tap +: 6] & {6{voting[tap]}}, 1'b0};
         end
     end
 
--- a/rtl/window_unit.sv
+++ b/rtl/window_unit.sv
@@ -519,7 +519,7 @@
         assign gated_weight[tap] = weight_keep[tap] ? table_weight[tap] : 6'd0;
     end
 
-    // Taps 0..11 and 13..24, centre on its own port
+    // Taps 0..11 and 13..24, centre on its own port and counted twice
     for (genvar tap = 0; tap < TAPS; tap++) begin : g_outer_weight
         if (tap < CENTRE) begin : g_before
             assign outer_weights[6*tap +: 6] = gated_weight[tap];
@@ -532,7 +532,7 @@
         .CARRY_SAVE(1'b1)
     ) u_total (
         .weights(outer_weights),
-        .centre ({1'b0, gated_weight[CENTRE]}),
+        .centre ({gated_weight[CENTRE], 1'b0}),
         .sum    (save_sum),
         .carry  (save_carry)
     );
