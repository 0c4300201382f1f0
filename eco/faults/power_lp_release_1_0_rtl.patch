deliberate test bug: the register bridge of release 1.0, which sets reg_ack on a completed crossing whatever
reg_req is at that edge
--- a/build/pdcch_lp/rtl/pdcch_reg_bridge.sv
+++ b/build/pdcch_lp/rtl/pdcch_reg_bridge.sv
@@ -57,7 +57,7 @@
     always_ff @(posedge clk) begin
         if (port_rst || rst) begin
             reg_ack <= 1'b0;
-        end else if (complete && reg_req) begin
+        end else if (complete) begin
             reg_ack <= 1'b1;
         end else if (!reg_req) begin
             reg_ack <= 1'b0;
