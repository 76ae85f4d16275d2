--- a/rtl/reset_sync.sv	2026-12-26 17:14:43.629700106 +0000
+++ b/rtl/reset_sync.sv	2026-12-26 17:14:43.632600559 +0000
@@ -20,7 +20,14 @@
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
