`timescale 1ns / 1ps
// Unit testbench of the quarantine: hold and replay, timeout, overflow, split and stale writes, aborts, abandons,
// LDKEY, queries
module quarantine_tb;
  import sailor_pkg::*;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int PDUS = 400;
  localparam int MAX_SLOTS = 129;

  // Outcomes of a held PDU
  localparam int REPLAY = 0;
  localparam int DROP = 1;
  localparam int SILENT = 2;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [8:0]        query_flow = '0;
  logic              flow_held;
  logic              flow_replayable;
  logic              alloc_valid = 1'b0;
  logic              alloc_ready;
  quarantine_alloc_t alloc = '0;
  logic              alloc_done;
  logic              alloc_ok;
  logic [3:0]        alloc_id;
  logic [3:0]        alloc_generation;
  logic              write_valid = 1'b0;
  logic              write_ready;
  quarantine_write_t write = '0;
  logic              write_staged;
  logic              abandon_valid = 1'b0;
  logic [8:0]        abandon_flow = '0;
  logic              timeout_valid = 1'b0;
  logic [15:0]       timeout_value = '0;
  logic              key_event_valid = 1'b0;
  logic              key_event_activate = 1'b0;
  logic [6:0]        key_event_said = '0;
  logic [3:0]        key_event_key_sequence = '0;
  logic              kt_req_valid;
  logic              kt_req_ready;
  logic [6:0]        kt_req_said;
  logic              kt_req_parity;
  logic              kt_req_rk0;
  logic              kt_rsp_valid;
  logic [127:0]      kt_rsp_last_key;
  logic [127:0]      kt_rsp_iv;
  logic [127:0]      kt_rsp_rk0;
  logic              job_valid;
  logic              job_ready;
  job_t              job;

  int key_ready_percent = 70;
  int key_latency_min = 4;
  int key_latency_max = 12;
  int sink_percent = 100;
  int sink_violations;

  quarantine dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .query_flow             (query_flow),
    .flow_held              (flow_held),
    .flow_replayable        (flow_replayable),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc                  (alloc),
    .alloc_done             (alloc_done),
    .alloc_ok               (alloc_ok),
    .alloc_id               (alloc_id),
    .alloc_generation       (alloc_generation),
    .write_valid            (write_valid),
    .write_ready            (write_ready),
    .write                  (write),
    .write_staged           (write_staged),
    .abandon_valid          (abandon_valid),
    .abandon_flow           (abandon_flow),
    .timeout_valid          (timeout_valid),
    .timeout_value          (timeout_value),
    .key_event_valid        (key_event_valid),
    .key_event_activate     (key_event_activate),
    .key_event_said         (key_event_said),
    .key_event_key_sequence (key_event_key_sequence),
    .kt_req_valid           (kt_req_valid),
    .kt_req_ready           (kt_req_ready),
    .kt_req_said            (kt_req_said),
    .kt_req_parity          (kt_req_parity),
    .kt_req_rk0             (kt_req_rk0),
    .kt_rsp_valid           (kt_rsp_valid),
    .kt_rsp_last_key        (kt_rsp_last_key),
    .kt_rsp_iv              (kt_rsp_iv),
    .kt_rsp_rk0             (kt_rsp_rk0),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job                    (job)
  );

  quarantine_key_stub u_keys (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ready_percent          (key_ready_percent),
    .latency_min            (key_latency_min),
    .latency_max            (key_latency_max),
    .key_event_valid        (key_event_valid),
    .key_event_activate     (key_event_activate),
    .key_event_said         (key_event_said),
    .key_event_key_sequence (key_event_key_sequence),
    .req_valid              (kt_req_valid),
    .req_ready              (kt_req_ready),
    .req_said               (kt_req_said),
    .req_parity             (kt_req_parity),
    .req_rk0                (kt_req_rk0),
    .rsp_valid              (kt_rsp_valid),
    .rsp_last_key           (kt_rsp_last_key),
    .rsp_iv                 (kt_rsp_iv),
    .rsp_rk0                (kt_rsp_rk0)
  );

  quarantine_sink_stub u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_percent (sink_percent),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .violations    (sink_violations)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PDUs of the run, as the parser knows them
  int           pdu_count = 0;
  int           pdu_flow [PDUS];
  int           pdu_channel [PDUS];
  int           pdu_said [PDUS];
  int           pdu_key_sequence [PDUS];
  int           pdu_sid [PDUS];
  int           pdu_length [PDUS];
  bit           pdu_key_ready [PDUS];
  int           pdu_id [PDUS];
  int           pdu_generation [PDUS];
  int           pdu_outcome [PDUS];
  int           pdu_code [PDUS];
  longint       pdu_allocated [PDUS];
  longint       pdu_completed [PDUS];
  longint       pdu_left [PDUS];
  logic [127:0] pdu_slot [PDUS][MAX_SLOTS];

  // Key state of each held PDU as the quarantine sees it: a key event reaches
  // the descriptors at the second edge after it is driven
  bit           pdu_ready_now [PDUS];
  bit           pdu_ready_at_lookup [PDUS];
  bit           event_pending = 1'b0;
  bit           event_pending_activate;
  int           event_pending_said;
  int           event_pending_sequence;

  // Held PDUs of each flow in allocation order, and the order in which PDUs left
  int           expected [512][$];
  int           left_order [$];
  int           current = -1;
  int           current_job = 0;

  // Last lookup through the key port
  int           lookup_said = -1;
  int           lookup_parity = -1;
  int           lookup_rk0 = -1;
  logic [127:0] lookup_last_key;
  logic [127:0] lookup_iv;
  logic [127:0] lookup_rk0_key;

  int           errors = 0;
  longint       cycle = 0;
  int           jobs_seen = 0;
  int           jobs_after_reset = 0;
  bit           counting_after_reset = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int full_blocks(input int length);
    return (length - 12) / 16;
  endfunction

  function automatic int residual_bytes(input int length);
    return (length - 12) % 16;
  endfunction

  function automatic int slot_count(input int length);
    return 1 + full_blocks(length) + ((residual_bytes(length) != 0) ? 1 : 0);
  endfunction

  function automatic logic [63:0] status_word(input int code, input int pdu);
    return {4'(code), 4'(pdu_key_sequence[pdu]), 7'(pdu_said[pdu]), 1'b1, 14'(pdu_sid[pdu]), 2'd0,
            11'(pdu_length[pdu]), 21'd0};
  endfunction

  // A new PDU with random slot contents, zero-padded as the parser writes them
  function automatic int new_pdu(input int flow, input int said, input int key_sequence, input int length,
                                 input bit key_ready);
    int pdu;
    int slots;
    pdu = pdu_count++;
    pdu_flow[pdu] = flow;
    pdu_channel[pdu] = $urandom_range(15, 0);
    pdu_said[pdu] = said;
    pdu_key_sequence[pdu] = key_sequence;
    pdu_sid[pdu] = $urandom_range(16383, 0);
    pdu_length[pdu] = length;
    pdu_key_ready[pdu] = key_ready;
    pdu_outcome[pdu] = REPLAY;
    pdu_code[pdu] = 0;
    pdu_id[pdu] = -1;
    pdu_completed[pdu] = -1;
    pdu_left[pdu] = -1;
    slots = slot_count(length);
    for (int slot = 0; slot < slots; slot++) begin
      pdu_slot[pdu][slot] = random_block();
    end
    pdu_slot[pdu][0][31:0] = '0;
    if (residual_bytes(length) != 0) begin
      pdu_slot[pdu][slots - 1] = pdu_slot[pdu][slots - 1] & ~({128{1'b1}} >> (8 * residual_bytes(length)));
    end
    return pdu;
  endfunction

  // Parser side: descriptor request
  task automatic allocate(input int pdu, output bit ok);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc.flow = 9'(pdu_flow[pdu]);
    alloc.channel = 4'(pdu_channel[pdu]);
    alloc.said = 7'(pdu_said[pdu]);
    alloc.key_sequence = 4'(pdu_key_sequence[pdu]);
    alloc.sid = 14'(pdu_sid[pdu]);
    alloc.length = 11'(pdu_length[pdu]);
    alloc.key_ready = pdu_key_ready[pdu];
    do begin
      @(posedge clk);
    end while (!alloc_ready);
    @(negedge clk);
    alloc_valid = 1'b0;
    alloc = '0;
    do begin
      @(posedge clk);
    end while (!alloc_done);
    ok = alloc_ok;
    if (ok) begin
      pdu_id[pdu] = alloc_id;
      pdu_generation[pdu] = alloc_generation;
      pdu_allocated[pdu] = cycle;
      pdu_ready_now[pdu] = pdu_key_ready[pdu];
      expected[pdu_flow[pdu]].push_back(pdu);
    end
  endtask

  task automatic allocate_held(input int pdu);
    bit ok;
    allocate(pdu, ok);
    if (!ok) begin
      fail($sformatf("PDU %0d of flow %03x refused with descriptors and slots free", pdu, pdu_flow[pdu]));
    end
  endtask

  task automatic allocate_refused(input int pdu);
    bit ok;
    allocate(pdu, ok);
    if (ok) begin
      fail($sformatf("PDU %0d of flow %03x granted although the quarantine is full", pdu, pdu_flow[pdu]));
    end
  endtask

  // Parser side: one slot write, an abort, or any raw write
  task automatic write_raw(input int id, input int generation, input int flow, input logic [127:0] data,
                           input int bytes, input bit last, input bit abort, input int code);
    @(negedge clk);
    write_valid = 1'b1;
    write.id = 4'(id);
    write.generation = 4'(generation);
    write.flow = 9'(flow);
    write.data = data;
    write.bytes = 5'(bytes);
    write.last = last;
    write.abort = abort;
    write.abort_code = 4'(code);
    do begin
      @(posedge clk);
    end while (!write_ready);
    @(negedge clk);
    write_valid = 1'b0;
    write = '0;
  endtask

  task automatic write_slots(input int pdu, input int from, input int count);
    int slots;
    int bytes;
    slots = slot_count(pdu_length[pdu]);
    for (int slot = from; slot < from + count; slot++) begin
      if (slot == 0) begin
        bytes = 12;
      end else if ((slot == slots - 1) && (residual_bytes(pdu_length[pdu]) != 0)) begin
        bytes = residual_bytes(pdu_length[pdu]);
      end else begin
        bytes = 16;
      end
      write_raw(pdu_id[pdu], pdu_generation[pdu], pdu_flow[pdu], pdu_slot[pdu][slot], bytes, slot == slots - 1,
                1'b0, 0);
      if (slot == slots - 1) begin
        pdu_completed[pdu] = cycle;
      end
    end
  endtask

  task automatic write_all(input int pdu);
    write_slots(pdu, 0, slot_count(pdu_length[pdu]));
  endtask

  task automatic abort(input int pdu, input int code);
    write_raw(pdu_id[pdu], pdu_generation[pdu], pdu_flow[pdu], '0, 0, 1'b0, 1'b1, code);
    pdu_completed[pdu] = cycle;
    pdu_outcome[pdu] = DROP;
    pdu_code[pdu] = code;
  endtask

  // Key table events and the timeout command
  task automatic actkey(input int said, input int key_sequence);
    @(negedge clk);
    key_event_valid = 1'b1;
    key_event_activate = 1'b1;
    key_event_said = 7'(said);
    key_event_key_sequence = 4'(key_sequence);
    @(negedge clk);
    key_event_valid = 1'b0;
  endtask

  task automatic ldkey(input int said, input int parity);
    @(negedge clk);
    key_event_valid = 1'b1;
    key_event_activate = 1'b0;
    key_event_said = 7'(said);
    key_event_key_sequence = 4'(parity);
    @(negedge clk);
    key_event_valid = 1'b0;
  endtask

  task automatic set_timeout(input int value);
    @(negedge clk);
    timeout_valid = 1'b1;
    timeout_value = 16'(value);
    @(negedge clk);
    timeout_valid = 1'b0;
  endtask

  // BIND of a flow, sent as the parser sends it once no slot write is staged
  task automatic abandon(input int flow);
    @(negedge clk);
    while (write_staged) begin
      @(negedge clk);
    end
    abandon_valid = 1'b1;
    abandon_flow = 9'(flow);
    @(negedge clk);
    abandon_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Queries, read between edges
  task automatic expect_query(input int flow, input bit held, input bit replayable, input string where);
    @(negedge clk);
    query_flow = 9'(flow);
    #1;
    if ((flow_held !== held) || (flow_replayable !== replayable)) begin
      fail($sformatf("%s: flow %03x held %b replayable %b, expected %b %b", where, flow, flow_held,
                     flow_replayable, held, replayable));
    end
  endtask

  // Waits until every held PDU has left, or fails after a bound
  task automatic drain(input int bound, input string where);
    int waited;
    waited = 0;
    while ((waited < bound) && (outstanding() != 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= bound) begin
      fail($sformatf("%s: %0d PDUs still held after %0d cycles", where, outstanding(), bound));
    end
  endtask

  // PDUs still held, the one whose jobs are leaving included
  function automatic int outstanding();
    int count;
    count = (current >= 0) ? 1 : 0;
    foreach (expected[flow]) begin
      count += expected[flow].size();
    end
    return count;
  endfunction

  task automatic expect_left_before(input int first, input int second, input string where);
    int first_at;
    int second_at;
    first_at = -1;
    second_at = -1;
    foreach (left_order[index]) begin
      if (left_order[index] == first) begin
        first_at = index;
      end
      if (left_order[index] == second) begin
        second_at = index;
      end
    end
    if ((first_at < 0) || (second_at < 0) || (first_at > second_at)) begin
      fail($sformatf("%s: PDU %0d did not leave before PDU %0d", where, first, second));
    end
  endtask

  task automatic expect_held_still(input int pdu, input string where);
    if (pdu_left[pdu] >= 0) begin
      fail($sformatf("%s: PDU %0d left, it should still be held", where, pdu));
    end
  endtask

  // ACTKEY k makes k the only valid sequence of parity k[0], LDKEY p none
  function automatic void apply_key_event(input int pdu);
    if ((pdu_key_sequence[pdu] & 1) == (event_pending_sequence & 1)) begin
      pdu_ready_now[pdu] = event_pending_activate && (pdu_key_sequence[pdu] == event_pending_sequence);
    end
  endfunction

  // Expected replay jobs, checked as the scheduler takes them
  function automatic void check_job(input job_t seen);
    int pdu;
    int slots;
    int residual;
    job_kind_e kind;
    logic [127:0] chain;
    logic [127:0] key;
    int bytes;

    if (current < 0) begin
      if (expected[seen.flow].size() == 0) begin
        fail($sformatf("replay job of flow %03x, which holds no PDU", seen.flow));
        return;
      end
      current = expected[seen.flow].pop_front();
      current_job = 0;
    end
    pdu = current;
    slots = slot_count(pdu_length[pdu]);
    residual = residual_bytes(pdu_length[pdu]);

    if ((seen.flow !== 9'(pdu_flow[pdu])) || (seen.channel !== 4'(pdu_channel[pdu])) || (seen.replay !== 1'b1)
        || (seen.tag !== 4'd0)) begin
      fail($sformatf("PDU %0d job %0d: flow %03x channel %0d replay %b tag %0d, expected %03x %0d 1 0", pdu,
                     current_job, seen.flow, seen.channel, seen.replay, seen.tag, pdu_flow[pdu],
                     pdu_channel[pdu]));
    end

    if (pdu_outcome[pdu] == SILENT) begin
      fail($sformatf("PDU %0d, abandoned, left with a job of kind %0d", pdu, seen.kind));
      finish_pdu(pdu);
      return;
    end

    if (pdu_outcome[pdu] == DROP) begin
      if ((seen.kind !== JOB_STATUS) || (seen.data !== {status_word(pdu_code[pdu], pdu), 64'd0})
          || seen.frame_first || seen.frame_last) begin
        fail($sformatf("PDU %0d: expected status %016x, got kind %0d data %032x", pdu,
                       status_word(pdu_code[pdu], pdu), seen.kind, seen.data));
      end
      finish_pdu(pdu);
      return;
    end

    if (current_job == 0) begin
      kind = JOB_CLEAR;
      bytes = 12;
    end else if ((current_job == slots - 1) && (residual != 0)) begin
      kind = JOB_RESIDUAL;
      bytes = residual;
    end else begin
      kind = JOB_BLOCK;
      bytes = 16;
    end
    chain = (current_job <= 1) ? lookup_iv : pdu_slot[pdu][current_job - 1];
    key = (kind == JOB_RESIDUAL) ? lookup_rk0_key : lookup_last_key;
    if ((current_job == 0) && !pdu_ready_at_lookup[pdu]) begin
      fail($sformatf("PDU %0d replayed although its key was not valid at the lookup", pdu));
    end
    if ((current_job == 0) && ((lookup_said != pdu_said[pdu]) || (lookup_parity != (pdu_key_sequence[pdu] & 1))
                               || (lookup_rk0 != ((residual != 0) ? 1 : 0)))) begin
      fail($sformatf("PDU %0d: lookup of SAID %0d parity %0d rk0 %0d, expected %0d %0d %0d", pdu, lookup_said,
                     lookup_parity, lookup_rk0, pdu_said[pdu], pdu_key_sequence[pdu] & 1, residual != 0));
    end

    if ((seen.kind !== kind) || (seen.data !== pdu_slot[pdu][current_job]) || (seen.bytes !== 5'(bytes))
        || (seen.frame_first !== (current_job == 0)) || (seen.frame_last !== (current_job == slots - 1))) begin
      fail($sformatf("PDU %0d job %0d: kind %0d bytes %0d first %b last %b data %032x, expected %0d %0d %b %b %032x",
                     pdu, current_job, seen.kind, seen.bytes, seen.frame_first, seen.frame_last, seen.data, kind,
                     bytes, current_job == 0, current_job == slots - 1, pdu_slot[pdu][current_job]));
    end
    if ((kind != JOB_CLEAR) && ((seen.chain !== chain) || (seen.key !== key))) begin
      fail($sformatf("PDU %0d job %0d: chain %032x key %032x, expected %032x %032x", pdu, current_job,
                     seen.chain, seen.key, chain, key));
    end
    if ((current_job == slots - 1) && (seen.status !== status_word(STATUS_OK, pdu))) begin
      fail($sformatf("PDU %0d: status template %016x, expected %016x", pdu, seen.status,
                     status_word(STATUS_OK, pdu)));
    end
    current_job++;
    if (current_job == slots) begin
      finish_pdu(pdu);
    end
  endfunction

  function automatic void finish_pdu(input int pdu);
    pdu_left[pdu] = cycle;
    left_order.push_back(pdu);
    current = -1;
    current_job = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && kt_req_valid && kt_req_ready) begin
      lookup_said = kt_req_said;
      lookup_parity = kt_req_parity;
      lookup_rk0 = kt_req_rk0;
    end
    if (rst_n && kt_rsp_valid) begin
      for (int pdu = 0; pdu < pdu_count; pdu++) begin
        pdu_ready_at_lookup[pdu] = pdu_ready_now[pdu];
      end
      lookup_last_key = kt_rsp_last_key;
      lookup_iv = kt_rsp_iv;
      lookup_rk0_key = kt_rsp_rk0;
    end
    if (event_pending) begin
      for (int pdu = 0; pdu < pdu_count; pdu++) begin
        if ((pdu_id[pdu] >= 0) && (pdu_left[pdu] < 0) && (pdu_said[pdu] == event_pending_said)) begin
          apply_key_event(pdu);
        end
      end
    end
    event_pending = rst_n && key_event_valid;
    event_pending_activate = key_event_activate;
    event_pending_said = key_event_said;
    event_pending_sequence = key_event_key_sequence;
    if (rst_n && job_valid && job_ready && counting_after_reset) begin
      jobs_after_reset++;
    end else if (rst_n && job_valid && job_ready) begin
      jobs_seen++;
      check_job(job);
    end
    if (rst_n && $isunknown({alloc_ready, write_ready, job_valid, kt_req_valid, flow_held, alloc_done})) begin
      fail("unknown value on a control output");
    end
  end

  // A descriptor that leaves with no job taken must hold an abandoned PDU, the
  // oldest held one of its flow
  int silent_leaves = 0;

  always @(posedge clk) begin
    int id;
    int pdu;
    if (rst_n && dut.leave && !(job_valid && job_ready)) begin
      id = -1;
      for (int index = 0; index < 16; index++) begin
        if (dut.engine[index]) begin
          id = index;
        end
      end
      pdu = -1;
      foreach (expected[flow]) begin
        if ((expected[flow].size() > 0) && (pdu_id[expected[flow][0]] == id)) begin
          pdu = expected[flow][0];
        end
      end
      if ((pdu < 0) || (current >= 0)) begin
        fail($sformatf("descriptor %0d left with no job, and it holds no PDU that can leave", id));
      end else if (pdu_outcome[pdu] != SILENT) begin
        fail($sformatf("PDU %0d left with no job, although it was not abandoned", pdu));
      end else begin
        void'(expected[pdu_flow[pdu]].pop_front());
        finish_pdu(pdu);
        silent_leaves++;
      end
    end
  end

  // write_staged against a staging register rebuilt from the write port: set by
  // an accepted write, kept while write_ready is low
  bit staged_model = 1'b0;
  int staged_cycles = 0;
  int staged_held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && (write_staged !== staged_model)) begin
      fail($sformatf("write_staged %b, expected %b", write_staged, staged_model));
    end
    if (rst_n && write_staged) begin
      staged_cycles++;
      if (!write_ready) begin
        staged_held_cycles++;
      end
    end
    staged_model = rst_n && ((write_valid && write_ready) || (staged_model && !write_ready));
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Tests
  int said_hold = 5;
  int said_timer = 6;
  int said_fill = 7;
  int said_other = 8;

  task automatic test_hold_and_replay();
    int first;
    int behind;
    int other;
    $display("- hold and replay after ACTKEY, with a valid PDU of the same flow behind");
    first = new_pdu(9'h011, said_hold, 2, 64, 1'b0);
    behind = new_pdu(9'h011, said_hold, 1, 1518, 1'b1);
    other = new_pdu(9'h012, said_other, 3, 100, 1'b1);
    expect_query(9'h011, 1'b0, 1'b0, "empty quarantine");
    allocate_held(first);
    expect_query(9'h011, 1'b1, 1'b0, "first PDU allocated");
    write_all(first);
    allocate_held(behind);
    write_slots(behind, 0, 40);
    expect_query(9'h011, 1'b1, 1'b0, "behind PDU half written");
    write_slots(behind, 40, slot_count(1518) - 40);
    idle(300);
    expect_query(9'h011, 1'b1, 1'b0, "both complete, key not valid");
    expect_query(9'h012, 1'b0, 1'b0, "other flow");
    expect_held_still(first, "before ACTKEY");
    expect_held_still(behind, "before ACTKEY");
    if (jobs_seen != 0) begin
      fail("jobs left before ACTKEY");
    end
    actkey(said_hold, 2);
    @(negedge clk);
    #1;
    query_flow = 9'h011;
    #1;
    if (!flow_replayable) begin
      fail("ACTKEY: flow not replayable one cycle after the key event");
    end
    drain(3000, "hold and replay");
    expect_left_before(first, behind, "hold and replay");
    expect_query(9'h011, 1'b0, 1'b0, "after replay");

    // A PDU whose key was valid at its header, alone in the quarantine, is replayable at once
    allocate_held(other);
    write_all(other);
    drain(1000, "valid PDU alone");
  endtask

  task automatic test_timeout();
    int dropped;
    int valid [2];
    int lonely;
    longint waited;
    $display("- timeout drop with valid PDUs behind, which then replay in order");
    set_timeout(3);
    dropped = new_pdu(9'h0F8, said_timer, 4, 64, 1'b0);
    valid[0] = new_pdu(9'h0F8, said_timer, 1, 64, 1'b1);
    valid[1] = new_pdu(9'h0F8, said_timer, 1, 80, 1'b1);
    lonely = new_pdu(9'h0F9, said_timer, 4, 100, 1'b0);
    pdu_outcome[dropped] = DROP;
    pdu_code[dropped] = STATUS_TIMEOUT;
    allocate_held(dropped);
    write_all(dropped);
    allocate_held(valid[0]);
    write_all(valid[0]);
    allocate_held(valid[1]);
    write_all(valid[1]);
    expect_query(9'h0F8, 1'b1, 1'b0, "waiting for the timeout");
    idle(3 * 256 - 40);
    expect_held_still(dropped, "before the timeout");
    drain(4 * 256 + 200, "timeout");
    waited = pdu_left[dropped] - pdu_allocated[dropped];
    if (waited < 3 * 256) begin
      fail($sformatf("timeout: dropped after %0d cycles, before 3 ticks", waited));
    end
    if (waited > 5 * 256) begin
      fail($sformatf("timeout: dropped after %0d cycles, too late", waited));
    end
    $display("  dropped %0d cycles after its allocation with a timeout of 3 x 256", waited);
    expect_left_before(dropped, valid[0], "timeout");
    expect_left_before(valid[0], valid[1], "timeout");

    // Timeout 0 keeps a PDU held, and a new timeout applies to its whole wait
    set_timeout(0);
    pdu_outcome[lonely] = DROP;
    pdu_code[lonely] = STATUS_TIMEOUT;
    allocate_held(lonely);
    write_all(lonely);
    idle(6 * 256);
    expect_held_still(lonely, "timeout 0");
    set_timeout(2);
    drain(100, "timeout set after the wait");
    set_timeout(1024);
  endtask

  task automatic test_overflow();
    int short_pdus [17];
    int big [7];
    int fill;
    int late;
    $display("- overflow by descriptors and by slots");
    for (int index = 0; index < 17; index++) begin
      short_pdus[index] = new_pdu(9'h070 + 9'(index % 4), said_fill, 3, 18 + index, 1'b0);
    end
    for (int index = 0; index < 16; index++) begin
      allocate_held(short_pdus[index]);
      write_all(short_pdus[index]);
    end
    allocate_refused(short_pdus[16]);
    expect_query(9'h073, 1'b1, 1'b0, "sixteen held");
    actkey(said_fill, 3);
    drain(2000, "descriptor overflow");
    for (int index = 4; index < 16; index++) begin
      expect_left_before(short_pdus[index - 4], short_pdus[index], "descriptor overflow");
    end

    // Five PDUs of 96 slots and one of 32 fill the ring exactly, across its wrap
    for (int index = 0; index < 5; index++) begin
      big[index] = new_pdu(9'h080 + 9'(index), 20 + index, 3, 1518, 1'b0);
      allocate_held(big[index]);
      write_all(big[index]);
    end
    big[5] = new_pdu(9'h085, 30, 3, 1518, 1'b0);
    allocate_refused(big[5]);
    fill = new_pdu(9'h086, 31, 3, 12 + 16 * 31, 1'b0);
    allocate_held(fill);
    write_all(fill);
    late = new_pdu(9'h087, 30, 3, 18, 1'b0);
    allocate_refused(late);

    // Descriptors behind the oldest leave, but their slots stay until the oldest has gone
    for (int index = 1; index < 5; index++) begin
      actkey(20 + index, 3);
    end
    outstanding_check(2, "replays behind the oldest");
    late = new_pdu(9'h087, 30, 3, 18, 1'b0);
    allocate_refused(late);
    actkey(20, 3);
    outstanding_check(1, "oldest PDU");

    // The oldest has gone: the 480 slots up to the last PDU are free again
    for (int index = 0; index < 5; index++) begin
      big[index] = new_pdu(9'h080 + 9'(index), 20 + index, 3, 1518, 1'b1);
      allocate_held(big[index]);
    end
    late = new_pdu(9'h087, 30, 3, 18, 1'b0);
    allocate_refused(late);
    for (int index = 0; index < 5; index++) begin
      write_all(big[index]);
    end
    actkey(31, 3);
    drain(5000, "ring after the oldest left");
  endtask

  task automatic test_split_writes();
    int split;
    int between;
    $display("- a PDU written in two bursts with another PDU between them");
    split = new_pdu(9'h120, said_other, 3, 300, 1'b1);
    between = new_pdu(9'h121, said_other, 3, 200, 1'b1);
    allocate_held(split);
    write_slots(split, 0, 7);
    allocate_held(between);
    write_all(between);
    expect_query(9'h120, 1'b1, 1'b0, "half-written PDU");
    write_slots(split, 7, slot_count(300) - 7);
    drain(2000, "split writes");
  endtask

  task automatic test_stale_write();
    int first;
    int second;
    int id;
    int generation;
    $display("- writes with a stale generation or to a free descriptor are discarded");
    ldkey(said_other, 1);
    first = new_pdu(9'h130, said_other, 3, 40, 1'b0);
    allocate_held(first);
    write_all(first);
    id = pdu_id[first];
    generation = pdu_generation[first];
    actkey(said_other, 3);
    drain(1000, "first of the stale pair");

    // The descriptor is free now: a write with its old generation changes nothing
    write_raw(id, generation, 9'h130, random_block(), 16, 1'b1, 1'b0, 0);
    ldkey(said_other, 1);
    second = new_pdu(9'h130, said_other, 3, 60, 1'b0);
    allocate_held(second);
    if (pdu_id[second] != id) begin
      $display("  note: the second PDU took descriptor %0d, not %0d", pdu_id[second], id);
    end
    write_slots(second, 0, 2);
    if (pdu_id[second] == id) begin
      write_raw(id, generation, 9'h130, random_block(), 16, 1'b1, 1'b0, 0);
      write_raw(id, generation, 9'h130, '0, 0, 1'b0, 1'b1, STATUS_SEQUENCE_GAP);
    end
    actkey(said_other, 3);
    idle(200);
    expect_held_still(second, "stale writes");
    write_slots(second, 2, slot_count(60) - 2);
    drain(1000, "stale writes");
  endtask

  task automatic test_abort();
    int cut;
    int truncated;
    int ready;
    $display("- aborted PDUs leave as their status word alone");
    cut = new_pdu(9'h140, said_other, 3, 500, 1'b0);
    truncated = new_pdu(9'h141, said_other, 3, 90, 1'b1);
    ready = new_pdu(9'h140, said_other, 3, 64, 1'b1);
    ldkey(said_other, 1);
    allocate_held(cut);
    write_slots(cut, 0, 10);
    allocate_held(truncated);
    write_slots(truncated, 0, 3);
    abort(truncated, STATUS_TRUNCATED);
    expect_query(9'h141, 1'b1, 1'b1, "aborted, leaving as a status word");
    abort(cut, STATUS_SEQUENCE_GAP);
    allocate_held(ready);
    write_all(ready);
    drain(1000, "aborts");
    expect_left_before(cut, ready, "aborts");
  endtask

  task automatic test_ldkey();
    int waiting;
    int loaded;
    $display("- LDKEY clears the key of held PDUs of its parity");
    ldkey(said_hold, 0);
    ldkey(said_hold, 1);
    actkey(said_hold, 5);
    waiting = new_pdu(9'h150, said_hold, 2, 64, 1'b0);
    loaded = new_pdu(9'h150, said_hold, 5, 64, 1'b1);
    allocate_held(waiting);
    write_all(waiting);
    allocate_held(loaded);
    write_all(loaded);
    ldkey(said_hold, 1);
    actkey(said_hold, 2);
    outstanding_check(1, "after LDKEY");
    idle(200);
    expect_held_still(loaded, "LDKEY");
    expect_query(9'h150, 1'b1, 1'b0, "key loaded again, not active");
    actkey(said_hold, 5);
    drain(1000, "after ACTKEY");
  endtask

  task automatic outstanding_check(input int count, input string where);
    int waited;
    waited = 0;
    while ((outstanding() != count) && (waited < 2000)) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding() != count) begin
      fail($sformatf("%s: %0d PDUs held, expected %0d", where, outstanding(), count));
    end
  endtask

  task automatic test_throughput();
    int long_pdu;
    int beside;
    int slots;
    longint started;
    $display("- replay rate with the scheduler always ready, alone and with slot writes beside it");
    ldkey(said_hold, 0);
    long_pdu = new_pdu(9'h160, said_hold, 6, 1518, 1'b0);
    allocate_held(long_pdu);
    write_all(long_pdu);
    actkey(said_hold, 6);
    started = cycle;
    drain(1000, "replay alone");
    slots = slot_count(1518);
    $display("  %0d slots replayed in %0d cycles from the key event", slots, pdu_left[long_pdu] - started);
    if (pdu_left[long_pdu] - started > 2 * slots + 40) begin
      fail("replay slower than two cycles a slot");
    end

    ldkey(said_hold, 0);
    long_pdu = new_pdu(9'h160, said_hold, 6, 1518, 1'b0);
    beside = new_pdu(9'h161, said_other, 3, 1518, 1'b1);
    allocate_held(long_pdu);
    write_all(long_pdu);
    allocate_held(beside);
    started = cycle;
    fork
      begin
        actkey(said_hold, 6);
      end
      begin
        idle(12);
        write_all(beside);
      end
    join
    drain(2000, "replay with writes beside");
    $display("  with the slots of another PDU written meanwhile: %0d slots in %0d cycles, the writes in %0d",
             slots, pdu_left[long_pdu] - started, pdu_completed[beside] - started);
  endtask

  task automatic test_replay_continues();
    int replayed;
    $display("- LDKEY during a replay: the PDU keeps the key of its lookup and its flow stays replayable");
    ldkey(said_hold, 1);
    replayed = new_pdu(9'h170, said_hold, 7, 1518, 1'b0);
    allocate_held(replayed);
    write_all(replayed);
    sink_percent = 20;
    actkey(said_hold, 7);
    while (current != replayed) begin
      @(posedge clk);
    end
    ldkey(said_hold, 1);
    idle(4);
    expect_query(9'h170, 1'b1, 1'b1, "LDKEY during its replay");
    drain(3000, "replay under LDKEY");
    sink_percent = 100;
  endtask

  task automatic test_lookup_recheck();
    int waiting;
    $display("- LDKEY between the engine's choice and its lookup's answer sends the PDU back to waiting");
    key_latency_min = 40;
    key_latency_max = 40;
    waiting = new_pdu(9'h171, said_hold, 9, 100, 1'b0);
    allocate_held(waiting);
    write_all(waiting);
    actkey(said_hold, 9);
    do begin
      @(posedge clk);
    end while (!(kt_req_valid && kt_req_ready));
    ldkey(said_hold, 1);
    idle(150);
    expect_held_still(waiting, "lookup answered after LDKEY");
    expect_query(9'h171, 1'b1, 1'b0, "waiting again after the recheck");
    key_latency_min = 4;
    key_latency_max = 12;
    actkey(said_hold, 9);
    drain(1000, "after the second ACTKEY");
  endtask

  task automatic test_actkey_other();
    int oldest;
    int replaced;
    $display("- ACTKEY of another sequence of the same parity makes a held PDU's key invalid");
    oldest = new_pdu(9'h172, 40, 4, 64, 1'b0);
    replaced = new_pdu(9'h172, 40, 3, 64, 1'b1);
    allocate_held(oldest);
    write_all(oldest);
    allocate_held(replaced);
    write_all(replaced);
    actkey(40, 5);
    actkey(40, 4);
    outstanding_check(1, "after ACTKEY of the other sequence");
    idle(200);
    expect_held_still(replaced, "ACTKEY of another sequence");
    actkey(40, 3);
    drain(1000, "ACTKEY of its own sequence");
  endtask

  task automatic test_timeout_order();
    int fillers [3];
    int older;
    int younger;
    $display("- two PDUs of a flow time out in their order");
    for (int index = 0; index < 3; index++) begin
      fillers[index] = new_pdu(9'h190, 41, 2, 40, 1'b0);
      allocate_held(fillers[index]);
      write_all(fillers[index]);
    end
    older = new_pdu(9'h180, 42, 2, 40, 1'b0);
    younger = new_pdu(9'h180, 42, 2, 40, 1'b0);
    pdu_outcome[older] = DROP;
    pdu_code[older] = STATUS_TIMEOUT;
    pdu_outcome[younger] = DROP;
    pdu_code[younger] = STATUS_TIMEOUT;

    // The older PDU takes a higher descriptor than the younger, in the same tick
    while (dut.u_timer.prescale != 8'd4) begin
      @(posedge clk);
    end
    allocate_held(older);
    write_all(older);
    actkey(41, 2);
    outstanding_check(1, "fillers replayed");
    allocate_held(younger);
    write_all(younger);
    if (pdu_id[younger] >= pdu_id[older]) begin
      fail($sformatf("timeout order: descriptors %0d and %0d do not test the order", pdu_id[older],
                     pdu_id[younger]));
    end
    set_timeout(1);
    drain(1000, "timeouts of one flow");
    expect_left_before(older, younger, "timeouts of one flow");
    set_timeout(1024);
  endtask

  task automatic test_arriving_timeout();
    int     arriving;
    int     filler;
    int     reused;
    int     id;
    int     generation;
    longint waited;
    $display("- a PDU still arriving leaves with TIMEOUT, though its key is valid, and its later writes are dropped");
    set_timeout(1);
    arriving = new_pdu(9'h185, 42, 2, 300, 1'b1);
    pdu_outcome[arriving] = DROP;
    pdu_code[arriving] = STATUS_TIMEOUT;
    allocate_held(arriving);
    write_slots(arriving, 0, 5);
    drain(3 * 256, "timed out while arriving");
    waited = pdu_left[arriving] - pdu_allocated[arriving];
    if ((pdu_left[arriving] >= 0) && (waited < 256)) begin
      fail($sformatf("timed out while arriving: left after %0d cycles, before one tick", waited));
    end
    id = pdu_id[arriving];
    generation = pdu_generation[arriving];

    // The rest of its slots, to the free descriptor
    for (int slot = 5; slot < slot_count(300); slot++) begin
      write_raw(id, generation, 9'h185, pdu_slot[arriving][slot], 16, slot == slot_count(300) - 1, 1'b0, 0);
    end
    set_timeout(1024);

    // Fifteen more allocations bring the descriptor back to the same generation
    for (int round = 1; round < 16; round++) begin
      filler = new_pdu(9'h186, 42, 2, 18, 1'b1);
      allocate_held(filler);
      write_all(filler);
      drain(1000, "descriptor brought round");
      if (pdu_id[filler] != id) begin
        fail($sformatf("arriving timeout: filler took descriptor %0d, not %0d", pdu_id[filler], id));
      end
    end

    // A stale write and abort of the timed-out PDU hit the same id and
    // generation, and must leave the new PDU of another flow as it is
    reused = new_pdu(9'h187, 42, 2, 60, 1'b1);
    allocate_held(reused);
    if ((pdu_id[reused] != id) || (pdu_generation[reused] != generation)) begin
      fail($sformatf("arriving timeout: descriptor %0d generation %0d, not %0d %0d, does not test the flow match",
                     pdu_id[reused], pdu_generation[reused], id, generation));
    end
    write_slots(reused, 0, 2);
    write_raw(id, generation, 9'h185, random_block(), 16, 1'b1, 1'b0, 0);
    write_raw(id, generation, 9'h185, '0, 0, 1'b0, 1'b1, STATUS_SEQUENCE_GAP);
    idle(100);
    expect_held_still(reused, "stale writes of the timed-out PDU");
    write_slots(reused, 2, slot_count(60) - 2);
    drain(1000, "reused descriptor");
  endtask

  task automatic test_abandon();
    int older;
    int arriving;
    int other;
    int fill [6];
    int late;
    $display("- BIND abandons the PDU still arriving: it leaves silently behind the older PDU of its flow");
    older = new_pdu(9'h1F0, 50, 2, 64, 1'b0);
    arriving = new_pdu(9'h1F0, 50, 2, 1518, 1'b0);
    other = new_pdu(9'h1F1, 51, 2, 18, 1'b0);
    allocate_held(older);
    write_all(older);
    allocate_held(arriving);
    write_slots(arriving, 0, 5);
    allocate_held(other);
    write_slots(other, 0, 1);
    pdu_outcome[arriving] = SILENT;
    abandon(9'h1F0);
    idle(100);
    expect_held_still(older, "abandon with an older PDU waiting for its key");
    expect_held_still(arriving, "abandon with an older PDU waiting for its key");
    expect_query(9'h1F0, 1'b1, 1'b0, "abandoned behind an older PDU");
    expect_query(9'h1F1, 1'b1, 1'b0, "other flow, still arriving");
    actkey(50, 2);
    outstanding_check(1, "after the older PDU's ACTKEY");
    expect_left_before(older, arriving, "abandon");
    expect_query(9'h1F0, 1'b0, 1'b0, "abandoned PDU gone");

    // The abandoned PDU's 96 slots are free: 510 slots fit beside the two of
    // the other flow, and no more
    for (int index = 0; index < 5; index++) begin
      fill[index] = new_pdu(9'h1F2, 51, 2, 1518, 1'b0);
      allocate_held(fill[index]);
    end
    fill[5] = new_pdu(9'h1F2, 51, 2, 12 + 16 * 29, 1'b0);
    allocate_held(fill[5]);
    late = new_pdu(9'h1F3, 51, 2, 18, 1'b0);
    allocate_refused(late);
    write_slots(other, 1, 1);
    for (int index = 0; index < 6; index++) begin
      write_all(fill[index]);
    end
    actkey(51, 2);
    drain(5000, "after the abandon");
  endtask

  task automatic test_timer_reuse();
    int old_pdu;
    int new_pdu_index;
    $display("- a descriptor reused right after its TIMEOUT drop starts its wait anew");
    set_timeout(1);
    for (int offset = 0; offset < 16; offset++) begin
      old_pdu = new_pdu(9'h1E0, 46, 2, 18, 1'b0);
      pdu_outcome[old_pdu] = DROP;
      pdu_code[old_pdu] = STATUS_TIMEOUT;
      allocate_held(old_pdu);
      write_all(old_pdu);
      drain(1000, "first PDU of the reused descriptor");
      idle(offset);
      new_pdu_index = new_pdu(9'h1E1, 46, 2, 18, 1'b0);
      allocate_held(new_pdu_index);
      write_all(new_pdu_index);
      if (pdu_id[new_pdu_index] != pdu_id[old_pdu]) begin
        fail("timer reuse: the second PDU took another descriptor");
      end
      idle(150);
      expect_held_still(new_pdu_index, $sformatf("reused descriptor, offset %0d", offset));
      pdu_outcome[new_pdu_index] = DROP;
      pdu_code[new_pdu_index] = STATUS_TIMEOUT;
      drain(1000, "second PDU of the reused descriptor");
    end
    set_timeout(1024);
  endtask

  task automatic test_reset();
    int held [4];
    int arriving [6];
    int after [6];
    $display("- core reset in mid-replay, with PDUs still arriving, clears every descriptor");
    for (int index = 0; index < 4; index++) begin
      held[index] = new_pdu(9'h1C0 + 9'(index), 43, 2, 1518, 1'b0);
      allocate_held(held[index]);
      write_all(held[index]);
    end
    for (int index = 0; index < 6; index++) begin
      arriving[index] = new_pdu(9'h1D0 + 9'(index), 45, 2, 200, 1'b0);
      allocate_held(arriving[index]);
      write_slots(arriving[index], 0, 3);
    end
    sink_percent = 30;
    actkey(43, 2);
    while (current != held[0]) begin
      @(posedge clk);
    end
    idle(7);
    @(negedge clk);
    rst_n = 1'b0;
    foreach (expected[flow]) begin
      expected[flow].delete();
    end
    current = -1;
    idle(8);
    @(negedge clk);
    rst_n = 1'b1;
    counting_after_reset = 1'b1;
    sink_percent = 100;
    idle(4);
    for (int index = 0; index < 4; index++) begin
      expect_query(9'h1C0 + 9'(index), 1'b0, 1'b0, "after reset");
    end
    for (int index = 0; index < 6; index++) begin
      expect_query(9'h1D0 + 9'(index), 1'b0, 1'b0, "after reset, PDU that was arriving");
    end
    idle(300);
    counting_after_reset = 1'b0;
    if (jobs_after_reset != 0) begin
      fail($sformatf("%0d jobs after the reset", jobs_after_reset));
    end

    // The whole ring and every descriptor are free again
    for (int index = 0; index < 5; index++) begin
      after[index] = new_pdu(9'h1C8 + 9'(index), 44, 2, 1518, 1'b0);
      allocate_held(after[index]);
      write_all(after[index]);
    end
    after[5] = new_pdu(9'h1CD, 44, 2, 12 + 16 * 31, 1'b0);
    allocate_held(after[5]);
    write_all(after[5]);

    // Descriptors not allocated since the reset take no write, among them
    // those of the PDUs cut by the reset, so the full ring keeps its contents
    for (int id = 0; id < 16; id++) begin
      if (!dut.live[id]) begin
        write_raw(id, 0, 0, random_block(), 16, 1'b0, 1'b0, 0);
        write_raw(id, 0, 0, random_block(), 16, 1'b1, 1'b0, 0);
      end
    end
    actkey(44, 2);
    drain(5000, "after reset");
  endtask

  task automatic test_stress();
    int flows [4];
    int pdu;
    bit ok;
    $display("- random writes beside replays, with the scheduler and the key port often busy");
    sink_percent = 35;
    key_ready_percent = 40;
    for (int index = 0; index < 4; index++) begin
      flows[index] = 'h1A0 + index;
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      pdu = new_pdu(flows[$urandom_range(3, 0)], said_timer, 2, $urandom_range(1518, 18), 1'($urandom_range(1, 0)));
      allocate(pdu, ok);
      if (ok) begin
        write_all(pdu);
      end else begin
        idle(200);
      end
      if ($urandom_range(3, 0) == 0) begin
        actkey(said_timer, 2);
      end
      if ($urandom_range(3, 0) == 0) begin
        ldkey(said_timer, 0);
      end
    end
    actkey(said_timer, 2);
    drain(20000, "stress");
    sink_percent = 100;
    key_ready_percent = 70;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    test_hold_and_replay();
    test_timeout();
    test_overflow();
    test_split_writes();
    test_stale_write();
    test_abort();
    test_ldkey();
    test_throughput();
    test_replay_continues();
    test_lookup_recheck();
    test_actkey_other();
    test_timeout_order();
    test_arriving_timeout();
    test_abandon();
    test_stress();
    test_timer_reuse();
    test_reset();

    idle(20);
    if (sink_violations != 0) begin
      fail($sformatf("%0d handshake violations at the job port", sink_violations));
    end
    if (outstanding() != 0) begin
      fail($sformatf("%0d PDUs never left", outstanding()));
    end
    if ((silent_leaves == 0) || (staged_held_cycles == 0)) begin
      fail($sformatf("%0d silent leaves, %0d cycles of a write staged behind a read", silent_leaves,
                     staged_held_cycles));
    end
    $display("%0d silent leaves, write staged %0d cycles, %0d of them behind a read", silent_leaves, staged_cycles,
             staged_held_cycles);
    $display("%0d PDUs, %0d replay jobs checked", pdu_count, jobs_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
