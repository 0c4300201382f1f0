--- a/rtl/pdcch_reg_bridge.sv
+++ b/rtl/pdcch_reg_bridge.sv
@@ -53,11 +53,11 @@
         end
     end
 
-    // Acknowledge and read data
+    // Acknowledge, only while the host requests, and read data
     always_ff @(posedge clk) begin
         if (port_rst || rst) begin
             reg_ack <= 1'b0;
-        end else if (complete) begin
+        end else if (complete && reg_req) begin
             reg_ack <= 1'b1;
         end else if (!reg_req) begin
             reg_ack <= 1'b0;
