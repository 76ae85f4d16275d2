`timescale 1ns / 1ps
// Unit testbench of the parser against behavioural stand-ins of its neighbours
module parser_tb;
  import sailor_pkg::*;

  localparam realtime PERIOD = 7.692ns;
  localparam longint WATCHDOG_CYCLES = 64'd3_000_000;
  localparam int MAX_FLOW = 24;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #(PERIOD / 2);
    clk = ~clk;
  end

  // Parser ports
  logic              head_valid;
  beat_t             head;
  logic              pop;
  logic              hold_head;
  logic              fifo_cut = 1'b0;
  logic              fifo_cut_ended = 1'b0;
  logic              cut_waiting = 1'b0;
  logic              ctx_req_valid;
  logic              ctx_req_ready;
  logic              ctx_req_write;
  logic [8:0]        ctx_req_flow;
  context_t          ctx_req_data;
  context_t          ctx_req_mask;
  logic              ctx_rsp_valid;
  context_t          ctx_rsp_data;
  logic              ctx_sweep_busy;
  logic              wb_valid;
  logic [8:0]        wb_flow;
  logic [31:0]       wb_crc;
  logic [3:0]        wb_count;
  logic              kt_req_valid;
  logic              kt_req_ready;
  logic [6:0]        kt_req_said;
  logic              kt_req_parity;
  logic              kt_req_rk0;
  logic              kt_rsp_valid;
  logic [127:0]      kt_rsp_last_key;
  logic [127:0]      kt_rsp_iv;
  logic [127:0]      kt_rsp_rk0;
  logic [6:0]        kt_match_said;
  logic [3:0]        kt_match_key_sequence;
  logic              kt_match;
  logic              kt_ldkey_valid;
  logic              kt_ldkey_done;
  logic              kt_actkey_valid;
  logic [6:0]        kt_cmd_said;
  logic              kt_cmd_parity;
  logic [3:0]        kt_cmd_key_sequence;
  logic [127:0]      kt_cmd_key;
  logic [127:0]      kt_cmd_iv;
  logic [8:0]        q_query_flow;
  logic              q_flow_held;
  logic              q_flow_replayable;
  logic              q_alloc_valid;
  logic              q_alloc_ready;
  quarantine_alloc_t q_alloc;
  logic              q_alloc_done;
  logic              q_alloc_ok;
  logic [3:0]        q_alloc_id;
  logic [3:0]        q_alloc_generation;
  logic              q_write_valid;
  logic              q_write_ready;
  quarantine_write_t q_write;
  logic              q_write_staged;
  logic              q_abandon_valid;
  logic [8:0]        q_abandon_flow;
  logic              q_timeout_valid;
  logic [15:0]       q_timeout_value;
  logic              job_valid;
  logic              job_ready;
  job_t              job;

  // Stand-in settings, changed by the tests
  int                ctx_ready_percent = 80;
  int                job_ready_percent = 70;
  int                write_ready_percent = 70;
  int                egress_delay = 30;
  int                egress_delay_min = 0;
  int                key_latency_min = 3;
  int                key_latency_max = 8;
  int                gap_percent = 20;
  logic [FLOWS-1:0]  replayable = '0;
  logic [QUARANTINE_DESCRIPTORS-1:0] release_mask = '0;

  parser u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .head_valid            (head_valid),
    .head                  (head),
    .pop                   (pop),
    .hold_head             (hold_head),
    .fifo_cut              (fifo_cut),
    .fifo_cut_ended        (fifo_cut_ended),
    .cut_waiting           (cut_waiting),
    .ctx_req_valid         (ctx_req_valid),
    .ctx_req_ready         (ctx_req_ready),
    .ctx_req_write         (ctx_req_write),
    .ctx_req_flow          (ctx_req_flow),
    .ctx_req_data          (ctx_req_data),
    .ctx_req_mask          (ctx_req_mask),
    .ctx_rsp_valid         (ctx_rsp_valid),
    .ctx_rsp_data          (ctx_rsp_data),
    .ctx_sweep_busy        (ctx_sweep_busy),
    .wb_count              (wb_count),
    .kt_req_valid          (kt_req_valid),
    .kt_req_ready          (kt_req_ready),
    .kt_req_said           (kt_req_said),
    .kt_req_parity         (kt_req_parity),
    .kt_req_rk0            (kt_req_rk0),
    .kt_rsp_valid          (kt_rsp_valid),
    .kt_rsp_last_key       (kt_rsp_last_key),
    .kt_rsp_iv             (kt_rsp_iv),
    .kt_rsp_rk0            (kt_rsp_rk0),
    .kt_match_said         (kt_match_said),
    .kt_match_key_sequence (kt_match_key_sequence),
    .kt_match              (kt_match),
    .kt_ldkey_valid        (kt_ldkey_valid),
    .kt_ldkey_done         (kt_ldkey_done),
    .kt_actkey_valid       (kt_actkey_valid),
    .kt_cmd_said           (kt_cmd_said),
    .kt_cmd_parity         (kt_cmd_parity),
    .kt_cmd_key_sequence   (kt_cmd_key_sequence),
    .kt_cmd_key            (kt_cmd_key),
    .kt_cmd_iv             (kt_cmd_iv),
    .q_query_flow          (q_query_flow),
    .q_flow_held           (q_flow_held),
    .q_flow_replayable     (q_flow_replayable),
    .q_alloc_valid         (q_alloc_valid),
    .q_alloc_ready         (q_alloc_ready),
    .q_alloc               (q_alloc),
    .q_alloc_done          (q_alloc_done),
    .q_alloc_ok            (q_alloc_ok),
    .q_alloc_id            (q_alloc_id),
    .q_alloc_generation    (q_alloc_generation),
    .q_write_valid         (q_write_valid),
    .q_write_ready         (q_write_ready),
    .q_write               (q_write),
    .q_write_staged        (q_write_staged),
    .q_abandon_valid       (q_abandon_valid),
    .q_abandon_flow        (q_abandon_flow),
    .q_timeout_valid       (q_timeout_valid),
    .q_timeout_value       (q_timeout_value),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job                   (job)
  );

  parser_context_stub u_ctx_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (ctx_req_valid),
    .req_ready     (ctx_req_ready),
    .req_write     (ctx_req_write),
    .req_flow      (ctx_req_flow),
    .req_data      (ctx_req_data),
    .req_mask      (ctx_req_mask),
    .rsp_valid     (ctx_rsp_valid),
    .rsp_data      (ctx_rsp_data),
    .sweep_busy    (ctx_sweep_busy),
    .wb_valid      (wb_valid),
    .wb_flow       (wb_flow),
    .wb_crc        (wb_crc),
    .ready_percent (ctx_ready_percent)
  );

  parser_key_stub u_key_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (kt_req_valid),
    .req_ready          (kt_req_ready),
    .req_said           (kt_req_said),
    .req_parity         (kt_req_parity),
    .req_rk0            (kt_req_rk0),
    .rsp_valid          (kt_rsp_valid),
    .rsp_last_key       (kt_rsp_last_key),
    .rsp_iv             (kt_rsp_iv),
    .rsp_rk0            (kt_rsp_rk0),
    .match_said         (kt_match_said),
    .match_key_sequence (kt_match_key_sequence),
    .match              (kt_match),
    .ldkey_valid        (kt_ldkey_valid),
    .ldkey_done         (kt_ldkey_done),
    .actkey_valid       (kt_actkey_valid),
    .cmd_said           (kt_cmd_said),
    .cmd_parity         (kt_cmd_parity),
    .cmd_key_sequence   (kt_cmd_key_sequence),
    .cmd_key            (kt_cmd_key),
    .cmd_iv             (kt_cmd_iv),
    .latency_min        (key_latency_min),
    .latency_max        (key_latency_max)
  );

  parser_quarantine_stub u_quarantine (
    .clk              (clk),
    .rst_n            (rst_n),
    .query_flow       (q_query_flow),
    .flow_held        (q_flow_held),
    .flow_replayable  (q_flow_replayable),
    .alloc_valid      (q_alloc_valid),
    .alloc_ready      (q_alloc_ready),
    .alloc            (q_alloc),
    .alloc_done       (q_alloc_done),
    .alloc_ok         (q_alloc_ok),
    .alloc_id         (q_alloc_id),
    .alloc_generation (q_alloc_generation),
    .write_valid      (q_write_valid),
    .write_ready      (q_write_ready),
    .write            (q_write),
    .write_staged     (q_write_staged),
    .abandon_valid    (q_abandon_valid),
    .abandon_flow     (q_abandon_flow),
    .timeout_valid    (q_timeout_valid),
    .timeout_value    (q_timeout_value),
    .replayable       (replayable),
    .release_mask     (release_mask),
    .ready_percent    (write_ready_percent)
  );

  parser_sink_stub u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .wb_valid      (wb_valid),
    .wb_flow       (wb_flow),
    .wb_crc        (wb_crc),
    .wb_count      (wb_count),
    .ready_percent (job_ready_percent),
    .delay_min     (egress_delay_min),
    .delay_max     (egress_delay)
  );

  // Ingress stand-in: the head beat holds until it is popped, and the next beat shows
  // up at once or some cycles later. Beats are never removed from the queue; the read
  // position and the count of beats written move only at clock edges, so that the
  // parser never sees the head change inside a cycle.
  // A beat can also carry a fixed wait: it shows up that many cycles after the beat
  // before it was taken.
  beat_t ingress [$];
  int    ingress_wait [$];
  int    ingress_read;
  int    ingress_written;
  int    waited;
  logic  shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown <= 1'b0;
      ingress_read <= 0;
      ingress_written <= 0;
      waited <= 0;
    end else begin
      ingress_written <= ingress.size();
      if (pop && head_valid) begin
        ingress_read <= ingress_read + 1;
        shown <= 1'b0;
        waited <= 1;
      end else if (!shown && (ingress_read < ingress_written)) begin
        waited <= waited + 1;
        if (ingress_wait[ingress_read] > 0) begin
          shown <= (waited + 1 >= ingress_wait[ingress_read]);
        end else begin
          shown <= ($urandom_range(99) >= gap_percent);
        end
      end
    end
  end

  always_comb begin
    head_valid = shown && (ingress_read < ingress_written);
    head = (ingress_read < ingress_written) ? ingress[ingress_read] : '0;
  end

  function automatic int ingress_pending();
    return ingress.size() - ingress_read;
  endfunction

  // Formats
  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    logic [15:0] state;
    state = 16'hffff;
    foreach (bytes[index]) begin
      state = state ^ {8'h00, bytes[index]};
      for (int step = 0; step < 8; step++) begin
        state = state[0] ? ((state >> 1) ^ 16'h8408) : (state >> 1);
      end
    end
    return ~state;
  endfunction

  function automatic logic [63:0] status_short(input logic [3:0] code, input logic [6:0] said);
    return {code, 4'd0, said, 1'b0, 14'd0, 2'd0, 11'd0, 21'd0};
  endfunction

  function automatic logic [63:0] status_full(input logic [3:0] code, input logic [3:0] key_sequence,
                                              input logic [6:0] said, input logic [13:0] sid,
                                              input int length);
    return {code, key_sequence, said, 1'b0, sid, 2'd0, 11'(length), 21'd0};
  endfunction

  function automatic logic [127:0] last_round_key(input logic [127:0] key);
    return {key[63:0], key[127:64]} ^ 128'h5a5a_0f0f_3c3c_a5a5_c3c3_f0f0_9696_6969;
  endfunction

  // Model of the keys, the quarantine's occupancy and every flow's parsing state
  logic [127:0] model_key [SAIDS][2];
  logic [127:0] model_iv [SAIDS][2];
  logic         model_valid [SAIDS][2];
  logic [3:0]   model_sequence [SAIDS][2];

  logic         held_live [QUARANTINE_DESCRIPTORS];
  logic [8:0]   held_flow [QUARANTINE_DESCRIPTORS];
  logic [3:0]   held_generation [QUARANTINE_DESCRIPTORS];
  int           held_slots;

  typedef enum int {
    M_RESYNC,
    M_POINTER,
    M_HEADER,
    M_FRAME,
    M_SKIP
  } model_phase_e;

  model_phase_e m_phase [FLOWS];
  logic         m_bound [FLOWS];
  logic [6:0]   m_said [FLOWS];
  int           m_expected [FLOWS];
  int           m_skip [FLOWS];
  logic [7:0]   m_header [FLOWS][$];
  logic         m_held [FLOWS];
  logic [3:0]   m_id [FLOWS];
  logic [3:0]   m_generation [FLOWS];
  logic [3:0]   m_key_sequence [FLOWS];
  int           m_length [FLOWS];
  logic [13:0]  m_sid [FLOWS];
  int           m_received [FLOWS];
  logic [7:0]   m_clear [FLOWS][$];
  logic [7:0]   m_pending [FLOWS][$];
  logic [127:0] m_chain [FLOWS];
  int           m_blocks [FLOWS];
  logic         m_resumed [FLOWS];
  logic         m_pointer [FLOWS];
  int           m_last_flow;
  int           expected_rk0_lookups = 0;
  logic [3:0]   m_channel;
  logic [13:0]  m_segment_sid;

  // Expected outputs, in order
  typedef struct packed {
    logic [1:0]   kind;
    logic [6:0]   said;
    logic         parity;
    logic [3:0]   key_sequence;
    logic [127:0] key;
    logic [127:0] iv;
    logic [15:0]  timeout;
  } command_t;

  localparam logic [1:0] COMMAND_LDKEY = 2'd0;
  localparam logic [1:0] COMMAND_ACTKEY = 2'd1;
  localparam logic [1:0] COMMAND_TIMEOUT = 2'd2;

  job_t              expected_jobs [$];
  quarantine_write_t expected_writes [$];
  quarantine_alloc_t expected_allocs [$];
  command_t          expected_commands [$];
  int                expected_abandons [$];

  int errors = 0;
  int jobs_checked = 0;
  int writes_checked = 0;
  int segment_start_jobs = 0;
  int segment_end_jobs = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  function automatic job_t new_job(input job_kind_e kind, input int flow);
    job_t result;
    result = '0;
    result.kind = kind;
    result.flow = 9'(flow);
    result.channel = m_channel;
    return result;
  endfunction

  task automatic expect_job(input job_t expected);
    expected_jobs.push_back(expected);
  endtask

  task automatic expect_status(input int flow, input logic [63:0] word);
    job_t expected;
    expected = new_job(JOB_STATUS, flow);
    expected.data[127:64] = word;
    expect_job(expected);
  endtask

  function automatic logic [127:0] pack(input logic [7:0] bytes [$]);
    logic [127:0] result;
    result = '0;
    foreach (bytes[index]) begin
      result[127-8*index -: 8] = bytes[index];
    end
    return result;
  endfunction

  task automatic model_reset();
    for (int said = 0; said < SAIDS; said++) begin
      for (int side = 0; side < 2; side++) begin
        model_valid[said][side] = 1'b0;
        model_sequence[said][side] = '0;
      end
    end
    for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
      held_live[index] = 1'b0;
      held_generation[index] = '0;
    end
    held_slots = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      m_phase[flow] = M_HEADER;
      m_bound[flow] = 1'b0;
      m_said[flow] = '0;
      m_expected[flow] = 0;
      m_header[flow].delete();
      m_resumed[flow] = 1'b0;
      m_pointer[flow] = 1'b0;
    end
    m_last_flow = -1;
  endtask

  task automatic model_keys_initial();
    for (int said = 0; said < SAIDS; said++) begin
      for (int side = 0; side < 2; side++) begin
        model_key[said][side] = {4{8'(said), 8'(side), 16'h4b45}};
        model_iv[said][side] = {4{8'(said), 8'(side), 16'h4956}};
      end
    end
  endtask

  function automatic logic flow_held(input int flow);
    for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
      if (held_live[index] && (held_flow[index] == 9'(flow))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int slot_count(input int length);
    return 1 + (length - 12) / 16 + (((length - 12) % 16) != 0 ? 1 : 0);
  endfunction

  // Status fields of a live frame: a frame whose MAC header ended in an earlier segment
  // reports its key parity alone and a length of 0
  function automatic logic [63:0] frame_status(input int flow, input logic [3:0] code);
    if (m_resumed[flow]) begin
      return status_full(code, {3'd0, m_key_sequence[flow][0]}, m_said[flow], m_sid[flow], 0);
    end
    return status_full(code, m_key_sequence[flow], m_said[flow], m_sid[flow], m_length[flow]);
  endfunction

  // A frame ends early: a live one with a status word, a held one with an abort
  task automatic model_close(input int flow, input logic [3:0] code);
    if (m_phase[flow] == M_FRAME) begin
      if (m_held[flow]) begin
        quarantine_write_t abort;
        abort = '0;
        abort.id = m_id[flow];
        abort.generation = m_generation[flow];
        abort.flow = 9'(flow);
        abort.abort = 1'b1;
        abort.abort_code = code;
        expected_writes.push_back(abort);
      end else begin
        expect_status(flow, frame_status(flow, code));
      end
    end else begin
      expect_status(flow, status_short(code, m_said[flow]));
    end
    m_header[flow].delete();
  endtask

  // MAC header checks in order, then the frame's way: live, held or dropped
  task automatic model_mac_header(input int flow);
    logic [7:0]  bytes [$];
    logic [15:0] hcs;
    int          length_field;
    int          length;
    logic [3:0]  key_sequence;
    logic [13:0] sid;
    logic [3:0]  code;
    logic        parity;
    bytes = m_header[flow];
    m_header[flow].delete();
    hcs = crc16(bytes[0:8]);
    length_field = {bytes[2], bytes[3]};
    length = length_field - 5;
    key_sequence = bytes[5][7:4];
    sid = {bytes[6][5:0], bytes[7]};
    parity = key_sequence[0];
    code = STATUS_OK;
    if ({bytes[10], bytes[9]} != hcs) begin
      code = STATUS_HCS_ERROR;
    end else if ((bytes[0] != 8'h01) || (bytes[1] != 8'd5) || (bytes[4] != 8'h34)) begin
      code = STATUS_HEADER_ERROR;
    end else if ((length < 18) || (length > 2047)) begin
      code = STATUS_LENGTH_ERROR;
    end
    if (code != STATUS_OK) begin
      expect_status(flow, status_short(code, m_said[flow]));
      m_phase[flow] = M_RESYNC;
      return;
    end
    if (bytes[5][3:0] != 4'd1) begin
      code = STATUS_VERSION_ERROR;
    end else if (sid != m_segment_sid) begin
      code = STATUS_SID_ERROR;
    end else if (!bytes[6][7]) begin
      code = STATUS_NOT_ENCRYPTED;
    end
    if (code != STATUS_OK) begin
      expect_status(flow, status_full(code, key_sequence, m_said[flow], sid, length));
      m_phase[flow] = M_SKIP;
      m_skip[flow] = length;
      return;
    end

    m_key_sequence[flow] = key_sequence;
    m_length[flow] = length;
    m_sid[flow] = sid;
    m_received[flow] = 0;
    m_clear[flow].delete();
    m_pending[flow].delete();
    m_blocks[flow] = 0;
    m_resumed[flow] = 1'b0;
    m_held[flow] = 1'b0;
    if (!model_valid[m_said[flow]][parity] || (model_sequence[m_said[flow]][parity] != key_sequence)
        || flow_held(flow)) begin
      quarantine_alloc_t request;
      int                free_index;
      request.flow = 9'(flow);
      request.channel = m_channel;
      request.said = m_said[flow];
      request.key_sequence = key_sequence;
      request.sid = sid;
      request.length = 11'(length);
      request.key_ready = model_valid[m_said[flow]][parity] && (model_sequence[m_said[flow]][parity] == key_sequence);
      expected_allocs.push_back(request);
      free_index = -1;
      for (int index = QUARANTINE_DESCRIPTORS - 1; index >= 0; index--) begin
        if (!held_live[index]) begin
          free_index = index;
        end
      end
      if ((free_index < 0) || (held_slots + slot_count(length) > QUARANTINE_SLOTS)) begin
        expect_status(flow, status_full(STATUS_OVERFLOW, key_sequence, m_said[flow], sid, length));
        m_phase[flow] = M_SKIP;
        m_skip[flow] = length;
        return;
      end
      held_live[free_index] = 1'b1;
      held_flow[free_index] = 9'(flow);
      held_generation[free_index] = held_generation[free_index] + 4'd1;
      held_slots = held_slots + slot_count(length);
      m_held[flow] = 1'b1;
      m_id[flow] = 4'(free_index);
      m_generation[flow] = held_generation[free_index];
    end
    if (!m_held[flow] && (((length - 12) % 16) != 0)) begin
      expected_rk0_lookups++;
    end
    m_phase[flow] = M_FRAME;
  endtask

  // One byte of a frame
  task automatic model_frame_byte(input int flow, input logic [7:0] value);
    logic [6:0] said;
    logic       parity;
    logic       final_byte;
    said = m_said[flow];
    parity = m_key_sequence[flow][0];
    m_received[flow]++;
    final_byte = (m_received[flow] == m_length[flow]);
    if (m_clear[flow].size() < 12) begin
      m_clear[flow].push_back(value);
      if (m_clear[flow].size() == 12) begin
        if (m_held[flow]) begin
          quarantine_write_t slot;
          slot = '0;
          slot.id = m_id[flow];
          slot.generation = m_generation[flow];
          slot.flow = 9'(flow);
          slot.data = pack(m_clear[flow]);
          slot.bytes = 5'd12;
          expected_writes.push_back(slot);
        end else begin
          job_t clear;
          clear = new_job(JOB_CLEAR, flow);
          clear.data = pack(m_clear[flow]);
          clear.bytes = 5'd12;
          clear.frame_first = 1'b1;
          expect_job(clear);
        end
      end
    end else begin
      m_pending[flow].push_back(value);
      if ((m_pending[flow].size() == 16) || final_byte) begin
        if (m_held[flow]) begin
          quarantine_write_t slot;
          slot = '0;
          slot.id = m_id[flow];
          slot.generation = m_generation[flow];
          slot.flow = 9'(flow);
          slot.data = pack(m_pending[flow]);
          slot.bytes = 5'(m_pending[flow].size());
          slot.last = final_byte;
          expected_writes.push_back(slot);
        end else begin
          job_t block;
          logic [127:0] chain;
          chain = (m_blocks[flow] == 0) ? model_iv[said][parity] : m_chain[flow];
          if (m_pending[flow].size() == 16) begin
            block = new_job(JOB_BLOCK, flow);
            block.key = last_round_key(model_key[said][parity]);
            m_chain[flow] = pack(m_pending[flow]);
            m_blocks[flow]++;
          end else begin
            block = new_job(JOB_RESIDUAL, flow);
            block.key = model_key[said][parity];
          end
          block.data = pack(m_pending[flow]);
          block.chain = chain;
          block.bytes = 5'(m_pending[flow].size());
          block.frame_last = final_byte;
          if (final_byte) begin
            block.status = frame_status(flow, STATUS_OK);
          end
          expect_job(block);
        end
        m_pending[flow].delete();
      end
    end
    if (final_byte) begin
      m_phase[flow] = M_HEADER;
    end
  endtask

  task automatic model_byte(input int flow, input logic [7:0] value);
    case (m_phase[flow])
      M_POINTER, M_SKIP: begin
        m_skip[flow]--;
        if (m_skip[flow] == 0) begin
          m_phase[flow] = M_HEADER;
        end
      end
      M_HEADER: begin
        m_pointer[flow] = 1'b0;
        m_header[flow].push_back(value);
        if (m_header[flow].size() == 11) begin
          model_mac_header(flow);
        end
      end
      M_FRAME: begin
        model_frame_byte(flow, value);
      end
      default: begin
      end
    endcase
  endtask

  // Configuration packet: the command's effect and its reply
  task automatic model_config(input beat_t beats [$]);
    logic [31:0] instruction;
    logic [31:0] segment;
    logic [3:0]  opcode;
    logic        success;
    logic        short;
    job_t        reply;
    command_t    command;
    instruction = beats[0].data[63:32];
    segment = beats[0].data[31:0];
    opcode = instruction[31:28];
    short = (beats[0].bytes != 4'd8);
    success = 1'b0;
    command = '0;
    m_last_flow = -1;
    case (opcode)
      OPCODE_LDKEY: begin
        for (int index = 1; (index < 5) && (index < beats.size()); index++) begin
          short = short || (beats[index].bytes != 4'd8);
        end
        success = !instruction[19] && (segment[31:28] == 4'b1100) && (segment[26:24] == 3'b111)
               && (segment[15:0] == 16'd32) && (beats.size() >= 5) && !short;
        if (success) begin
          command.kind = COMMAND_LDKEY;
          command.said = instruction[27:21];
          command.parity = instruction[20];
          command.key = {beats[1].data, beats[2].data};
          command.iv = {beats[3].data, beats[4].data};
          expected_commands.push_back(command);
          model_key[command.said][command.parity] = command.key;
          model_iv[command.said][command.parity] = command.iv;
          model_valid[command.said][command.parity] = 1'b0;
        end
      end
      OPCODE_ACTKEY: begin
        success = !short;
        if (success) begin
          command.kind = COMMAND_ACTKEY;
          command.said = instruction[27:21];
          command.key_sequence = instruction[20:17];
          expected_commands.push_back(command);
          model_valid[command.said][command.key_sequence[0]] = 1'b1;
          model_sequence[command.said][command.key_sequence[0]] = command.key_sequence;
        end
      end
      OPCODE_BIND: begin
        success = !short;
        if (success) begin
          int flow;
          flow = instruction[27:19];
          m_bound[flow] = instruction[11];
          m_said[flow] = instruction[18:12];
          m_phase[flow] = M_RESYNC;
          m_header[flow].delete();
          expected_abandons.push_back(flow);
        end
      end
      OPCODE_TIMEOUT: begin
        success = !short;
        if (success) begin
          command.kind = COMMAND_TIMEOUT;
          command.timeout = instruction[15:0];
          expected_commands.push_back(command);
        end
      end
      default: begin
      end
    endcase
    m_channel = beats[0].channel;
    reply = new_job(JOB_REPLY, beats[0].flow);
    reply.data[127:64] = {success ? REPLY_SUCCESS : REPLY_FAILURE, opcode, instruction[27:0], 28'd0};
    expect_job(reply);
  endtask

  // A data burst: segment header checks, the sequence rule, then the payload
  task automatic model_burst(input beat_t beats [$], input logic cut);
    int          flow;
    logic [63:0] word;
    logic [7:0]  header_bytes [$];
    logic        read;
    int          number;
    if (beats[0].cfg) begin
      if (!cut) begin
        model_config(beats);
      end
      return;
    end
    flow = beats[0].flow;
    m_channel = beats[0].channel;
    word = beats[0].data;
    for (int index = 0; index < 6; index++) begin
      header_bytes.push_back(word[63-8*index -: 8]);
    end
    if ((beats[0].bytes != 4'd8) || ({word[7:0], word[15:8]} != crc16(header_bytes))) begin
      expect_status(flow, status_short(STATUS_SEGMENT_ERROR, 7'd0));
      return;
    end
    read = (m_last_flow != flow);
    m_last_flow = flow;
    if (!m_bound[flow]) begin
      expect_status(flow, status_short(STATUS_UNBOUND, 7'd0));
      return;
    end
    if ((m_phase[flow] == M_FRAME) && !m_held[flow]) begin
      m_resumed[flow] = 1'b1;
      if (read && (((m_length[flow] - 12) % 16) != 0)) begin
        expected_rk0_lookups++;
      end
    end
    number = word[47:35];
    m_segment_sid = word[29:16];
    if ((m_phase[flow] != M_RESYNC) && (number != m_expected[flow])) begin
      model_close(flow, STATUS_SEQUENCE_GAP);
      m_phase[flow] = M_RESYNC;
    end
    m_expected[flow] = (number + 1) % 8192;
    if ((m_phase[flow] == M_RESYNC) && word[63]) begin
      m_skip[flow] = word[61:48];
      m_phase[flow] = (m_skip[flow] == 0) ? M_HEADER : M_POINTER;
      m_pointer[flow] = 1'b1;
      m_header[flow].delete();
    end
    for (int index = 1; index < beats.size(); index++) begin
      for (int position = 0; position < beats[index].bytes; position++) begin
        if (m_phase[flow] != M_RESYNC) begin
          model_byte(flow, beats[index].data[63-8*position -: 8]);
        end
      end
    end
    if (cut) begin
      model_close(flow, STATUS_TRUNCATED);
      m_phase[flow] = M_RESYNC;
    end else if (m_pointer[flow]) begin
      m_phase[flow] = M_RESYNC;
    end
    m_pointer[flow] = 1'b0;
  endtask

  // Monitors: every job, slot write, descriptor request and command against the model
  // Monitors: every job, slot write, descriptor request and command against the model
  always @(posedge clk) begin
    if (rst_n && job_valid && job_ready) begin
      if (job.kind == JOB_SEGMENT_START) begin
        segment_start_jobs++;
      end else if (job.kind == JOB_SEGMENT_END) begin
        segment_end_jobs++;
      end else if (expected_jobs.size() == 0) begin
        fail($sformatf("job %s of flow %0d not expected", job.kind.name(), job.flow));
      end else begin
        job_t expected;
        expected = expected_jobs.pop_front();
        jobs_checked++;
        if (job != expected) begin
          fail($sformatf("job %s flow %0d: data %h chain %h key %h bytes %0d first %b last %b status %h, expected %s flow %0d: data %h chain %h key %h bytes %0d first %b last %b status %h",
                         job.kind.name(), job.flow, job.data, job.chain, job.key, job.bytes, job.frame_first,
                         job.frame_last, job.status, expected.kind.name(), expected.flow, expected.data,
                         expected.chain, expected.key, expected.bytes, expected.frame_first,
                         expected.frame_last, expected.status));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && q_write_valid && q_write_ready) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("slot write to descriptor %0d not expected", q_write.id));
      end else begin
        quarantine_write_t expected;
        expected = expected_writes.pop_front();
        writes_checked++;
        if (q_write != expected) begin
          fail($sformatf("slot write %h, expected %h", q_write, expected));
        end
      end
    end
    if (rst_n && q_alloc_valid && q_alloc_ready) begin
      if (expected_allocs.size() == 0) begin
        fail("descriptor request not expected");
      end else begin
        quarantine_alloc_t expected;
        expected = expected_allocs.pop_front();
        if (q_alloc != expected) begin
          fail($sformatf("descriptor request %h, expected %h", q_alloc, expected));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && (kt_ldkey_valid || kt_actkey_valid || q_timeout_valid)) begin
      command_t seen;
      seen = '0;
      if (kt_ldkey_valid) begin
        seen.kind = COMMAND_LDKEY;
        seen.said = kt_cmd_said;
        seen.parity = kt_cmd_parity;
        seen.key = kt_cmd_key;
        seen.iv = kt_cmd_iv;
      end else if (kt_actkey_valid) begin
        seen.kind = COMMAND_ACTKEY;
        seen.said = kt_cmd_said;
        seen.key_sequence = kt_cmd_key_sequence;
      end else begin
        seen.kind = COMMAND_TIMEOUT;
        seen.timeout = q_timeout_value;
      end
      if ((kt_ldkey_valid + kt_actkey_valid + q_timeout_valid) != 2'd1) begin
        fail("two commands in one cycle");
      end
      if (expected_commands.size() == 0) begin
        fail("command not expected");
      end else if (expected_commands.pop_front() != seen) begin
        fail($sformatf("command %h not as expected", seen));
      end
    end
  end

  // BIND abandons the flow's PDU still arriving, once no slot write is on its way
  always @(posedge clk) begin
    if (rst_n && q_abandon_valid) begin
      if (expected_abandons.size() == 0) begin
        fail($sformatf("abandon of flow %0d not expected", q_abandon_flow));
      end else if (int'(q_abandon_flow) != expected_abandons.pop_front()) begin
        fail($sformatf("abandon of flow %0d, not of the bound flow", q_abandon_flow));
      end
      if (q_write_valid || q_write_staged) begin
        fail("abandon with a slot write still on its way");
      end
    end
  end

  // Handshakes hold their request until it is taken
  job_t              last_job;
  logic              last_job_waiting = 1'b0;
  quarantine_write_t last_write;
  logic              last_write_waiting = 1'b0;
  logic [8:0]        last_ctx_flow;
  logic              last_ctx_write;
  logic              last_ctx_waiting = 1'b0;
  logic [7:0]        last_key_request;
  logic              last_key_waiting = 1'b0;
  int                outstanding_peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_job_waiting && (!job_valid || (job != last_job))) begin
        fail("job changed jobs_before it was taken");
      end
      if (last_write_waiting && (!q_write_valid || (q_write != last_write))) begin
        fail("slot write changed jobs_before it was taken");
      end
      if (last_ctx_waiting && (!ctx_req_valid || (ctx_req_flow != last_ctx_flow) || (ctx_req_write != last_ctx_write))) begin
        fail("context request changed jobs_before it was taken");
      end
      if (last_key_waiting && (!kt_req_valid || ({kt_req_said, kt_req_parity} != last_key_request))) begin
        fail("key lookup changed jobs_before it was taken");
      end
      if (pop && !head_valid) begin
        fail("pop without a head beat");
      end
      if (ctx_req_valid && ctx_req_ready && ctx_req_write) begin
        context_t bind_word;
        bind_word = '0;
        bind_word.phase = PHASE_RESYNC;
        bind_word.said = ctx_req_data.said;
        bind_word.bound = ctx_req_data.bound;
        if ((ctx_req_mask != '1) || (ctx_req_data != bind_word)) begin
          context_t writeback_mask;
          writeback_mask = '1;
          writeback_mask.crc = '0;
          if (ctx_req_mask != writeback_mask) begin
            fail("a context write-back that is no BIND writes the CRC field or misses a field of the parser");
          end
        end
      end
      if (4'(segment_end_jobs - int'(wb_count)) > 4'd7) begin
        fail("more than 7 segment ends outstanding");
      end
      if (int'(4'(segment_end_jobs - int'(wb_count))) > outstanding_peak) begin
        outstanding_peak = int'(4'(segment_end_jobs - int'(wb_count)));
      end
    end
    last_job = job;
    last_job_waiting = job_valid && !job_ready;
    last_write = q_write;
    last_write_waiting = q_write_valid && !q_write_ready;
    last_ctx_flow = ctx_req_flow;
    last_ctx_write = ctx_req_write;
    last_ctx_waiting = ctx_req_valid && !ctx_req_ready;
    last_key_request = {kt_req_said, kt_req_parity};
    last_key_waiting = kt_req_valid && !kt_req_ready;
  end

  // A segment of the flow whose segment just ended goes on without a context read
  int   last_context_flow = -1;
  int   reads_skipped = 0;

  always @(posedge clk) begin
    if (rst_n && ctx_req_valid && ctx_req_ready) begin
      if (!ctx_req_write && (int'(ctx_req_flow) == last_context_flow)) begin
        fail($sformatf("context read for flow %0d right after its own segment", ctx_req_flow));
      end
      last_context_flow = int'(ctx_req_flow);
    end
    if (rst_n && ((u_dut.control == u_dut.CONFIG) || (u_dut.control == u_dut.COMMAND))) begin
      last_context_flow = -1;
    end
    if (rst_n && (u_dut.control == u_dut.START) && (u_dut.control_next == u_dut.START_CHECK)) begin
      reads_skipped++;
    end
  end

  // Lookups that ask for round key 0
  int rk0_lookups = 0;

  always @(posedge clk) begin
    if (rst_n && kt_req_valid && kt_req_ready && kt_req_rk0) begin
      rk0_lookups++;
    end
  end

  // Beats that took more than one cycle. Only the ends of a header, of the clear bytes,
  // of a pointer or skip run and of a PDU (with the block before it) may split a beat,
  // so there are at most four such cycles for each MAC header and segment.
  int split_cycles = 0;
  int headers_seen = 0;
  int segments_seen = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.step && !pop) begin
      split_cycles++;
    end
    if (rst_n && (u_dut.control == u_dut.CHECK)) begin
      headers_seen++;
    end
    if (rst_n && head_valid && head.first && pop) begin
      segments_seen++;
    end
  end

  // Cycles in which the parser had a payload beat and took no byte of it
  int stalls = 0;

  always @(posedge clk) begin
    if (rst_n && (u_dut.control == u_dut.PAYLOAD) && head_valid && !head.first && !u_dut.step) begin
      stalls++;
    end
  end

  // Stream builder: each flow's bytes with the positions where MAC headers start
  logic [7:0]  stream [FLOWS][$];
  longint      stream_base [FLOWS];
  longint      header_starts [FLOWS][$];
  int          next_sequence [FLOWS];
  logic [13:0] flow_sid [FLOWS];
  logic [3:0]  flow_channel [FLOWS];

  typedef enum int {
    GOOD,
    BAD_HCS,
    BAD_FC,
    BAD_PARM,
    BAD_EH,
    SHORT_LENGTH,
    LONG_LENGTH,
    BAD_VERSION,
    BAD_SID,
    NOT_ENCRYPTED
  } fault_e;

  task automatic add_pdu(input int flow, input int length, input logic [3:0] key_sequence, input fault_e fault);
    logic [7:0]  header [$];
    logic [15:0] hcs;
    logic [13:0] sid;
    int          field;
    sid = (fault == BAD_SID) ? flow_sid[flow] ^ 14'h0040 : flow_sid[flow];
    field = length + 5;
    if (fault == SHORT_LENGTH) begin
      field = 17 + 5;
    end else if (fault == LONG_LENGTH) begin
      field = 2048 + 5;
    end
    header.push_back((fault == BAD_FC) ? 8'h03 : 8'h01);
    header.push_back((fault == BAD_PARM) ? 8'd4 : 8'd5);
    header.push_back(8'(field >> 8));
    header.push_back(8'(field));
    header.push_back((fault == BAD_EH) ? 8'h35 : 8'h34);
    header.push_back({key_sequence, (fault == BAD_VERSION) ? 4'd2 : 4'd1});
    header.push_back({(fault != NOT_ENCRYPTED), 1'($urandom), sid[13:8]});
    header.push_back(sid[7:0]);
    header.push_back(8'($urandom));
    hcs = crc16(header);
    if (fault == BAD_HCS) begin
      hcs = hcs ^ 16'h0100;
    end
    header.push_back(hcs[7:0]);
    header.push_back(hcs[15:8]);
    header_starts[flow].push_back(stream_base[flow] + stream[flow].size());
    foreach (header[index]) begin
      stream[flow].push_back(header[index]);
    end
    if ((fault == SHORT_LENGTH) || (fault == LONG_LENGTH)) begin
      length = 20;
    end
    for (int index = 0; index < length; index++) begin
      stream[flow].push_back(8'($urandom));
    end
  endtask

  task automatic add_junk(input int flow, input int count);
    for (int index = 0; index < count; index++) begin
      stream[flow].push_back(8'($urandom));
    end
  endtask

  // Segment options
  localparam int OPTION_CUT = 1;
  localparam int OPTION_OPEN = 2;
  localparam int OPTION_BAD_HCS = 4;
  localparam int OPTION_SHORT = 8;
  localparam int OPTION_NO_POINTER = 16;
  localparam int OPTION_GAP = 32;
  localparam int OPTION_FAR_POINTER = 64;
  localparam int OPTION_END_POINTER = 128;

  int pace_beats = 0;
  int pace_header = 0;

  task automatic push_burst(input beat_t beats [$], input logic cut);
    model_burst(beats, cut);
    foreach (beats[index]) begin
      ingress.push_back(beats[index]);
      ingress_wait.push_back((index == 1) ? pace_header : pace_beats);
    end
  endtask

  task automatic send_segment(input int flow, input int payload, input int options);
    beat_t       beats [$];
    beat_t       beat;
    logic [63:0] word;
    logic [7:0]  bytes [$];
    logic [15:0] hcs;
    logic        pfi;
    longint      pointer;
    int          count;
    count = (payload < stream[flow].size()) ? payload : stream[flow].size();
    pfi = 1'b0;
    pointer = 0;
    for (int index = 0; index < header_starts[flow].size(); index++) begin
      if (!pfi && (header_starts[flow][index] >= stream_base[flow])
          && (header_starts[flow][index] < stream_base[flow] + count)) begin
        pfi = 1'b1;
        pointer = header_starts[flow][index] - stream_base[flow];
      end
    end
    if (options & OPTION_NO_POINTER) begin
      pfi = 1'b0;
    end
    if (options & (OPTION_FAR_POINTER | OPTION_END_POINTER)) begin
      pfi = 1'b1;
      pointer = (options & OPTION_FAR_POINTER) ? count + 3 : count;
    end
    if (options & OPTION_GAP) begin
      next_sequence[flow] = (next_sequence[flow] + 1 + $urandom_range(100)) % 8192;
    end
    word = {pfi, 1'b0, 14'(pointer), 13'(next_sequence[flow]), 5'd0, flow_sid[flow], 16'd0};
    next_sequence[flow] = (next_sequence[flow] + 1) % 8192;
    for (int index = 0; index < 6; index++) begin
      bytes.push_back(word[63-8*index -: 8]);
    end
    hcs = crc16(bytes);
    if (options & OPTION_BAD_HCS) begin
      hcs = hcs ^ 16'h0001;
    end
    word[15:0] = {hcs[7:0], hcs[15:8]};
    beat = '0;
    beat.data = word;
    beat.first = 1'b1;
    beat.bytes = (options & OPTION_SHORT) ? 4'd5 : 4'd8;
    beat.channel = flow_channel[flow];
    beat.flow = 9'(flow);
    beats.push_back(beat);
    for (int position = 0; position < count; position += 8) begin
      beat = '0;
      beat.bytes = 4'((count - position < 8) ? count - position : 8);
      for (int index = 0; index < beat.bytes; index++) begin
        beat.data[63-8*index -: 8] = stream[flow].pop_front();
      end
      beat.channel = flow_channel[flow];
      beat.flow = 9'(flow);
      beats.push_back(beat);
    end
    stream_base[flow] += count;
    while ((header_starts[flow].size() > 0) && (header_starts[flow][0] < stream_base[flow])) begin
      void'(header_starts[flow].pop_front());
    end
    if (!(options & (OPTION_CUT | OPTION_OPEN))) begin
      beats[beats.size()-1].last = 1'b1;
    end
    push_burst(beats, (options & OPTION_CUT) != 0);
  endtask

  task automatic send_command(input logic [63:0] words [$], input logic [3:0] bytes [$], input logic cut);
    beat_t beats [$];
    beat_t beat;
    foreach (words[index]) begin
      beat = '0;
      beat.data = words[index];
      beat.bytes = bytes[index];
      beat.first = (index == 0);
      beat.last = !cut && (index == words.size() - 1);
      beat.cfg = 1'b1;
      beat.channel = 4'hf;
      beat.flow = 9'h1ff;
      beats.push_back(beat);
    end
    push_burst(beats, cut);
  endtask

  task automatic command(input logic [63:0] word);
    logic [63:0] words [$];
    logic [3:0]  bytes [$];
    words.push_back(word);
    bytes.push_back(4'd8);
    send_command(words, bytes, 1'b0);
  endtask

  task automatic bind_flow(input int flow, input logic [6:0] said, input logic bound);
    command({4'b1001, 9'(flow), said, bound, 11'd0, 32'd0});
  endtask

  task automatic activate(input logic [6:0] said, input logic [3:0] key_sequence);
    command({4'b0111, said, key_sequence, 17'd0, 32'd0});
  endtask

  task automatic load_key(input logic [6:0] said, input logic parity, input logic [127:0] key,
                          input logic [127:0] iv);
    logic [63:0] words [$];
    logic [3:0]  bytes [$];
    words = '{{4'b0100, said, parity, 1'b0, 19'd0, 32'hc700_0020}, key[127:64], key[63:0], iv[127:64], iv[63:0]};
    bytes = '{4'd8, 4'd8, 4'd8, 4'd8, 4'd8};
    send_command(words, bytes, 1'b0);
  endtask

  // Waits until the parser and the stand-ins have nothing left to do
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if ((ingress_pending() == 0) && !job_valid && !q_write_valid && !q_alloc_valid && !kt_req_valid
          && (u_egress.queue.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Cuts the burst in progress once its beats are taken, as an ingress reset does
  task automatic cut_burst();
    while (ingress_pending() != 0) begin
      @(posedge clk);
    end
    repeat ($urandom_range(12, 1)) @(posedge clk);
    fifo_cut <= 1'b1;
    @(posedge clk);
    fifo_cut <= 1'b0;
  endtask

  // Frees every held PDU but those still arriving, as if they had been replayed
  task automatic release_quarantine();
    logic [QUARANTINE_DESCRIPTORS-1:0] mask;
    drain();
    mask = '1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if ((m_phase[flow] == M_FRAME) && m_held[flow]) begin
        mask[m_id[flow]] = 1'b0;
      end
    end
    release_mask <= mask;
    @(posedge clk);
    release_mask <= '0;
    held_slots = 0;
    for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
      if (mask[index]) begin
        held_live[index] = 1'b0;
      end else if (held_live[index]) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          if ((m_phase[flow] == M_FRAME) && m_held[flow] && (m_id[flow] == 4'(index))) begin
            held_slots = held_slots + slot_count(m_length[flow]);
          end
        end
      end
    end
  endtask

  task automatic check_drained(input string name);
    drain();
    if (expected_jobs.size() != 0) begin
      fail($sformatf("%s: %0d jobs missing, next %s of flow %0d", name, expected_jobs.size(),
                     expected_jobs[0].kind.name(), expected_jobs[0].flow));
      expected_jobs.delete();
    end
    if (expected_writes.size() != 0) begin
      fail($sformatf("%s: %0d slot writes missing", name, expected_writes.size()));
      expected_writes.delete();
    end
    if (expected_allocs.size() != 0) begin
      fail($sformatf("%s: %0d descriptor requests missing", name, expected_allocs.size()));
      expected_allocs.delete();
    end
    if (expected_commands.size() != 0) begin
      fail($sformatf("%s: %0d commands missing", name, expected_commands.size()));
      expected_commands.delete();
    end
    if (expected_abandons.size() != 0) begin
      fail($sformatf("%s: %0d abandons missing", name, expected_abandons.size()));
      expected_abandons.delete();
    end
    $display("- %s: %0d jobs and %0d slot writes checked so far, %0d errors", name, jobs_checked,
             writes_checked, errors);
  endtask

  // Key sequences: parity 0 is activated with 2, parity 1 with 5, on SAIDs 1 to 4
  function automatic logic [3:0] good_sequence(input logic parity);
    return parity ? 4'd5 : 4'd2;
  endfunction

  function automatic logic [6:0] flow_said(input int flow);
    return 7'((flow % 4) + 1);
  endfunction

  task automatic test_config();
    logic [63:0] words [$];
    logic [3:0]  bytes [$];
    load_key(7'd3, 1'b1, 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff, 128'hf0e1_d2c3_b4a5_9687_7869_5a4b_3c2d_1e0f);
    activate(7'd3, 4'd5);
    command({4'b1010, 12'd0, 16'd8, 32'd0});
    for (int opcode = 0; opcode < 16; opcode++) begin
      if ((opcode != 4) && (opcode != 7) && (opcode != 9) && (opcode != 10)) begin
        command({4'(opcode), 28'h5a5_a5a5, 32'd0});
      end
    end

    // LDKEY with cipher 1, a wrong key segment header, too few beats and a short beat
    words = '{{4'b0100, 7'd3, 1'b0, 1'b1, 19'd0, 32'hc700_0020}, 64'd1, 64'd2, 64'd3, 64'd4};
    bytes = '{4'd8, 4'd8, 4'd8, 4'd8, 4'd8};
    send_command(words, bytes, 1'b0);
    foreach (words[index]) begin
      words[index] = 64'(index + 16);
    end
    for (int variant = 0; variant < 5; variant++) begin
      logic [31:0] segment;
      segment = 32'hc700_0020;
      case (variant)
        0: segment[31:28] = 4'b1101;
        1: segment[26] = 1'b0;
        2: segment[25] = 1'b0;
        3: segment[24] = 1'b0;
        default: segment[15:0] = 16'd31;
      endcase
      words[0] = {4'b0100, 7'd3, 1'b0, 1'b0, 19'd0, segment};
      send_command(words, bytes, 1'b0);
    end
    words[0] = {4'b0100, 7'd3, 1'b0, 1'b0, 19'd0, 32'hc700_0020};
    for (int count = 1; count < 5; count++) begin
      logic [63:0] fewer [$];
      logic [3:0]  fewer_bytes [$];
      for (int index = 0; index < count; index++) begin
        fewer.push_back(words[index]);
        fewer_bytes.push_back(4'd8);
      end
      send_command(fewer, fewer_bytes, 1'b0);
    end
    bytes[3] = 4'd7;
    send_command(words, bytes, 1'b0);

    // ACTKEY with a short beat fails, extra beats are ignored
    words = '{{4'b0111, 7'd3, 4'd2, 17'd0, 32'd0}};
    bytes = '{4'd4};
    send_command(words, bytes, 1'b0);
    words = '{{4'b0111, 7'd3, 4'd2, 17'd0, 32'd0}, 64'd7, 64'd9};
    bytes = '{4'd8, 4'd8, 4'd3};
    send_command(words, bytes, 1'b0);
    words = '{{4'b0100, 7'd2, 1'b0, 1'b0, 19'd0, 32'hc700_0020}, 64'd11, 64'd12, 64'd13, 64'd14, 64'd15};
    bytes = '{4'd8, 4'd8, 4'd8, 4'd8, 4'd8, 4'd2};
    send_command(words, bytes, 1'b0);
    check_drained("configuration commands");
  endtask

  task automatic setup_flows();
    for (int flow = 1; flow < MAX_FLOW; flow++) begin
      bind_flow(flow, flow_said(flow), 1'b1);
    end
    for (int said = 1; said <= 4; said++) begin
      activate(7'(said), 4'd2);
      activate(7'(said), 4'd5);
    end
    check_drained("binding and activation");
  endtask

  // Frames split into two segments at every byte, with and without a context read
  task automatic test_cut_positions();
    int lengths [3] = '{64, 27, 61};
    for (int choice = 0; choice < 3; choice++) begin
      int length;
      length = lengths[choice];
      for (int cut = 1; cut < length + 11; cut++) begin
        for (int variant = 0; variant < 2; variant++) begin
          logic parity;
          parity = 1'($urandom);
          add_pdu(2, length, good_sequence(parity), GOOD);
          send_segment(2, cut, 0);
          if (variant == 0) begin
            add_pdu(3, 30, good_sequence(!parity), GOOD);
            send_segment(3, 41, 0);
          end
          send_segment(2, length + 11 - cut, 0);
        end
      end
      check_drained($sformatf("frames of %0d bytes split at every byte", length));
    end
  endtask

  task automatic test_errors();
    fault_e resync_faults [6] = '{BAD_HCS, BAD_FC, BAD_PARM, BAD_EH, SHORT_LENGTH, LONG_LENGTH};
    fault_e skip_faults [3] = '{BAD_VERSION, BAD_SID, NOT_ENCRYPTED};

    // MAC header errors that resynchronize, each followed by a good frame at the pointer
    foreach (resync_faults[index]) begin
      add_pdu(4, 40, 4'd2, resync_faults[index]);
      add_pdu(4, 50, 4'd5, GOOD);
      send_segment(4, 1000, 0);
      add_junk(4, 5);
      add_pdu(4, 50, 4'd2, GOOD);
      send_segment(4, 1000, 0);
    end

    // The longest PDU
    add_pdu(4, 2047, 4'd5, GOOD);
    send_segment(4, 1200, 0);
    send_segment(4, 1200, 0);

    // Errors that skip the PDU, with the next frame in the same segment
    foreach (skip_faults[index]) begin
      add_pdu(4, 45, 4'd5, skip_faults[index]);
      add_pdu(4, 33, 4'd2, GOOD);
      send_segment(4, 200, 0);
    end

    // Segment header errors in mid-frame and an unbound flow
    add_pdu(4, 200, 4'd2, GOOD);
    send_segment(4, 80, 0);
    send_segment(4, 40, OPTION_BAD_HCS);
    send_segment(4, 40, OPTION_SHORT);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 300, 0);
    add_pdu(200, 40, 4'd2, GOOD);
    send_segment(200, 60, 0);

    // Gaps in mid-frame, in the clear bytes, at a frame boundary, while skipping and
    // inside a MAC header
    add_pdu(4, 100, 4'd2, GOOD);
    send_segment(4, 60, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 200, OPTION_GAP);
    add_pdu(4, 100, 4'd2, GOOD);
    send_segment(4, 18, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 200, OPTION_GAP);
    add_pdu(4, 40, 4'd2, GOOD);
    send_segment(4, 51, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 51, OPTION_GAP);
    add_pdu(4, 90, 4'd2, BAD_VERSION);
    send_segment(4, 40, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 200, OPTION_GAP);
    add_pdu(4, 40, 4'd2, GOOD);
    send_segment(4, 6, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 200, OPTION_GAP);

    // Past a segment without a pointer, a pointer beyond the payload, then back at the pointer
    add_pdu(4, 100, 4'd2, GOOD);
    send_segment(4, 30, 0);
    send_segment(4, 30, OPTION_GAP | OPTION_NO_POINTER);
    send_segment(4, 30, 0);
    add_pdu(4, 40, 4'd5, GOOD);
    send_segment(4, 200, 0);

    // Pointers that point at no byte of their segment: beyond it, at its end, and in an
    // empty segment; the flow stays in resynchronization, with another flow in between
    // so that the state comes back from the context
    add_pdu(5, 100, 4'd2, GOOD);
    send_segment(5, 30, 0);
    send_segment(5, 30, OPTION_GAP | OPTION_FAR_POINTER);
    send_segment(6, 0, 0);
    send_segment(5, 30, OPTION_END_POINTER);
    send_segment(6, 0, 0);
    send_segment(5, 0, 0);
    send_segment(6, 0, 0);
    send_segment(5, 20, 0);
    add_pdu(5, 40, 4'd5, GOOD);
    send_segment(5, 200, 0);

    // A burst ended by the next first beat, and empty segments
    add_pdu(4, 60, 4'd2, GOOD);
    send_segment(4, 30, OPTION_OPEN);
    send_segment(4, 0, 0);
    send_segment(4, 100, 0);
    send_segment(4, 0, 0);
    check_drained("errors");
  endtask

  task automatic test_quarantine();
    // SAID 9 has only parity 1 active, so a PDU under parity 0 is held and so is the next
    // PDU of its flow, whose key is valid
    bind_flow(9, 7'd9, 1'b1);
    bind_flow(10, 7'd9, 1'b1);
    activate(7'd9, 4'd5);
    add_pdu(9, 100, 4'd2, GOOD);
    add_pdu(9, 61, 4'd5, GOOD);
    send_segment(9, 70, 0);
    add_pdu(10, 64, 4'd5, GOOD);
    send_segment(10, 200, 0);
    send_segment(9, 200, 0);
    release_quarantine();

    // Overflow by descriptors
    for (int index = 0; index < 18; index++) begin
      add_pdu(9 + (index % 2), 30, 4'd2, GOOD);
    end
    send_segment(9, 1000, 0);
    send_segment(10, 1000, 0);
    release_quarantine();

    // Overflow by slots: five frames of 1518 bytes take 480 slots
    for (int index = 0; index < 6; index++) begin
      add_pdu(9, 1518, 4'd2, GOOD);
    end
    add_pdu(9, 30, 4'd2, GOOD);
    for (int part = 0; part < 12; part++) begin
      send_segment(9, 800, 0);
    end
    release_quarantine();

    // A held frame cut by a sequence gap
    add_pdu(10, 200, 4'd2, GOOD);
    send_segment(10, 100, 0);
    add_pdu(10, 40, 4'd5, GOOD);
    send_segment(10, 300, OPTION_GAP);
    release_quarantine();

    // BIND of a flow whose held frame is still arriving, with its slot writes
    // backed up: the abandon waits until they have drained
    write_ready_percent = 10;
    add_pdu(10, 300, 4'd2, GOOD);
    send_segment(10, 150, 0);
    bind_flow(10, 7'd9, 1'b1);
    drain();
    write_ready_percent = 70;
    release_quarantine();
    check_drained("quarantine");
  endtask

  task automatic test_truncated();
    logic [63:0] words [$];
    logic [3:0]  bytes [$];

    // A live frame, a held frame, a header, a skipped PDU
    add_pdu(7, 100, 4'd2, GOOD);
    send_segment(7, 40, OPTION_CUT);
    cut_burst();
    add_pdu(7, 40, 4'd5, GOOD);
    send_segment(7, 200, 0);
    add_pdu(9, 100, 4'd2, GOOD);
    send_segment(9, 40, OPTION_CUT);
    cut_burst();
    add_pdu(9, 40, 4'd5, GOOD);
    send_segment(9, 200, 0);
    release_quarantine();
    add_pdu(7, 40, 4'd5, GOOD);
    send_segment(7, 5, OPTION_CUT);
    cut_burst();
    add_pdu(7, 40, 4'd2, BAD_SID);
    send_segment(7, 200, 0);
    add_pdu(7, 90, 4'd2, BAD_SID);
    send_segment(7, 30, OPTION_CUT);
    cut_burst();
    add_pdu(7, 40, 4'd5, GOOD);
    send_segment(7, 200, 0);

    // A configuration packet and discarded bursts get nothing, and so does a cut between bursts
    words = '{{4'b0111, 7'd3, 4'd2, 17'd0, 32'd0}, 64'd1};
    bytes = '{4'd8, 4'd8};
    send_command(words, bytes, 1'b1);
    cut_burst();
    add_pdu(7, 40, 4'd2, GOOD);
    send_segment(7, 30, OPTION_CUT | OPTION_BAD_HCS);
    cut_burst();
    send_segment(201, 30, OPTION_CUT);
    cut_burst();
    cut_burst();
    add_junk(7, 3);
    add_pdu(7, 40, 4'd5, GOOD);
    send_segment(7, 200, 0);
    check_drained("truncated bursts");
  endtask

  task automatic test_holds();
    int jobs_before;
    // A flow with a replayable held PDU waits at its segment start
    replayable[11] <= 1'b1;
    add_pdu(11, 40, 4'd2, GOOD);
    send_segment(11, 100, 0);
    jobs_before = jobs_checked;
    repeat (300) @(posedge clk);
    if ((ingress_pending() == 0) || !ingress[ingress_read].first || (ingress[ingress_read].flow != 9'd11)
        || (jobs_checked != jobs_before)) begin
      fail("segment of a flow with a replayable PDU went ahead");
    end
    replayable[11] <= 1'b0;
    check_drained("replayable hold");

    // Slow egress: at most 7 segment ends outstanding. Each segment opens a frame and
    // ends in its clear bytes, so its segment-end job is its only job.
    egress_delay = 600;
    egress_delay_min = 500;
    outstanding_peak = 0;
    for (int flow = 1; flow < MAX_FLOW; flow++) begin
      if ((flow != 9) && (flow != 10)) begin
        add_pdu(flow, 80, good_sequence(1'($urandom)), GOOD);
        send_segment(flow, 16, 0);
      end
    end
    for (int flow = 1; flow < MAX_FLOW; flow++) begin
      if ((flow != 9) && (flow != 10)) begin
        send_segment(flow, 100, 0);
      end
    end
    check_drained("segment end limit");
    if (outstanding_peak != 7) begin
      fail($sformatf("segment ends outstanding peaked at %0d, not 7", outstanding_peak));
    end
    egress_delay = 30;
    egress_delay_min = 0;
  endtask

  // Paced beats with free lanes, as the latency run sends them: the parser must use
  // every payload beat in the cycle it shows up, so round key 0 is there before each
  // residual, for short PDUs, resumed ones and split residuals alike
  task automatic test_latency();
    int lengths [7] = '{64, 18, 22, 27, 1518, 28, 60};
    drain();
    pace_beats = 6;
    pace_header = 32;
    job_ready_percent = 100;
    write_ready_percent = 100;
    ctx_ready_percent = 100;
    key_latency_min = 5;
    key_latency_max = 5;
    stalls = 0;
    rk0_lookups = 0;
    expected_rk0_lookups = 0;
    for (int round = 0; round < 2; round++) begin
      foreach (lengths[index]) begin
        add_pdu(12, lengths[index], good_sequence(1'(index)), GOOD);
      end
      for (int index = 0; index < 4; index++) begin
        add_pdu(12, 64, good_sequence(1'(index)), GOOD);
      end
      send_segment(12, 4000, 0);
    end

    // Resumed at the last full block, and a residual split over two segments; the
    // payload follows the header at once, so round key 0 must come before the pop
    pace_header = 1;
    add_pdu(13, 44, 4'd2, GOOD);
    send_segment(13, 11 + 5, 0);
    send_segment(14, 0, 0);
    send_segment(13, 100, 0);
    add_pdu(13, 60, 4'd5, GOOD);
    send_segment(13, 11 + 12 + 20, 0);
    send_segment(14, 0, 0);
    send_segment(13, 100, 0);
    add_pdu(13, 61, 4'd2, GOOD);
    send_segment(13, 11 + 12 + 32 + 3, 0);
    send_segment(14, 0, 0);
    send_segment(13, 100, 0);
    add_pdu(13, 70, 4'd5, GOOD);
    send_segment(13, 11 + 12 + 48 + 4, 0);
    send_segment(14, 0, 0);
    send_segment(13, 100, 0);
    add_pdu(13, 30, 4'd2, GOOD);
    send_segment(13, 11 + 12 + 1, 0);
    send_segment(14, 0, 0);
    send_segment(13, 100, 0);
    check_drained("paced beats");
    if (stalls != 0) begin
      fail($sformatf("paced beats: %0d payload beats waited at the head", stalls));
    end
    if (rk0_lookups != expected_rk0_lookups) begin
      fail($sformatf("paced beats: %0d lookups of round key 0, expected %0d", rk0_lookups, expected_rk0_lookups));
    end
    pace_beats = 0;
    pace_header = 0;
    key_latency_min = 3;
    key_latency_max = 8;
  endtask

  // Long frames at full rate: a beat that only crosses a block boundary takes one cycle
  task automatic test_rate();
    int splits_before;
    int headers_before;
    int segments_before;
    drain();
    gap_percent = 0;
    job_ready_percent = 100;
    ctx_ready_percent = 100;
    splits_before = split_cycles;
    headers_before = headers_seen;
    segments_before = segments_seen;
    for (int index = 0; index < 8; index++) begin
      add_pdu(15 + (index % 2), 1518, good_sequence(1'(index)), GOOD);
    end
    for (int part = 0; part < 4; part++) begin
      send_segment(15, 1800, 0);
      send_segment(16, 1800, 0);
    end
    check_drained("long frames at full rate");
    if ((split_cycles - splits_before) > 4 * ((headers_seen - headers_before) + (segments_seen - segments_before))) begin
      fail($sformatf("long frames: %0d beats took a second cycle for %0d MAC headers and %0d segments",
                     split_cycles - splits_before, headers_seen - headers_before, segments_seen - segments_before));
    end
    gap_percent = 20;
    job_ready_percent = 70;
    ctx_ready_percent = 80;
  endtask

  // Random traffic on every bound flow, with back-pressure everywhere
  task automatic test_random(input int segments);
    for (int index = 0; index < segments; index++) begin
      int flow;
      flow = $urandom_range(MAX_FLOW - 1, 1);
      if ((flow == 9) || (flow == 10)) begin
        flow = 8;
      end
      while (stream[flow].size() < 600) begin
        int length;
        length = ($urandom_range(9) == 0) ? 1518 : $urandom_range(120, 18);
        case ($urandom_range(40))
          0: add_pdu(flow, length, good_sequence(1'($urandom)), BAD_HCS);
          1: add_pdu(flow, length, good_sequence(1'($urandom)), BAD_VERSION);
          2: add_pdu(flow, length, 4'd9, GOOD);
          default: add_pdu(flow, length, good_sequence(1'($urandom)), GOOD);
        endcase
      end
      case ($urandom_range(60))
        0: send_segment(flow, $urandom_range(300, 1), OPTION_GAP);
        1: send_segment(flow, $urandom_range(300, 1), OPTION_OPEN);
        2: activate(flow_said(flow), good_sequence(1'($urandom)));
        default: send_segment(flow, $urandom_range(300, 1), 0);
      endcase
      if ($urandom_range(3) == 0) begin
        send_segment(flow, $urandom_range(300, 1), 0);
      end
      if ((index % 400) == 399) begin
        release_quarantine();
      end
      if ((index % 50) == 0) begin
        ctx_ready_percent = $urandom_range(100, 30);
        job_ready_percent = $urandom_range(100, 30);
        write_ready_percent = $urandom_range(100, 30);
        egress_delay = $urandom_range(60, 0);
        gap_percent = $urandom_range(60, 0);
      end
    end
    check_drained("random traffic");
  endtask

  // The CRC-16 of X.25 against its check value for "123456789"
  logic [15:0] check_value;

  crc16_x25 #(
    .BYTES (9)
  ) u_check_value (
    .data ("123456789"),
    .crc  (check_value)
  );

  initial begin
    #1;
    if (check_value != 16'h906e) begin
      fail($sformatf("CRC-16 of 123456789 is %h, not 906e", check_value));
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model_keys_initial();
    model_reset();
    for (int flow = 0; flow < FLOWS; flow++) begin
      stream_base[flow] = 0;
      next_sequence[flow] = $urandom_range(8191);
      flow_sid[flow] = 14'h0100 + 14'(flow);
      flow_channel[flow] = 4'(flow);
    end
    next_sequence[4] = 8190;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    test_config();
    setup_flows();
    test_cut_positions();
    test_errors();
    test_quarantine();
    test_truncated();
    test_holds();
    test_latency();
    test_rate();
    test_random(2000);

    $display("- jobs %0d, slot writes %0d, segment starts %0d, segment ends %0d, forwarded CRCs %0d",
             jobs_checked, writes_checked, segment_start_jobs, segment_end_jobs, u_egress.forwarded);
    $display("- context reads %0d, writes %0d, reads skipped for a same-flow segment %0d; key lookups %0d",
             u_ctx_store.reads, u_ctx_store.writes, reads_skipped, u_key_table.lookups);
    if (u_egress.mismatches != 0) begin
      fail($sformatf("%0d running CRC mismatches at egress", u_egress.mismatches));
    end
    if ((u_quarantine.stale_writes != 0) || (u_quarantine.orphan_writes != 0)) begin
      fail("slot writes to a stale or free descriptor");
    end
    if (split_cycles > 4 * (headers_seen + segments_seen)) begin
      fail($sformatf("%0d beats took a second cycle for %0d MAC headers and %0d segments", split_cycles,
                     headers_seen, segments_seen));
    end
    $display("- %0d beats took a second cycle, for %0d MAC headers and %0d segments", split_cycles, headers_seen,
             segments_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("- %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
