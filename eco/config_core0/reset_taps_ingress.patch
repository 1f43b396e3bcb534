--- a/rtl/top_ingress.sv
+++ b/rtl/top_ingress.sv
@@ -46,9 +46,11 @@
     end
   end
 
-  // Ready clears one cycle ahead of the rest of the engine
+  // Ready clears one cycle ahead of the rest of the engine and stays clear
+  // while the engine's own tap is low. The second tap ends one edge before the
+  // third, and sweep_done still holds its old value at that edge.
   always_ff @(posedge clk) begin
-    if (!ready_reset_n) begin
+    if (!ready_reset_n || !engine_reset_n) begin
       req_ready <= 1'b0;
     end else begin
       req_ready <= sweep_done & (count_next != 2'd2);
