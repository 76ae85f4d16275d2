--- a/rtl/parser.sv
+++ b/rtl/parser.sv
@@ -181,6 +181,7 @@
   logic [12:0]  segment_sequence;
   logic         same_flow;
   logic [3:0]   ends_sent;
+  logic [3:0]   wb_count_seen;
   logic [3:0]   ends_outstanding;
 
   // Payload step
@@ -895,7 +896,10 @@
   assign start_emit_ready = start_gap ? (held ? !write_busy : !job_busy) : (!start_emit || !job_busy);
   assign start_held = ctx_sweep_busy || q_flow_replayable || (ends_outstanding >= 4'd7);
   assign same_flow = working_valid && (working_flow == burst_flow);
-  assign ends_outstanding = ends_sent - wb_count;
+  // The hold counts against the write-back count of the cycle before. The count
+  // comes from egress across the die, and a count one behind can only hold a
+  // segment start a cycle longer.
+  assign ends_outstanding = ends_sent - wb_count_seen;
   assign written = (control == FINISH) && ctx_req_valid && ctx_req_ready;
   assign resumed = (control == START_CHECK) && (control_next != START_CHECK);
   assign frame_new = ctx_rsp_valid || (decided && !check_resync && !check_skip && check_match && !check_held);
@@ -906,7 +910,9 @@
       read_request <= 1'b0;
       working_valid <= 1'b0;
       ends_sent <= '0;
+      wb_count_seen <= '0;
     end else begin
+      wb_count_seen <= wb_count;
       if ((control == START) && ctx_req_valid && !ctx_req_ready && !fifo_cut) begin
         read_request <= 1'b1;
       end else if ((control != START) || ctx_req_ready || fifo_cut) begin
