diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index 9570d5b..b2cc21d 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -20,7 +20,14 @@ module reset_sync (
   end
 
   // In scan mode the reset pin drives every flop directly, so that the
-  // tester controls the asynchronous resets.
-  assign rst_n_out = scan_mode ? rst_n_in : stage2;
+  // tester controls the asynchronous resets. The bypass is the kit's mux
+  // cell, because synthesis otherwise may add the consensus term
+  // rst_n_in & stage2, which lets the raw reset through with scan_mode low.
+  sg13g2_mux2_1 u_bypass (
+    .X  (rst_n_out),
+    .A0 (stage2),
+    .A1 (rst_n_in),
+    .S  (scan_mode)
+  );
 
 endmodule
