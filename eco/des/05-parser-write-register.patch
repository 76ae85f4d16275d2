--- a/rtl/parser.sv	2026-12-26 17:18:04.874832768 +0000
+++ b/rtl/parser.sv	2026-12-26 17:18:05.027432851 +0000
@@ -1022,8 +1022,12 @@
     end
   end
 
+  // As with the job register, the slot write register takes write_next
+  // whenever it is free. write_load is decided late and would otherwise drive
+  // the enables of all its bits, and the quarantine reads the register only
+  // while q_write_valid is set.
   always_ff @(posedge clk) begin
-    if (write_load) begin
+    if (!write_busy) begin
       q_write <= write_next;
     end
   end
