diff --git a/rtl/parser.sv b/rtl/parser.sv
index c1f6e3d..11cd7d1 100644
--- a/rtl/parser.sv
+++ b/rtl/parser.sv
@@ -605,12 +605,14 @@ module parser
       end
 
       // Bound and sequence checks, then the key of a live frame; the header beat is
-      // popped with the gap's status word or the segment-start job
+      // popped with the gap's status word or the segment-start job. An ingress
+      // reset can lower head_valid under the header, whose pop would then be lost,
+      // so the start waits for it and leaves on the FIFO's cut.
       START_CHECK: begin
         if (fifo_cut) begin
           control_next = IDLE;
         end else if (!bound) begin
-          if (!job_busy) begin
+          if (!job_busy && head_valid) begin
             job_load = 1'b1;
             job_next.kind = JOB_STATUS;
             job_next.data[127:64] = status_short(STATUS_UNBOUND, 7'd0);
@@ -620,7 +622,7 @@ module parser
         end else if (live && !start_gap && !start_shortcut && !cut_waiting
                      && !(key_ready && (!resume_early || rk0_ready))) begin
           control_next = START_KEY;
-        end else if (start_emit_ready) begin
+        end else if (start_emit_ready && head_valid) begin
           start_commit = 1'b1;
           beat_pop = 1'b1;
           control_next = head.last ? FINISH : PAYLOAD;
@@ -630,7 +632,7 @@ module parser
       START_KEY: begin
         if (fifo_cut) begin
           control_next = IDLE;
-        end else if (key_ready && (!frame_early || rk0_ready) && start_emit_ready) begin
+        end else if (key_ready && (!frame_early || rk0_ready) && start_emit_ready && head_valid) begin
           start_commit = 1'b1;
           beat_pop = 1'b1;
           control_next = head.last ? FINISH : PAYLOAD;
