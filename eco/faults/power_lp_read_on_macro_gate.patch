deliberate test bug: the SRAM read register clocked by the macro's own gate, which is closed at the edge
after a read, so each read word is captured one access late
--- a/build/pdcch_lp/rtl/sram_256x64.sv
+++ b/build/pdcch_lp/rtl/sram_256x64.sv
@@ -46,7 +46,7 @@
         rvalid <= read_issued;
     end
 
-    always_ff @(posedge read_clk) begin
+    always_ff @(posedge macro_clk) begin
         rdata <= macro_rdata;
     end
 
