`timescale 1ns / 1ps
// Unit testbench of the ingress FIFO: traffic across clock ratios, both resets,
// and what an ingress clear tells the core about the beats it drops

// Write pointer flops without a reset, which the pointer split test forces
`define WRITE_POINTER_FLOPS u_dut.write_gray
`define WRITE_POINTER_WIDTH 5

module ing_fifo_tb;
  import sailor_pkg::*;

  localparam longint WATCHDOG_PS = 64'd5_000_000_000;

  // Half periods in ps. They are even, so every clock edge falls on an even ps,
  // and every reset pin moves on an odd ps, never at an edge.
  int write_half = 4882;
  int read_half = 3846;

  logic ing_clk = 1'b0;
  logic clk = 1'b0;
  logic ing_rst_pin_n = 1'b1;
  logic rst_pin_n = 1'b1;
  logic ing_rst_n;
  logic rst_n;

  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [63:0] ing_data = '0;
  logic        ing_first = 1'b0;
  logic        ing_last = 1'b0;
  logic [3:0]  ing_bytes = '0;
  logic [3:0]  ing_channel = '0;
  logic [8:0]  ing_flow = '0;
  logic        ing_cfg = 1'b0;
  logic        head_valid;
  beat_t       head;
  logic        pop = 1'b0;
  logic        hold_head = 1'b0;
  logic        cut;
  logic        cut_ended;
  logic        cut_waiting;

  always begin
    #(write_half * 1ps);
    ing_clk = ~ing_clk;
  end

  always begin
    #(read_half * 1ps);
    clk = ~clk;
  end

  reset_sync u_ing_reset_sync (
    .clk       (ing_clk),
    .rst_n_in  (ing_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (ing_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  ing_fifo u_dut (
    .ing_clk     (ing_clk),
    .ing_rst_n   (ing_rst_n),
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_first   (ing_first),
    .ing_last    (ing_last),
    .ing_bytes   (ing_bytes),
    .ing_channel (ing_channel),
    .ing_flow    (ing_flow),
    .ing_cfg     (ing_cfg),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (pop),
    .hold_head   (hold_head),
    .cut         (cut),
    .cut_ended   (cut_ended),
    .cut_waiting (cut_waiting)
  );

  // Bench state
  typedef struct {
    beat_t beat;
    int    epoch;
  } entry_t;

  int     errors = 0;
  bit     checking = 1'b0;
  bit     writing = 1'b0;
  bit     reading = 1'b0;
  int     offer_percent = 100;
  int     pop_percent = 100;
  int     serial = 0;
  int     written = 0;
  int     popped = 0;
  int     discarded = 0;
  entry_t expected [$];

  // Kinds of the next beats offered, each {first, last, cfg}, ahead of random ones
  logic [2:0] scripted [$];

  // Beats accepted before the write side resumes after a reset belong to the
  // old epoch and may be dropped with the FIFO. Those of the current epoch must
  // all come out. The write side resumes at the first ing_ready after both
  // resets end, since ing_ready is low from the fourth edge of a reset on.
  int     epoch = 0;
  bit     reset_since_epoch = 1'b1;
  int     write_edges_since_reset = 0;

  // Visibility probe
  bit     probing = 1'b0;
  bit     probe_armed = 1'b0;
  realtime probe_time;
  int     probe_edges = 0;
  int     probes = 0;

  // Reset event bookkeeping
  bit     ingress_in_reset = 1'b1;
  bit     core_in_reset = 1'b1;
  int     write_edges_since_core_reset = 0;
  int     cut_pulses = 0;
  int     pops_requested = 0;
  bit     cut_seen = 1'b0;
  bit     write_own_cleared = 1'b0;
  bit     write_answered = 1'b0;
  bit     read_own_cleared = 1'b0;
  bit     read_answered = 1'b0;
  int     resets = 0;
  int     first_edge_accepts = 0;
  bit     await_first_ready = 1'b0;
  realtime release_time;
  realtime longest_recovery = 0;

  string  phase = "power-up";

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR at %0t in %s: %s", $realtime, phase, message);
    end
    errors++;
  endfunction

  function automatic int slow_period();
    return 2 * ((write_half > read_half) ? write_half : read_half);
  endfunction

  function automatic void purge_old_epochs();
    while (expected.size() > 0 && expected[0].epoch < epoch) begin
      void'(expected.pop_front());
      discarded++;
    end
  endfunction

  // Write side: record what is taken, then offer the next beat
  always @(posedge ing_clk) begin
    beat_t offered;
    if (reset_since_epoch && ing_ready && !ingress_in_reset && !core_in_reset && write_edges_since_reset > 3) begin
      epoch++;
      reset_since_epoch = 1'b0;
      purge_old_epochs();
    end
    write_edges_since_reset++;
    if (ing_ready && await_first_ready) begin
      await_first_ready = 1'b0;
      if (($realtime - release_time) > longest_recovery) begin
        longest_recovery = $realtime - release_time;
      end
      if (ing_valid) begin
        first_edge_accepts++;
      end
    end
    if (checking && ing_ready && ingress_in_reset) begin
      fail("ing_ready high while the ingress reset is asserted");
    end
    if (checking && ing_ready && core_in_reset && write_edges_since_core_reset >= 3) begin
      fail("ing_ready high three edges into a core reset");
    end
    if (checking && ing_ready && cut_waiting) begin
      fail("ing_ready high while a cut burst's first beat waits at the head");
    end
    if (core_in_reset) begin
      write_edges_since_core_reset++;
    end
    if (ing_valid && ing_ready) begin
      offered.data = ing_data;
      offered.first = ing_first;
      offered.last = ing_last;
      offered.bytes = ing_bytes;
      offered.channel = ing_channel;
      offered.flow = ing_flow;
      offered.cfg = ing_cfg;
      if (probing && expected.size() == 0 && !head_valid) begin
        probe_armed = 1'b1;
        probe_time = $realtime;
        probe_edges = 0;
      end
      expected.push_back('{offered, epoch});
      written++;
    end
    if (writing && !(probing && (ing_valid || expected.size() > 0)) && $urandom_range(99, 0) < offer_percent) begin
      serial++;
      ing_valid <= 1'b1;
      ing_data <= {32'(serial), $urandom()};
      ing_bytes <= 4'($urandom_range(15, 0));
      ing_channel <= 4'($urandom_range(15, 0));
      ing_flow <= 9'($urandom_range(511, 0));
      if (scripted.size() > 0) begin
        {ing_first, ing_last, ing_cfg} <= scripted.pop_front();
      end else begin
        ing_first <= 1'($urandom_range(1, 0));
        ing_last <= 1'($urandom_range(1, 0));
        ing_cfg <= 1'($urandom_range(1, 0));
      end
    end else begin
      ing_valid <= 1'b0;
    end
  end

  // What a clear drops. A clear that an ingress reset starts looks at the
  // beats that it drops once the core holds no begun beat: those taken at the
  // pins since the last clear and not yet popped, since neither side moves its
  // pointer once the clear is requested. Its one cut pulse must describe them:
  // whether any of them ends a burst, and whether the youngest first beat among
  // them starts a data burst that has no last beat among them. That first beat
  // then waits at the head, and the beats before it are dropped unseen. The
  // prediction is made at every edge of the clear up to the cut, after the
  // pops of that edge, so it holds however long the read side takes to look.
  // No cut comes while the core's own request or the read side's answer
  // stands.
  int     cleared_serial = 0;
  bit     cut_allowed = 1'b0;
  bit     clear_cut_given = 1'b0;
  bit     predicted_ended;
  bit     predicted_waiting;
  int     predicted_index;
  beat_t  predicted_beat;
  int     cuts_checked = 0;
  int     cuts_ended = 0;
  int     cuts_waiting = 0;
  int     cuts_closed = 0;

  function automatic void predict_cut();
    bit open;
    predicted_ended = 1'b0;
    predicted_index = -1;
    open = 1'b0;
    foreach (expected[index]) begin
      if (int'(expected[index].beat.data[63:32]) > cleared_serial) begin
        if (expected[index].beat.first || expected[index].beat.last) begin
          predicted_ended = 1'b1;
        end
        if (expected[index].beat.first) begin
          predicted_index = index;
          open = !expected[index].beat.last;
        end else if (expected[index].beat.last) begin
          open = 1'b0;
        end
      end
    end
    predicted_waiting = (predicted_index >= 0) && open && !expected[predicted_index].beat.cfg;
    predicted_beat = (predicted_index >= 0) ? expected[predicted_index].beat : '0;
  endfunction

  function automatic void check_cut();
    if (checking) begin
      cuts_checked++;
      if (!cut_allowed) begin
        fail("cut with no ingress clear, or a second cut in one clear");
      end else begin
        if (cut_ended !== predicted_ended) begin
          fail($sformatf("cut_ended %b, expected %b", cut_ended, predicted_ended));
        end
        if (cut_waiting !== predicted_waiting) begin
          fail($sformatf("cut_waiting %b, expected %b", cut_waiting, predicted_waiting));
        end else if (predicted_waiting && (!head_valid || (head !== predicted_beat))) begin
          fail($sformatf("head %h valid %b at the cut, expected the cut burst's first beat %h", head, head_valid,
                         predicted_beat));
        end
      end
      cuts_ended += predicted_ended;
      cuts_waiting += predicted_waiting;
      cuts_closed += predicted_ended && !predicted_waiting;
    end

    // Jump of the read pointer to the cut burst's first beat
    if (cut_allowed && predicted_waiting) begin
      repeat (predicted_index) begin
        void'(expected.pop_front());
        discarded++;
      end
    end
    clear_cut_given = 1'b1;
  endfunction

  // Pop of a cut burst's first beat, after a delay counted in clk edges from
  // the cut: the next delay if set, else a random one that is at times long.
  // Where pop is already high at the cut, the beat goes at once, so pop is
  // high only half the time during an ingress clear.
  int     cut_delay = 0;
  int     cut_delay_next = -1;
  longint cut_popped_ps = 0;

  // Read side: every head is the oldest beat not yet taken, then pop at random
  always @(posedge clk) begin
    if (probe_armed && $realtime > probe_time) begin
      probe_edges++;
      if (probe_edges == 2 && head_valid) begin
        fail("beat visible after the first clk edge following its write");
      end
      if (probe_edges == 3) begin
        if (!head_valid) begin
          fail("beat not visible after the second clk edge following its write");
        end
        probe_armed = 1'b0;
        probes++;
      end
    end
    if (checking && $isunknown({head_valid, cut})) begin
      fail("unknown head_valid or cut");
    end
    if (checking && head_valid && core_in_reset) begin
      fail("head_valid high while the core reset is asserted");
    end
    if (checking && head_valid && u_dut.write_request_seen && !cut_waiting && !hold_head) begin
      fail($sformatf("head %h shown during an ingress clear, with no cut burst waiting and no beat held", head));
    end
    if (cut) begin
      check_cut();
    end
    if (checking && !cut && cut_ended) begin
      fail("cut_ended without cut");
    end
    if (checking && head_valid) begin
      if (expected.size() == 0) begin
        fail("head_valid with no beat written");
      end else if (head !== expected[0].beat) begin
        fail($sformatf("head %h, expected %h of epoch %0d in epoch %0d, %0d queued", head, expected[0].beat,
                       expected[0].epoch, epoch, expected.size()));
      end
    end
    if (head_valid && pop && expected.size() > 0) begin
      void'(expected.pop_front());
      popped++;
    end
    if (checking && cut) begin
      if (cut_seen) begin
        fail("cut longer than one cycle");
      end
      cut_pulses++;
    end
    cut_seen = cut;
    if (head_valid && pop) begin
      hold_head <= 1'b0;
    end

    // Prediction for a cut at the next edge
    if (!u_dut.write_request_seen || u_dut.read_request) begin
      clear_cut_given = 1'b0;
    end
    cut_allowed = u_dut.write_request_seen && !u_dut.read_request && !u_dut.read_answer && !clear_cut_given;
    if (cut_allowed) begin
      predict_cut();
    end
    if (u_dut.read_clear && (expected.size() > 0)) begin
      cleared_serial = int'(expected[expected.size() - 1].beat.data[63:32]);
    end

    // Cut burst's first beat
    if (cut && cut_waiting) begin
      if (cut_delay_next >= 0) begin
        cut_delay = cut_delay_next;
        cut_delay_next = -1;
      end else begin
        cut_delay = ($urandom_range(3, 0) == 0) ? $urandom_range(60, 8) : $urandom_range(3, 0);
      end
    end
    if (head_valid && pop && cut_waiting) begin
      cut_popped_ps = longint'($realtime / 1ps);
    end

    if (pops_requested > 0) begin
      pop <= 1'b1;
      pops_requested--;
    end else if (cut_waiting) begin
      pop <= cut_delay == 0;
      if (cut_delay > 0) begin
        cut_delay--;
      end
    end else if (u_dut.write_request_seen) begin
      pop <= reading && ($urandom_range(1, 0) == 1);
    end else begin
      pop <= reading && ($urandom_range(99, 0) < pop_percent);
    end
  end

  // Cut burst waiting. cut_waiting falls only at a pop of the head. While it
  // is high the head is the cut burst's first beat, and the write side has had
  // no answer.
  bit last_cut_waiting = 1'b0;
  bit head_taken = 1'b0;
  int cut_wait_edges = 0;
  int longest_cut_wait = 0;
  int long_cut_waits = 0;

  always @(posedge clk) begin
    if (checking && rst_n && last_cut_waiting && !cut_waiting && !head_taken) begin
      fail("cut_waiting fell with no pop");
    end
    if (checking && cut_waiting && !cut && (!head_valid || (head !== predicted_beat))) begin
      fail($sformatf("head %h valid %b while the cut burst waits, expected its first beat %h", head, head_valid,
                     predicted_beat));
    end
    if (checking && cut_waiting && write_own_cleared) begin
      fail("write side cleared while the cut burst's first beat waits at the head");
    end
    if (cut_waiting) begin
      cut_wait_edges++;
    end else if (last_cut_waiting) begin
      longest_cut_wait = (cut_wait_edges > longest_cut_wait) ? cut_wait_edges : longest_cut_wait;
      long_cut_waits += cut_wait_edges >= 8;
      cut_wait_edges = 0;
    end
    last_cut_waiting = cut_waiting;
    head_taken = head_valid && pop;
  end

  // Pointer jumps. A pointer may move by more than one Gray step only while the
  // far side is stopped, and the far side must clear its copy after the jump
  // before it runs again.
  logic [4:0] last_write_gray = 'x;
  logic [4:0] last_read_gray = 'x;
  bit         write_jump_pending = 1'b0;
  bit         read_jump_pending = 1'b0;
  int         write_jumps = 0;
  int         read_jumps = 0;

  always @(posedge ing_clk) begin
    #1ps;
    if (checking && ($isunknown(last_write_gray ^ u_dut.write_gray) || $countones(last_write_gray ^ u_dut.write_gray) > 1)) begin
      if (u_dut.read_run !== 1'b0) begin
        fail("write pointer jumped while the read side runs");
      end
      write_jump_pending = 1'b1;
      write_jumps++;
    end
    last_write_gray = u_dut.write_gray;
  end

  always @(posedge clk) begin
    #1ps;
    if (checking && ($isunknown(last_read_gray ^ u_dut.read_gray) || $countones(last_read_gray ^ u_dut.read_gray) > 1)) begin
      if (u_dut.write_run !== 1'b0) begin
        fail("read pointer jumped while the write side runs");
      end
      read_jump_pending = 1'b1;
      read_jumps++;
    end
    last_read_gray = u_dut.read_gray;
  end

  always @(posedge clk) begin
    if (checking && write_jump_pending && u_dut.read_run) begin
      fail("read side runs on a copy taken across a write pointer jump");
    end
    if (u_dut.read_clear) begin
      write_jump_pending = 1'b0;
    end
    if (u_dut.write_request_seen) begin
      read_answered = 1'b1;
    end
    if (u_dut.read_request && u_dut.write_answer_seen) begin
      read_own_cleared = 1'b1;
    end
  end

  always @(posedge ing_clk) begin
    if (checking && read_jump_pending && u_dut.write_run) begin
      fail("write side runs on a copy taken across a read pointer jump");
    end
    if (u_dut.write_clear) begin
      read_jump_pending = 1'b0;
    end
    if (u_dut.read_request_seen) begin
      write_answered = 1'b1;
    end
    if (u_dut.write_request && u_dut.read_answer_seen) begin
      write_own_cleared = 1'b1;
    end
  end

  task automatic wait_ps(input int count);
    #(count * 1ps);
  endtask

  // Move to the next odd ps, away from every clock edge
  task automatic step_off_edges();
    wait_ps(longint'($realtime / 1ps) % 2 == 0 ? 1 : 2);
  endtask

  task automatic set_clocks(input int write_period_ps, input int read_period_ps);
    write_half = write_period_ps / 2 + (write_period_ps / 2) % 2;
    read_half = read_period_ps / 2 + (read_period_ps / 2) % 2;
    repeat (2) @(posedge ing_clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_drained(input string what);
    int     waited;
    bit     saved_writing;
    saved_writing = writing;
    writing = 1'b0;
    reading = 1'b1;
    waited = 0;
    while ((expected.size() > 0 || ing_valid || reset_since_epoch) && waited < 400 * slow_period()) begin
      wait_ps(slow_period());
      waited += slow_period();
    end
    if (expected.size() > 0 || reset_since_epoch) begin
      fail($sformatf("%s: %0d beats never came out", what, expected.size()));
      expected.delete();
    end
    repeat (4) @(posedge clk);
    if (head_valid) begin
      fail($sformatf("%s: head_valid with every beat taken", what));
    end
    writing = saved_writing;
  endtask

  // Check that the exchange has ended, and at the end of a reset that the
  // pointers are still zero
  task automatic check_cleared(input bit ingress, input bit core, input string what, input bit pointers = 1'b1);
    if (ingress && !(write_own_cleared && read_answered)) begin
      fail($sformatf("%s: exchange of the ingress reset not finished (own clear %b, answer %b)",
                     what, write_own_cleared, read_answered));
    end
    if (core && !(read_own_cleared && write_answered)) begin
      fail($sformatf("%s: exchange of the core reset not finished (own clear %b, answer %b)",
                     what, read_own_cleared, write_answered));
    end
    if (pointers && (u_dut.write_gray !== 5'd0 || u_dut.read_gray !== 5'd0
        || u_dut.read_gray_seen !== 5'd0 || u_dut.write_gray_seen !== 5'd0)) begin
      fail($sformatf("%s: pointers not cleared at the end of the reset", what));
    end
  endtask

  // Wait for the exchange of a reset. It also waits while a cut burst's first
  // beat stands at the head, and then for the same time again after its pop.
  task automatic wait_exchange(input int periods);
    longint start_ps;
    longint end_ps;
    start_ps = longint'($realtime / 1ps);
    wait_ps(periods * slow_period());
    for (int edges = 0; cut_waiting && edges < 400; edges++) begin
      @(posedge clk);
    end
    if (cut_popped_ps > start_ps) begin
      end_ps = cut_popped_ps + longint'(periods * slow_period());
      if (end_ps > longint'($realtime / 1ps)) begin
        wait_ps(int'(end_ps - longint'($realtime / 1ps)));
      end
    end
  endtask

  task automatic assert_resets(input bit ingress, input bit core);
    step_off_edges();
    if (ingress) begin
      write_own_cleared = 1'b0;
      read_answered = 1'b0;
      ing_rst_pin_n = 1'b0;
      ingress_in_reset = 1'b1;
    end
    if (core) begin
      read_own_cleared = 1'b0;
      write_answered = 1'b0;
      rst_pin_n = 1'b0;
      core_in_reset = 1'b1;
      write_edges_since_core_reset = 0;
    end
    reset_since_epoch = 1'b1;
    write_edges_since_reset = 0;
    resets++;
    #1ps;
    if (ingress && ing_ready) begin
      fail("ing_ready still high after the ingress reset was asserted");
    end
    if (core && head_valid) begin
      fail("head_valid still high after the core reset was asserted");
    end
  endtask

  task automatic release_resets(input bit ingress, input bit core);
    step_off_edges();
    if (ingress) begin
      ing_rst_pin_n = 1'b1;
      ingress_in_reset = 1'b0;
    end
    if (core) begin
      rst_pin_n = 1'b1;
      core_in_reset = 1'b0;
    end
    release_time = $realtime;
    await_first_ready = 1'b1;
  endtask

  // One reset at the minimum length, with the expected number of cut pulses
  task automatic reset_pulse(input bit ingress, input bit core, input bit count_cuts, input string what);
    int cuts_before;
    cuts_before = cut_pulses;
    phase = what;
    assert_resets(ingress, core);
    wait_exchange(8);
    check_cleared(ingress, core, what);
    release_resets(ingress, core);
    wait_ps(24 * slow_period());
    if (count_cuts && ingress && !core && cut_pulses != cuts_before + 1) begin
      fail($sformatf("%s: %0d cut pulses, expected 1", what, cut_pulses - cuts_before));
    end
    if (count_cuts && core && cut_pulses != cuts_before) begin
      fail($sformatf("%s: %0d cut pulses, expected none", what, cut_pulses - cuts_before));
    end
  endtask

  function automatic string kind_name(input int kind);
    return kind == 0 ? "ingress reset" : (kind == 1 ? "core reset" : "both resets");
  endfunction

  // Resets swept over the pointer transfers that follow one edge of the given
  // clock, in steps of a fraction of the slower period.
  task automatic reset_sweep(input bit after_write, input string label);
    int span;
    int step;
    int sweeps;
    span = 3 * slow_period();
    step = slow_period() / 7 + 1;
    sweeps = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 1; offset < span; offset += step) begin
        writing = 1'b1;
        reading = 1'b1;
        offer_percent = 100;
        pop_percent = 100;
        wait_ps(6 * slow_period());
        if (after_write) begin
          @(posedge ing_clk);
        end else begin
          @(posedge clk);
        end
        wait_ps(offset);
        reset_pulse(kind != 1, kind != 0, 1'b1, $sformatf("%s, %s %0d ps after an edge", label, kind_name(kind), offset));
        sweeps++;
      end
    end
    wait_drained(label);
    $display("%s: %0d resets", label, sweeps);
  endtask

  // Pointer split at an ingress reset. The reset pin falls 1 ps after an edge
  // that pushes a beat, inside the hold window of that edge. The simulated
  // flops take their new values there, so a force right after the edge gives
  // each pointer bit that moved its old or its new value instead. Up to the cut,
  // every beat that the core pops must be the oldest one taken at the pins. A
  // cut burst's first beat shown after the cut may skip older ones, but must
  // also have been taken at the pins.
  logic [`WRITE_POINTER_WIDTH-1:0] pointer_old;
  logic [`WRITE_POINTER_WIDTH-1:0] pointer_new;
  logic [`WRITE_POINTER_WIDTH-1:0] pointer_split;
  bit     split_checking = 1'b0;
  beat_t  split_taken [$];
  int     split_strays = 0;
  int     split_cuts = 0;
  int     split_cut_bursts = 0;
  int     split_phases = 0;
  int     split_phases_with_strays = 0;
  longint last_clk_rise = 0;

  function automatic beat_t pin_beat();
    beat_t pins;
    pins.data = ing_data;
    pins.first = ing_first;
    pins.last = ing_last;
    pins.bytes = ing_bytes;
    pins.channel = ing_channel;
    pins.flow = ing_flow;
    pins.cfg = ing_cfg;
    return pins;
  endfunction

  always @(posedge clk) begin
    last_clk_rise = longint'($realtime / 1ps);
  end

  always @(posedge ing_clk) begin
    if (split_checking && ing_valid && ing_ready) begin
      split_taken.push_back(pin_beat());
    end
  end

  always @(posedge clk) begin
    int position;
    if (split_checking && head_valid && pop) begin
      position = -1;
      foreach (split_taken[index]) begin
        if (position < 0 && head === split_taken[index]) begin
          position = index;
        end
      end
      if (position < 0) begin
        split_strays++;
        fail($sformatf("stray beat %h popped, never taken at the pins", head));
      end else begin
        if (position > 0 && !cut_waiting) begin
          fail($sformatf("popped beat skips %0d older beats taken at the pins", position));
        end
        repeat (position + 1) begin
          void'(split_taken.pop_front());
        end
      end
    end
    if (split_checking && cut) begin
      split_cuts++;
      split_cut_bursts += cut_waiting;
    end
    if (split_checking && ((cut && !cut_waiting) || (cut_waiting && head_valid && pop))) begin
      split_taken.delete();
    end
  end

  // One split in the given phase bin. Of the pointer bits that the push moved,
  // those whose bit in choice is one keep the new value.
  task automatic split_run(input int bin, input int bin_count, input int choice, output int moved, output int strays);
    string   label;
    longint  push_time;
    longint  rise;
    int      delay;
    int      strays_before;
    int      cuts_before;
    bit      found;

    label = $sformatf("pointer split at %0d/%0d ps", 2 * write_half, 2 * read_half);
    phase = label;
    strays_before = split_strays;
    cuts_before = split_cuts;
    moved = 0;

    // Seven beats queued, the core stopped
    reading = 1'b0;
    split_taken.delete();
    split_checking = 1'b1;
    @(posedge ing_clk);
    step_off_edges();
    writing = 1'b1;
    repeat (7) @(posedge ing_clk);
    step_off_edges();
    writing = 1'b0;
    repeat (3) @(posedge ing_clk);
    repeat (3) @(posedge clk);
    if (u_dut.write_gray !== 5'b00100 || split_taken.size() != 7 || !head_valid) begin
      fail($sformatf("seven beats not queued (write pointer %b, %0d taken)", u_dut.write_gray, split_taken.size()));
    end

    // Push edge whose next clk edge falls in the bin
    found = 1'b0;
    for (int edges = 0; edges < 500 && !found; edges++) begin
      @(posedge ing_clk);
      push_time = longint'($realtime / 1ps) + 4 * write_half;
      rise = last_clk_rise + 2 * read_half * ((push_time - last_clk_rise) / (2 * read_half) + 1);
      delay = int'(rise - push_time);
      found = delay > 10 && delay < 2 * read_half - 10 && delay * bin_count / (2 * read_half) == bin;
    end
    if (!found) begin
      fail($sformatf("no push edge in phase bin %0d of %0d", bin, bin_count));
    end

    // Offer the eighth beat and start the core
    step_off_edges();
    writing = 1'b1;
    reading = 1'b1;
    pop_percent = 100;
    @(posedge ing_clk);
    step_off_edges();
    writing = 1'b0;
    pointer_old = `WRITE_POINTER_FLOPS;
    @(posedge ing_clk);
    #1ps;
    pointer_new = `WRITE_POINTER_FLOPS;
    if (pointer_new === pointer_old) begin
      fail("no push at the split edge");
    end

    // Reset in the hold window
    ing_rst_pin_n = 1'b0;
    ingress_in_reset = 1'b1;
    write_own_cleared = 1'b0;
    read_answered = 1'b0;
    reset_since_epoch = 1'b1;
    write_edges_since_reset = 0;
    resets++;
    pointer_split = pointer_old;
    for (int index = 0; index < `WRITE_POINTER_WIDTH; index++) begin
      if (pointer_old[index] !== pointer_new[index]) begin
        if (choice[moved]) begin
          pointer_split[index] = pointer_new[index];
        end
        moved++;
      end
    end
    force `WRITE_POINTER_FLOPS = pointer_split;
    phase = $sformatf("%s, clk %0d ps after the push, write pointer %b to %b as %b", label, delay, pointer_old,
                      pointer_new, pointer_split);

    // Fresh data on the pins, never taken
    serial++;
    ing_data = {32'(serial), $urandom()};
    ing_first = 1'($urandom_range(1, 0));
    ing_last = 1'($urandom_range(1, 0));
    ing_bytes = 4'($urandom_range(15, 0));
    ing_channel = 4'($urandom_range(15, 0));
    ing_flow = 9'($urandom_range(511, 0));
    ing_cfg = 1'($urandom_range(1, 0));
    #2ps;
    release `WRITE_POINTER_FLOPS;

    // Minimum reset, then back to idle
    wait_exchange(8);
    check_cleared(1'b1, 1'b0, phase);
    release_resets(1'b1, 1'b0);
    wait_ps(12 * slow_period());
    reading = 1'b0;
    if (!ing_ready || head_valid) begin
      fail($sformatf("FIFO not idle after the reset (ing_ready %b, head_valid %b)", ing_ready, head_valid));
    end
    if (split_cuts != cuts_before + 1) begin
      fail($sformatf("%0d cut pulses, expected 1", split_cuts - cuts_before));
    end
    split_checking = 1'b0;
    strays = split_strays - strays_before;
  endtask

  // Every split of the moved pointer bits, in each phase bin of clk
  task automatic pointer_split_sweep(input int write_period_ps, input int read_period_ps, input int bin_count);
    int moved;
    int strays;
    int choices;
    int bin_strays;
    int total_strays;
    int bins_with_strays;
    set_clocks(write_period_ps, read_period_ps);
    writing = 1'b0;
    reading = 1'b1;
    offer_percent = 100;
    reset_pulse(1'b1, 1'b0, 1'b0, "pointer split set-up");
    total_strays = 0;
    bins_with_strays = 0;
    for (int bin = 0; bin < bin_count; bin++) begin
      bin_strays = 0;
      choices = 1;
      for (int choice = 0; choice < choices; choice++) begin
        split_run(bin, bin_count, choice, moved, strays);
        choices = 1 << moved;
        bin_strays += strays;
      end
      $display("pointer split at %0d/%0d ps, clk %0d to %0d ps after the push: %0d stray beats in %0d splits",
               2 * write_half, 2 * read_half, bin * 2 * read_half / bin_count, (bin + 1) * 2 * read_half / bin_count,
               bin_strays, choices);
      total_strays += bin_strays;
      if (bin_strays > 0) begin
        bins_with_strays++;
      end
    end
    split_phases += bin_count;
    split_phases_with_strays += bins_with_strays;
    $display("pointer split at %0d/%0d ps: %0d stray beats in %0d of %0d phases", 2 * write_half, 2 * read_half,
             total_strays, bins_with_strays, bin_count);
  endtask

  // Head held through an ingress clear. The core has used part of the head beat,
  // so the clear waits with that beat at the head until the core pops it, and
  // only then clears and pulses cut. The write side stays stopped meanwhile,
  // also where the reset pin is released during the hold.
  bit    hold_checking = 1'b0;
  beat_t held_beat;

  always @(posedge clk) begin
    if (hold_checking && hold_head) begin
      if (!head_valid || (head !== held_beat)) begin
        fail($sformatf("head %h valid %b while held, expected %h", head, head_valid, held_beat));
      end
    end
    if (hold_checking && ing_ready) begin
      fail("ing_ready high while the head is held through an ingress clear");
    end
  end

  task automatic hold_head_run(input int write_period_ps, input int read_period_ps, input bit release_early);
    int cuts_before;
    set_clocks(write_period_ps, read_period_ps);
    phase = $sformatf("head held at %0d/%0d ps", 2 * write_half, 2 * read_half);
    if (release_early) begin
      phase = {phase, ", reset released during the hold"};
    end

    // Beats queued, the core stopped with part of the head used
    reading = 1'b0;
    writing = 1'b1;
    offer_percent = 100;
    repeat ($urandom_range(12, 2)) @(posedge ing_clk);
    step_off_edges();
    writing = 1'b0;
    wait_ps(6 * slow_period());
    if (!head_valid) begin
      fail("no head beat to hold");
    end
    held_beat = head;
    hold_head = 1'b1;
    cuts_before = cut_pulses;

    // Ingress reset, held well past its minimum
    assert_resets(1'b1, 1'b0);
    hold_checking = 1'b1;
    wait_ps(12 * slow_period());
    if (release_early) begin
      release_resets(1'b1, 1'b0);
      wait_ps(6 * slow_period());
    end
    if (cut_pulses != cuts_before) begin
      fail("cut while the head is held");
    end
    if (!hold_head || !head_valid || write_own_cleared) begin
      fail($sformatf("hold ended before the pop (hold %b, head_valid %b, write side cleared %b)", hold_head,
                     head_valid, write_own_cleared));
    end

    // The core pops the held beat and lets go of the head
    @(posedge clk);
    pops_requested = 1;
    while (hold_head) begin
      @(posedge clk);
    end
    hold_checking = 1'b0;
    #1ps;
    if (head_valid && !cut_waiting) begin
      fail("head_valid after the held beat was popped during an ingress clear");
    end
    wait_exchange(8);
    if (!release_early) begin
      check_cleared(1'b1, 1'b0, phase);
      release_resets(1'b1, 1'b0);
    end
    wait_ps(24 * slow_period());
    if (cut_pulses != cuts_before + 1) begin
      fail($sformatf("%0d cut pulses for a held clear, expected 1", cut_pulses - cuts_before));
    end
    reading = 1'b1;
    wait_drained(phase);
  endtask

  // Cut burst shown at the head through an ingress clear. Older beats are
  // queued, then a data burst begun and not ended, with the core stopped. The
  // core pops the burst's first beat a given number of clk edges after the
  // cut. The clear waits for that pop with the write side stopped, also where
  // the reset pin is released meanwhile, and no beat is at the head after the
  // pop until the write side has cleared.
  task automatic cut_wait_run(input int write_period_ps, input int read_period_ps, input int delay,
                              input bit release_early);
    int    cuts_before;
    int    waiting_before;
    int    written_before;
    int    count;
    int    middle;
    int    edges;
    longint release_ps;
    beat_t burst_first;
    set_clocks(write_period_ps, read_period_ps);
    phase = $sformatf("cut burst popped %0d edges after the cut at %0d/%0d ps", delay, 2 * write_half, 2 * read_half);
    if (release_early) begin
      phase = {phase, ", reset released during the wait"};
    end

    // Beats queued, the core stopped
    reading = 1'b0;
    written_before = written;
    repeat ($urandom_range(5, 0)) begin
      scripted.push_back(3'($urandom_range(7, 0)));
    end
    scripted.push_back(3'b100);
    middle = $urandom_range(4, 1);
    repeat (middle) begin
      scripted.push_back({2'b00, 1'($urandom_range(1, 0))});
    end
    count = scripted.size();
    offer_percent = 100;
    @(posedge ing_clk);
    step_off_edges();
    writing = 1'b1;
    while (scripted.size() > 0) begin
      @(posedge ing_clk);
      step_off_edges();
    end
    writing = 1'b0;
    wait_ps(6 * slow_period());
    if (written - written_before != count || !head_valid) begin
      fail($sformatf("%0d of %0d beats queued", written - written_before, count));
      scripted.delete();
    end
    burst_first = expected[expected.size() - 1 - middle].beat;

    // Ingress reset, then the cut with the burst's first beat at the head
    cut_delay_next = delay;
    cuts_before = cut_pulses;
    waiting_before = cuts_waiting;
    assert_resets(1'b1, 1'b0);
    release_ps = longint'($realtime / 1ps) + longint'(8 * slow_period());
    edges = 0;
    while (cut_pulses == cuts_before && edges < 50) begin
      @(posedge clk);
      edges++;
    end
    #1ps;
    if (cuts_waiting != waiting_before + 1 || !cut_waiting || !head_valid || (head !== burst_first)) begin
      fail($sformatf("head %h valid %b, cut_waiting %b at the cut, expected the cut burst's first beat %h", head,
                     head_valid, cut_waiting, burst_first));
    end

    // The clear waits for the pop
    while (edges < delay - 2) begin
      @(posedge clk);
      edges++;
      if (release_early && ingress_in_reset && longint'($realtime / 1ps) > release_ps) begin
        release_resets(1'b1, 1'b0);
      end
    end
    #1ps;
    if (release_early && ingress_in_reset) begin
      fail("reset pin not released during the wait");
    end
    if (!cut_waiting || write_own_cleared || ing_ready) begin
      fail($sformatf("clear did not wait for the pop (cut_waiting %b, write side cleared %b, ing_ready %b)",
                     cut_waiting, write_own_cleared, ing_ready));
    end

    // After the pop, no beat at the head until the write side has cleared
    edges = 0;
    while (cut_waiting && edges < 20) begin
      @(posedge clk);
      #1ps;
      edges++;
    end
    edges = 0;
    while (!write_own_cleared && edges < 8 * slow_period() / (2 * read_half)) begin
      if (head_valid) begin
        fail($sformatf("head %h shown after the cut burst's first beat was popped, before the clear", head));
      end
      @(posedge clk);
      #1ps;
      edges++;
    end
    if (!write_own_cleared) begin
      fail("clear not done 8 periods after the cut burst's first beat was popped");
    end

    // Exactly one cut for the clear
    wait_exchange(8);
    if (!release_early) begin
      check_cleared(1'b1, 1'b0, phase);
      release_resets(1'b1, 1'b0);
    end
    wait_ps(24 * slow_period());
    if (cut_pulses != cuts_before + 1) begin
      fail($sformatf("%0d cut pulses for a clear with a cut burst waiting, expected 1", cut_pulses - cuts_before));
    end
    cut_delay_next = -1;
    reading = 1'b1;
    wait_drained(phase);
  endtask

  // Random traffic with back-pressure on both sides
  task automatic traffic(input int beats, input string label);
    int target;
    target = written + beats;
    writing = 1'b1;
    reading = 1'b1;
    while (written < target) begin
      offer_percent = $urandom_range(100, 10);
      pop_percent = $urandom_range(100, 10);
      wait_ps($urandom_range(60, 10) * slow_period());
    end
    wait_drained(label);
  endtask

  initial begin
    int write_period;
    int read_period;

    // Power-up. The reset pins start high until both reset synchronizers have
    // left their initial values, because a simulated flop only resets on a
    // falling edge of its reset. Every other flop keeps its initial value (random
    // or unknown) until both resets are asserted together.
    wait_ps(3 * slow_period());
    step_off_edges();
    ing_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    checking = 1'b1;
    wait_ps(8 * slow_period());
    check_cleared(1'b1, 1'b1, "power-up");
    release_resets(1'b1, 1'b1);
    writing = 1'b1;
    reading = 1'b1;
    wait_ps(30 * slow_period());
    wait_drained("power-up");
    if (first_edge_accepts != 1) begin
      fail("first beat after power-up not taken at the first ready edge");
    end
    $display("power-up: cleared within the minimum reset, %0d beats through", popped);

    // Second-edge visibility at several ratios
    for (int ratio = 0; ratio < 6; ratio++) begin
      write_period = (ratio == 0) ? 9765 : $urandom_range(20000, 3000);
      read_period = (ratio == 0) ? 7692 : $urandom_range(20000, 3000);
      set_clocks(write_period, read_period);
      probing = 1'b1;
      offer_percent = 40;
      pop_percent = 100;
      writing = 1'b1;
      reading = 1'b1;
      wait_ps(200 * slow_period());
      wait_drained("visibility");
      probing = 1'b0;
    end
    if (probes < 100) begin
      fail($sformatf("only %0d visibility probes", probes));
    end
    $display("visibility: %0d beats seen from exactly the second clk edge after their write", probes);

    // Traffic across clock ratios
    for (int ratio = 0; ratio < 14; ratio++) begin
      case (ratio)
        0: set_clocks(9765, 7692);
        1: set_clocks(7692, 9765);
        2: set_clocks(8000, 8000);
        3: set_clocks(3000, 19000);
        4: set_clocks(19000, 3000);
        default: set_clocks($urandom_range(20000, 3000), $urandom_range(20000, 3000));
      endcase
      traffic(1500, $sformatf("traffic at %0d/%0d ps", 2 * write_half, 2 * read_half));
    end
    $display("traffic: %0d beats written, %0d taken, %0d dropped", written, popped, discarded);
    if (discarded != 0) begin
      fail("beats dropped without a reset");
    end

    // Each reset alone and both, in every cycle of a pointer transfer
    set_clocks(9765, 7692);
    reset_sweep(1'b1, "nominal clocks, after a write");
    reset_sweep(1'b0, "nominal clocks, after a read");
    set_clocks(4000, 13000);
    reset_sweep(1'b1, "fast ingress, after a write");
    reset_sweep(1'b0, "fast ingress, after a read");
    set_clocks(13000, 4000);
    reset_sweep(1'b1, "fast core, after a write");
    reset_sweep(1'b0, "fast core, after a read");
    set_clocks(8000, 8000);
    reset_sweep(1'b1, "equal clocks, after a write");

    // A second reset while the answer to the first is still on its way back
    set_clocks(9765, 7692);
    for (int kind = 0; kind < 3; kind++) begin
      for (int gap = 1; gap < 10 * slow_period(); gap += slow_period() / 3 + 1) begin
        writing = 1'b1;
        reading = 1'b1;
        wait_ps(4 * slow_period());
        assert_resets(kind != 1, kind != 0);
        wait_exchange(8);
        check_cleared(kind != 1, kind != 0, "first of two resets");
        release_resets(kind != 1, kind != 0);
        wait_ps(gap);
        reset_pulse(kind != 1, kind != 0, 1'b0, $sformatf("%s again %0d ps after release", kind_name(kind), gap));
      end
    end
    wait_drained("reset after reset");
    $display("reset after reset: checked");

    // Overlapping resets, either one first
    for (int trial = 0; trial < 40; trial++) begin
      bit ingress_first;
      int gap;
      set_clocks($urandom_range(16000, 4000), $urandom_range(16000, 4000));
      ingress_first = 1'($urandom_range(1, 0));
      gap = $urandom_range(12 * slow_period(), 1);
      writing = 1'b1;
      reading = 1'b1;
      offer_percent = $urandom_range(100, 30);
      pop_percent = $urandom_range(100, 30);
      wait_ps($urandom_range(20, 4) * slow_period());
      assert_resets(ingress_first, !ingress_first);
      wait_ps(gap);
      assert_resets(!ingress_first, ingress_first);
      wait_ps(8 * slow_period());
      check_cleared(1'b1, 1'b1, "overlapping resets");
      if ($urandom_range(1, 0) == 1) begin
        release_resets(1'b1, 1'b0);
        wait_ps($urandom_range(6 * slow_period(), 1));
        release_resets(1'b0, 1'b1);
      end else begin
        release_resets(1'b0, 1'b1);
        wait_ps($urandom_range(6 * slow_period(), 1));
        release_resets(1'b1, 1'b0);
      end
      wait_ps(24 * slow_period());
    end
    wait_drained("overlapping resets");

    // Resets shorter than the minimum, each alone. The specification does not
    // ask for them, but the request is held until it is answered, so the FIFO
    // must still be cleared as one unit.
    for (int ratio = 0; ratio < 3; ratio++) begin
      case (ratio)
        0: set_clocks(9765, 7692);
        1: set_clocks(4000, 13000);
        default: set_clocks(13000, 4000);
      endcase
      for (int kind = 0; kind < 3; kind++) begin
        for (int length = 1; length < 6 * slow_period(); length += slow_period() / 2 + 1) begin
          int cuts_before;
          phase = $sformatf("short %s of %0d ps", kind_name(kind), length);
          cuts_before = cut_pulses;
          writing = 1'b1;
          reading = 1'b1;
          offer_percent = 100;
          pop_percent = 100;
          wait_ps(6 * slow_period());
          assert_resets(kind != 1, kind != 0);
          wait_ps(length);
          release_resets(kind != 1, kind != 0);
          wait_exchange(30);
          check_cleared(kind != 1, kind != 0, phase, 1'b0);
          if (kind == 0 && cut_pulses != cuts_before + 1) begin
            fail($sformatf("%0d cut pulses, expected 1", cut_pulses - cuts_before));
          end
        end
      end
    end
    wait_drained("short resets");
    $display("short resets: checked");

    // Random resets in random traffic
    for (int trial = 0; trial < 60; trial++) begin
      int kind;
      set_clocks($urandom_range(20000, 3000), $urandom_range(20000, 3000));
      kind = $urandom_range(2, 0);
      writing = 1'b1;
      reading = 1'b1;
      offer_percent = $urandom_range(100, 10);
      pop_percent = $urandom_range(100, 10);
      wait_ps($urandom_range(40, 1) * slow_period() + $urandom_range(slow_period(), 0));
      reset_pulse(kind != 1, kind != 0, 1'b1, $sformatf("random %s", kind_name(kind)));
    end
    wait_drained("random resets");

    // Head held through an ingress clear
    for (int trial = 0; trial < 12; trial++) begin
      case (trial % 3)
        0: hold_head_run(9765, 7692, trial >= 6);
        1: hold_head_run(4000, 13000, trial >= 6);
        default: hold_head_run(13000, 4000, trial >= 6);
      endcase
    end
    $display("head held through an ingress clear: checked");

    // Cut burst waiting through an ingress clear
    for (int trial = 0; trial < 12; trial++) begin
      case (trial % 3)
        0: cut_wait_run(9765, 7692, $urandom_range(120, 60), trial >= 6);
        1: cut_wait_run(4000, 13000, $urandom_range(120, 60), trial >= 6);
        default: cut_wait_run(13000, 4000, $urandom_range(120, 60), trial >= 6);
      endcase
    end
    $display("cut burst waiting through an ingress clear: checked");
    $display("cuts: %0d checked, %0d ended the head burst, %0d with a cut burst waiting, %0d ended with none",
             cuts_checked, cuts_ended, cuts_waiting, cuts_closed);
    $display("cut bursts' first beats popped after 8 or more clk edges: %0d, after up to %0d", long_cut_waits,
             longest_cut_wait);
    if ((cuts_ended == 0) || (cuts_waiting == 0) || (cuts_closed == 0) || (cuts_checked == cuts_ended)) begin
      fail("the cuts did not cover every kind of dropped beats");
    end

    // Ingress reset in the hold window of a pushing edge
    checking = 1'b0;
    pointer_split_sweep(9765, 7692, 12);
    pointer_split_sweep(4002, 12998, 12);
    pointer_split_sweep(13004, 3996, 12);
    $display("pointer split: %0d stray beats in %0d of %0d phases, %0d cuts with a cut burst shown", split_strays,
             split_phases_with_strays, split_phases, split_cut_bursts);

    $display("resets: %0d, longest release to ing_ready %0.1f ns, first beat taken at the first ready edge %0d times",
             resets, longest_recovery, first_edge_accepts);
    $display("pointer jumps: %0d write, %0d read, each with the far side stopped", write_jumps, read_jumps);
    $display("%0d beats written, %0d taken, %0d dropped by resets, %0d errors", written, popped, discarded, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS * 1ps);
    $display("watchdog: bench stalled at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
