diff --git a/rtl/parser.sv b/rtl/parser.sv
index 7764ab2..96a04e9 100644
--- a/rtl/parser.sv
+++ b/rtl/parser.sv
@@ -1062,8 +1062,12 @@ module parser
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
