diff --git a/tb/README.rst b/tb/README.rst
index f92bed8..2714564 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,7 +23,8 @@ The plusargs of the twelve runs, one run a line::
   +test=reset_sweep
   +test=random_start +case=config +verilator+rand+reset+2 +verilator+seed+5
 
-``+test=NAME`` reads ``tests/cases/NAME.stim`` and ``NAME.exp`` unless ``+case`` names other files. For debugging,
+``+test=NAME`` reads ``tests/cases/NAME.stim`` and ``NAME.exp`` unless ``+case`` names other files. ``+case`` may
+list several cases separated by commas, which the run plays one after the other, each from both resets. For debugging,
 ``+show_blocks`` prints where each block ends in the stimulus and its latency, and ``+stall_cycles=N`` and
 ``+time_limit_us=N`` change the watchdog and the time limit.
 
@@ -59,6 +60,57 @@ The plusargs of the twelve runs, one run a line::
      - The config case from a random state of every register and memory (in Verilator only when built with
        ``--x-initial unique``, see below). No output is judged before the reset has acted.
 
+DES revision
+------------
+
+The DES revision keeps the AES workload and the runs whose cases hold no LDKEY with cipher 1, folds its own cases into
+the others and plays the three reset cases in one run, so that it also has no more than twelve runs::
+
+  +test=workload
+  +test=latency +case=latency,latency_split,des_latency
+  +test=errors
+  +test=quarantine +case=quarantine,des_keys
+  +test=config +case=des_config
+  +test=context +case=context,des_cbc,des_padding
+  +test=backpressure +case=context,des_cbc +seed=3
+  +test=resets +case=resets_ingress,resets_core,resets_both,des_resets
+  +test=reset_sweep
+  +test=random_start +case=des_config +verilator+rand+reset+2 +verilator+seed+5
+  +test=des_workload +case=des_mixed,des_only
+
+The base's ``config`` case expects Failure for an LDKEY with cipher 1, so the DES revision runs ``des_config``
+instead, the same case with that LDKEY accepted for an unused SAID and with DES key loads added.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 84
+
+   * - run
+     - what it checks
+   * - latency
+     - ``des_latency`` after the two AES cases: 8-byte blocks and residuals of 1 to 7 bytes with the lane free, paced
+       the same way, and AES and DES frames of one flow. ``FIGURE latency_cycles`` is the worst over all three cases,
+       and the bound stays 16.
+   * - des_workload
+     - ``des_mixed``, sustained 1518-byte and shorter frames on 32 flows of which about two thirds are DES, some flows
+       changing cipher from frame to frame, then ``des_only``, DES frames alone. Each window is measured as the
+       workload's is and printed as ``FIGURE des_mixed_throughput_mbps`` and ``FIGURE des_throughput_mbps``. Five
+       lanes give about 4.6 Gbit/s of DES, so the DES-only stream holds ``ing_ready`` low at times. Both figures are
+       recorded, not held to a bound.
+   * - resets
+     - The three reset cases and ``des_resets``: each reset cutting a DES frame in mid-block at idle, and each reset
+       timed 40 to 100 ns after the beat that completes a DES block, which spans the parser's start of that segment
+       and the block's time in its lane. Further timed ingress resets come 5 ns after a DES segment whose last beat
+       sits in each of the FIFO's 16 slots, and after a segment cut behind a discarded burst that ended in each slot,
+       so that the close of the frame depends on every slot's entry.
+   * - quarantine, context, backpressure
+     - The base's cases followed by ``des_keys`` (held DES PDUs replayed, a SAID changing cipher between keys with
+       PDUs held, key loads during DES traffic, a frame keeping its cipher when its parity is reloaded with the other
+       one, a DES timeout) and ``des_cbc`` (segments cut at every byte of a DES block, short final blocks, AES and
+       DES frames in one flow). The context run also plays ``des_padding``, residuals of 1 to 7 bytes that start at
+       beat byte 1 to 7, for DES and AES, live and replayed from the quarantine, with a MAC header or nothing behind
+       them.
+
 Checks in every run
 -------------------
 
@@ -101,9 +153,11 @@ on every ingress edge therefore gives 6554 Mbit/s at 9.765 ns.
 
 The latency of a block runs from the second core edge after the ingress edge that takes the beat holding its last byte
 to the core edge at which egress hands over its last plaintext beat. The testbench follows each flow's bytes through
-the stimulus (pointer field, MAC header length, 12 clear bytes, then 16-byte blocks and a residual) to find that beat,
-and counts the plaintext beats of each frame from the expected file (8 and 4 clear bytes, two beats a block, one or two
-for a residual).
+the stimulus (pointer field, MAC header length, 12 clear bytes, then blocks and a residual) to find that beat, and
+counts the plaintext beats of each frame from the expected file (8 and 4 clear bytes, then for a 16-byte AES block two
+beats and for an 8-byte DES block one, and one or two for a residual). A frame's block size comes from the cipher of its
+SAID and key parity at its MAC header, which the testbench follows through the LDKEY packets whose expected reply is
+Success. In the base revision an LDKEY with cipher 1 always fails, so every frame there has 16-byte blocks.
 
 Resets away from idle
 ---------------------
@@ -169,7 +223,8 @@ Running
 -------
 
 ``tb/bench.mk`` builds and runs every run (``BENCH_RUNS`` selects some) and prints each run's time, verdict and figures.
-Logs go to ``build/bench``.
+``BENCH_REVISION=des`` selects the DES revision's runs, whose names start with ``des_`` where they differ from the
+base's. Logs go to ``build/bench``.
 
 .. list-table::
    :header-rows: 1
@@ -206,5 +261,9 @@ Limits
 - Under Verilator the X and Z checks cannot fail, so they act only in the four-state simulator.
 - The timed reset points are placed for the specification's clock periods. At other periods the runs still pass, but
   the points may miss the moments that they are meant to meet.
+- Surviving mutant 11 of the gearbox, bit 4 of the source index stuck at 0, cannot be seen at the ports. An index
+  of 16 or more wraps into the beat only at positions past the field (for example positions 9 and up with no bytes
+  carried and a take from byte 7), and no later stage reads those bytes, so ``des_padding`` plays that traffic and
+  still passes with the mutant.
 - Egress's write-back valid flag loses only its reset value in the surviving mutant 95: its next edge loads 0 while
   the core is in reset, and its readers are held in reset until then, so no reset of the specified length shows it.
diff --git a/tb/bench.mk b/tb/bench.mk
index c5c8aa7..459b704 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -3,6 +3,7 @@
 #   make -f tb/bench.mk bench-verilator            every run in Verilator, built as sign-off builds it
 #   make -f tb/bench.mk bench-sim                  every run in the four-state simulator
 #   make -f tb/bench.mk bench-verilator BENCH_RUNS="workload latency"
+#   make -f tb/bench.mk bench-verilator BENCH_REVISION=des   the DES revision's runs
 #
 # The top Makefile can include this file. Logs go to build/bench/.
 
@@ -12,8 +13,20 @@ BENCH_PERIOD_NS ?= 7.692
 BENCH_SEED ?= 1
 
 # Runs, in the order of tb/README.rst
-BENCH_ALL_RUNS := workload latency errors quarantine config context backpressure \
+BENCH_BASE_RUNS := workload latency errors quarantine config context backpressure \
 	resets_ingress resets_core resets_both reset_sweep random_start
+
+# The DES revision folds its cases into the base's runs, plays the three reset
+# cases in one run and adds the DES workload
+BENCH_DES_RUNS := workload des_latency errors des_quarantine des_config des_context des_backpressure \
+	des_resets reset_sweep des_random_start des_workload
+
+BENCH_REVISION ?= base
+ifeq ($(BENCH_REVISION),des)
+BENCH_ALL_RUNS := $(BENCH_DES_RUNS)
+else
+BENCH_ALL_RUNS := $(BENCH_BASE_RUNS)
+endif
 BENCH_RUNS ?= $(BENCH_ALL_RUNS)
 
 bench_plusargs_workload := +test=workload
@@ -28,6 +41,14 @@ bench_plusargs_resets_core := +test=resets_core
 bench_plusargs_resets_both := +test=resets_both
 bench_plusargs_reset_sweep := +test=reset_sweep
 bench_plusargs_random_start := +test=random_start +case=config +verilator+rand+reset+2 +verilator+seed+5
+bench_plusargs_des_latency := +test=latency +case=latency,latency_split,des_latency
+bench_plusargs_des_quarantine := +test=quarantine +case=quarantine,des_keys
+bench_plusargs_des_config := +test=config +case=des_config
+bench_plusargs_des_context := +test=context +case=context,des_cbc,des_padding
+bench_plusargs_des_backpressure := +test=backpressure +case=context,des_cbc +seed=3
+bench_plusargs_des_resets := +test=resets +case=resets_ingress,resets_core,resets_both,des_resets
+bench_plusargs_des_random_start := +test=random_start +case=des_config +verilator+rand+reset+2 +verilator+seed+5
+bench_plusargs_des_workload := +test=des_workload +case=des_mixed,des_only
 
 # Design sources from the design description, else the package and every RTL file
 BENCH_DESIGN_FILES ?= $(or $(DESIGN_FILES),$(shell cd $(BENCH_ROOT) && test -f design.json && \
@@ -101,11 +122,11 @@ bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
 $(BENCH_BUILD)/sim_%.f: $(BENCH_BUILD)/sources.f FORCE
 	cp $< $@
 	printf '%s\n' $(bench_plusargs_$*) +period_ns=$(BENCH_PERIOD_NS) >> $@
-	$(if $(filter random_start,$*),printf '%s\n' $(call four_state_random_start,5,sailor_bpi) >> $@)
+	$(if $(filter %random_start,$*),printf '%s\n' $(call four_state_random_start,5,sailor_bpi) >> $@)
 
 bench-sim-%: $(BENCH_BUILD)/sim_%.f FORCE
 	$(if $(four_state_sim),,$(error no four-state simulator: $(BENCH_SIMULATOR_MK) must define four_state_sim))
-	$(if $(filter random_start,$*),$(if $(four_state_random_start),,$(error no random start: \
+	$(if $(filter %random_start,$*),$(if $(four_state_random_start),,$(error no random start: \
 		$(BENCH_SIMULATOR_MK) must define four_state_random_start)))
 	@cd $(BENCH_ROOT) && start=$$(date +%s.%N) && \
 	$(call four_state_sim,sailor_bpi_tb,$<,$(BENCH_SEED)) > $(BENCH_BUILD)/$*.sim.log 2>&1; \
@@ -116,7 +137,7 @@ bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))
 
 FORCE:
 
-.SECONDARY: $(foreach run,$(BENCH_ALL_RUNS),$(BENCH_BUILD)/sim_$(run).f)
+.SECONDARY: $(foreach run,$(BENCH_BASE_RUNS) $(BENCH_DES_RUNS),$(BENCH_BUILD)/sim_$(run).f)
 
 bench-clean:
 	rm -rf $(BENCH_BUILD)/verilator $(BENCH_BUILD)/*.log $(BENCH_BUILD)/*.f $(BENCH_BUILD)/*.result
diff --git a/tb/sailor_bpi_tb.sv b/tb/sailor_bpi_tb.sv
index 22c8303..b11dc6b 100644
--- a/tb/sailor_bpi_tb.sv
+++ b/tb/sailor_bpi_tb.sv
@@ -177,6 +177,7 @@ module sailor_bpi_tb;
   int        track_event_blocks[$];
   int        track_event_block_count[$];
   int        track_event_residual[$];
+  int        track_event_block_size[$];
   int        track_event_type[$];
   bit        track_event_complete[$];
   logic [38:0] track_event_fields[$];
@@ -194,6 +195,9 @@ module sailor_bpi_tb;
   int        track_pdu_position[Flows];
   int        track_pdu_event[Flows];
   bit        track_pdu_decrypt[Flows];
+  int        track_pdu_block_size[Flows];
+  int        track_said[Flows];
+  bit        track_des[256];
   int        track_sid[Flows];
 
   // Results
@@ -213,6 +217,7 @@ module sailor_bpi_tb;
   int      window_first_beat = -1;
   int      window_last_beat = -1;
   int      window_beats = 0;
+  int      windows_measured = 0;
   realtime window_start_time = 0.0;
   realtime window_end_time = 0.0;
   bit      finishing = 1'b0;
@@ -590,6 +595,7 @@ module sailor_bpi_tb;
     track_event_blocks.push_back(0);
     track_event_block_count.push_back(0);
     track_event_residual.push_back(0);
+    track_event_block_size.push_back(16);
     return track_event_burst.size() - 1;
   endfunction
 
@@ -622,6 +628,10 @@ module sailor_bpi_tb;
     end
     track_event_type[event_index] = EventPdu;
     track_event_fields[event_index] = {header[5][7:4], header[6][5:0], header[7], 10'h000, length[10:0]};
+
+    // The cipher of the key at the MAC header sets the frame's block size
+    track_pdu_block_size[flow] = track_des[{track_said[flow][6:0], header[5][4]}] ? 8 : 16;
+    track_event_block_size[event_index] = track_pdu_block_size[flow];
     track_pdu_length[flow] = length;
     track_pdu_position[flow] = 0;
     track_pdu_event[flow] = event_index;
@@ -635,20 +645,22 @@ module sailor_bpi_tb;
     int encrypted;
     int full_blocks;
     int event_index;
+    int size;
     position = track_pdu_position[flow];
     event_index = track_pdu_event[flow];
+    size = track_pdu_block_size[flow];
     encrypted = track_pdu_length[flow] - 12;
-    full_blocks = encrypted / 16;
+    full_blocks = encrypted / size;
     if (track_pdu_decrypt[flow] && position >= 12) begin
-      if ((position - 12) % 16 == 15 && (position - 12) / 16 < full_blocks) begin
+      if ((position - 12) % size == size - 1 && (position - 12) / size < full_blocks) begin
         track_block_beat.push_back(beat);
         track_block_event.push_back(event_index);
         track_event_block_count[event_index]++;
-      end else if (position == track_pdu_length[flow] - 1 && encrypted % 16 != 0) begin
+      end else if (position == track_pdu_length[flow] - 1 && encrypted % size != 0) begin
         track_block_beat.push_back(beat);
         track_block_event.push_back(event_index);
         track_event_block_count[event_index]++;
-        track_event_residual[event_index] = encrypted % 16;
+        track_event_residual[event_index] = encrypted % size;
       end
     end
     track_pdu_position[flow]++;
@@ -729,15 +741,21 @@ module sailor_bpi_tb;
     end
   endfunction
 
-  function automatic void track_config_burst(int burst);
+  // An LDKEY sets the cipher of its SAID and parity only where its expected reply
+  // is Success, which in the base revision it never is for cipher 1
+  function automatic void track_config_burst(int burst, int reply);
     logic [63:0] word;
     int          flow;
     word = beats[burst_first_beat[burst]].data;
     if (word[63:60] == 4'b1001) begin
       flow = word[59:51];
       track_bound[flow] = word[43];
+      track_said[flow] = word[50:44];
       track_resync(flow);
     end
+    if (word[63:60] == 4'b0100 && reply < reply_beats.size()
+        && exp_beats[reply_beats[reply]].data[63:60] == 4'b1110)
+      track_des[word[59:52]] = word[51];
   endfunction
 
   // After a core reset every flow is unbound and nothing of it is closed. An
@@ -762,11 +780,17 @@ module sailor_bpi_tb;
 
   function automatic void track_stimulus();
     int next_burst;
+    int reply;
     for (int f = 0; f < Flows; f++) begin
       track_bound[f] = 1'b0;
+      track_said[f] = 0;
+      track_pdu_block_size[f] = 16;
       track_resync(f);
     end
+    foreach (track_des[k])
+      track_des[k] = 1'b0;
     next_burst = 0;
+    reply = 0;
     for (int i = 0; i < item_kind.size(); i++) begin
       if (item_kind[i] == ItemReset)
         track_reset(item_arg[i], (next_burst > 0 && burst_cut[next_burst - 1]) ? next_burst - 1 : -1);
@@ -778,7 +802,7 @@ module sailor_bpi_tb;
       if (!burst_cfg[next_burst])
         track_data_burst(next_burst);
       else if (!burst_cut[next_burst])
-        track_config_burst(next_burst);
+        track_config_burst(next_burst, reply++);
       next_burst++;
     end
   endfunction
@@ -824,6 +848,7 @@ module sailor_bpi_tb;
     int   wanted;
     int   residual;
     int   blocks;
+    int   block_beats;
     int   reply;
     bit   all_mapped;
     all_mapped = 1'b1;
@@ -865,9 +890,10 @@ module sailor_bpi_tb;
           continue;
         residual = track_event_residual[event_index];
         blocks = track_event_block_count[event_index] - (residual != 0 ? 1 : 0);
+        block_beats = track_event_block_size[event_index] / 8;
         if (track_event_block_count[event_index] == 0)
           continue;
-        wanted = 2 + 2 * blocks + (residual == 0 ? 0 : (residual <= 8 ? 1 : 2));
+        wanted = 2 + block_beats * blocks + (residual == 0 ? 0 : (residual <= 8 ? 1 : 2));
         if (data_beats != wanted) begin
           if (data_beats != 0 && need_map && measure_latency)
             fail($sformatf("flow %03h frame %0d: %0d data beats expected, %0d from its length", f, k,
@@ -875,7 +901,7 @@ module sailor_bpi_tb;
           continue;
         end
         for (int j = 0; j < blocks; j++)
-          exp_latency_beat[flow_beats[f][frame_start[f][k] + 3 + 2 * j]] =
+          exp_latency_beat[flow_beats[f][frame_start[f][k] + 1 + block_beats * (j + 1)]] =
             sorted[track_event_blocks[event_index] + j];
         if (residual != 0)
           exp_latency_beat[flow_beats[f][frame_start[f][k] + data_beats - 1]] =
@@ -1725,6 +1751,9 @@ module sailor_bpi_tb;
   function automatic void find_window();
     int state;
     state = 0;
+    window_first_beat = -1;
+    window_last_beat = -1;
+    window_beats = 0;
     for (int i = 0; i < item_kind.size(); i++) begin
       if (item_kind[i] == ItemMark && marks[item_arg[i]] == "window start" && state == 0)
         state = 1;
@@ -1777,6 +1806,7 @@ module sailor_bpi_tb;
     track_event_blocks.delete();
     track_event_block_count.delete();
     track_event_residual.delete();
+    track_event_block_size.delete();
     track_block_beat.delete();
     track_block_event.delete();
     track_event_type.delete();
@@ -1934,11 +1964,48 @@ module sailor_bpi_tb;
       end
   endtask
 
+  // +case=NAME or a list, +case=NAME,NAME
+  function automatic void split_case_names(string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start)
+          case_names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // The figure of each window: the AES workload's is the throughput figure
+  function automatic string throughput_figure(string name);
+    if (name == "workload")
+      return "throughput_mbps";
+    if (name == "des_only")
+      return "des_throughput_mbps";
+    return {name, "_throughput_mbps"};
+  endfunction
+
+  function automatic void report_window(string name);
+    real mbps;
+    real window_us;
+    window_us = (window_end_time - window_start_time + IngPeriodPs / 1000.0) / 1000.0;
+    if (window_first_beat < 0 || window_last_beat < window_first_beat
+        || window_beats != window_last_beat - window_first_beat + 1 || window_us <= 0.0) begin
+      fail($sformatf("case %s: throughput window incomplete: %0d of %0d beats", name, window_beats,
+                     window_last_beat - window_first_beat + 1));
+      return;
+    end
+    mbps = window_beats * 64.0 / window_us;
+    windows_measured++;
+    $display("summary: case %s, window of %0d beats over %0.3f us", name, window_beats, window_us);
+    $display("FIGURE %s %0.1f", throughput_figure(name), mbps);
+  endfunction
+
   function automatic void configure_test();
     void'($value$plusargs("test=%s", test_name));
     case_name = test_name;
     if ($value$plusargs("case=%s", case_name))
-      case_names.push_back(case_name);
+      split_case_names(case_name);
     else if (test_name == "latency")
       case_names = '{"latency", "latency_split"};
     else
@@ -1952,7 +2019,7 @@ module sailor_bpi_tb;
     if (rng_state == 0)
       rng_state = 32'h1;
     case (test_name)
-      "workload": measure_throughput = 1'b1;
+      "workload", "des_workload": measure_throughput = 1'b1;
       "latency": begin
         measure_latency = 1'b1;
         pace_beats = 1'b1;
@@ -1983,8 +2050,6 @@ module sailor_bpi_tb;
   end
 
   function automatic void report_and_finish();
-    real mbps;
-    real window_us;
     string names;
     if (reported)
       return;
@@ -2002,18 +2067,8 @@ module sailor_bpi_tb;
                frames_dropped);
     if (reset_events > 1)
       $display("summary: ing_ready rose at most %0d ingress cycles after a release", ready_rise_worst);
-    if (measure_throughput) begin
-      window_us = (window_end_time - window_start_time + IngPeriodPs / 1000.0) / 1000.0;
-      if (window_first_beat < 0 || window_last_beat < window_first_beat
-          || window_beats != window_last_beat - window_first_beat + 1 || window_us <= 0.0) begin
-        fail($sformatf("throughput window incomplete: %0d of %0d beats", window_beats,
-                       window_last_beat - window_first_beat + 1));
-      end else begin
-        mbps = window_beats * 64.0 / window_us;
-        $display("summary: window of %0d beats over %0.3f us", window_beats, window_us);
-        $display("FIGURE throughput_mbps %0.1f", mbps);
-      end
-    end
+    if (measure_throughput && windows_measured < case_names.size())
+      fail($sformatf("throughput measured in %0d of %0d cases", windows_measured, case_names.size()));
     if (measure_latency) begin
       if (latency_blocks == 0)
         fail("no block latency measured");
@@ -2066,6 +2121,8 @@ module sailor_bpi_tb;
         finish_run();
         if (c < case_names.size() - 1)
           void'(outstanding(1'b1));
+        if (measure_throughput)
+          report_window(case_name);
         if (measure_latency && case_latency_blocks == 0)
           fail($sformatf("case %s: no block latency measured", case_name));
         else if (measure_latency)
