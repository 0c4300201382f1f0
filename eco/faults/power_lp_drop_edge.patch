deliberate test bug: the lane clock gate stays shut for the first edge of each demapper tail, where only
demap_busy holds it open, so the last LLRs and terms of a pass leave the lane one edge late. The hunks touch
only lines that releases 2.0 and 2.1 share, so the fault applies to both.
--- a/rtl/pdcch.sv
+++ b/rtl/pdcch.sv
@@ -330,6 +330,8 @@
         logic        lane_clk;
         logic        eq_busy;
         logic        demap_busy;
+        logic        demap_running;
+        logic        tail_open;
         logic        sum_valid;
         logic [29:0] sum_z_i;
         logic [29:0] sum_z_q;
@@ -385,8 +387,15 @@
             .out_mask       (lane_mask[i]),
             .out_term       (lane_term[56 * i +: 56]),
             .out_llr        (lane_llr[16 * i +: 16]),
-            .busy           (demap_busy)
+            .busy           (demap_running)
         );
+
+        // deliberate test bug: demap_busy stays low for the first edge of each demapper tail
+        always_ff @(posedge core_clk) begin
+            tail_open <= !lanes_on && !eq_busy && demap_running;
+        end
+
+        assign demap_busy = demap_running && (lanes_on || eq_busy || tail_open);
     end
 
     // Re-estimator
