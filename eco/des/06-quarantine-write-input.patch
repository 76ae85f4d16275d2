--- a/rtl/quarantine.sv	2026-12-26 18:26:25.728286881 +0000
+++ b/rtl/quarantine.sv	2026-12-26 18:26:25.877499698 +0000
@@ -94,6 +94,9 @@
   logic [COUNT-1:0]        request_same_flow;
 
   // Slot writes
+  logic                    input_valid;
+  quarantine_write_t       input_write;
+  logic                    staged_ready;
   logic                    write_held;
   logic [3:0]              staged_id;
   logic [3:0]              staged_generation;
@@ -318,10 +321,30 @@
     end
   end
 
+  // Slot write input register. The parser's write register stands beside the
+  // parser and this one at the east mouth of the south channel, so that the
+  // bus crosses the die between two registers and enters the channel from
+  // the east. It takes a write whenever the stage behind it can.
+  assign staged_ready = !(write_held && read_hold);
+  assign write_ready = !input_valid || staged_ready;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      input_valid <= 1'b0;
+    end else if (write_ready) begin
+      input_valid <= write_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (write_ready) begin
+      input_write <= write;
+    end
+  end
+
   // Slot write stage. A write waits here while a read holds the macros. The
   // live bit matters after a core reset, which leaves the flags of a PDU cut
   // in mid-write as they were.
-  assign write_ready = !(write_held && read_hold);
   assign drain = write_held && !read_hold;
   assign staged_hit = live[staged_id] && (generation[staged_id] == staged_generation) && !complete[staged_id];
   assign macro_write = drain && staged_hit && !staged_abort;
@@ -330,7 +353,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_held <= 1'b0;
-    end else if (write_valid && write_ready) begin
+    end else if (input_valid && staged_ready) begin
       write_held <= 1'b1;
     end else if (drain) begin
       write_held <= 1'b0;
@@ -339,13 +362,13 @@
 
   // The byte count is not kept, since the PDU length gives it
   always_ff @(posedge clk) begin
-    if (write_valid && write_ready) begin
-      staged_id <= write.id;
-      staged_generation <= write.generation;
-      staged_data <= write.data;
-      staged_last <= write.last;
-      staged_abort <= write.abort;
-      staged_code <= write.abort_code;
+    if (input_valid && staged_ready) begin
+      staged_id <= input_write.id;
+      staged_generation <= input_write.generation;
+      staged_data <= input_write.data;
+      staged_last <= input_write.last;
+      staged_abort <= input_write.abort;
+      staged_code <= input_write.abort_code;
     end
   end
 
