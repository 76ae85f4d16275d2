// Parser of SAILOR-BPI
//
// The parser works on the beat at the head of the ingress FIFO. At the start of a data
// burst it checks the segment header, brings the flow's context into its working
// registers and, for a frame in progress, fetches the key before it pops the header beat.
// It then walks through the payload up to 8 bytes a cycle, checks each MAC header and
// assembles clear bytes and cipher blocks, which leave as jobs or as quarantine slot
// writes, and writes the context back when the burst ends. Configuration packets are
// decoded and passed to the key table, the context store and the quarantine.
module parser
  import sailor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              head_valid,
  input  beat_t             head,
  output logic              pop,
  output logic              hold_head,
  input  logic              fifo_cut,
  input  logic              fifo_cut_ended,
  input  logic              cut_waiting,

  output logic              ctx_req_valid,
  input  logic              ctx_req_ready,
  output logic              ctx_req_write,
  output logic [8:0]        ctx_req_flow,
  output context_t          ctx_req_data,
  output context_t          ctx_req_mask,
  input  logic              ctx_rsp_valid,
  input  context_t          ctx_rsp_data,
  input  logic              ctx_sweep_busy,
  input  logic [3:0]        wb_count,

  output logic              kt_req_valid,
  input  logic              kt_req_ready,
  output logic [6:0]        kt_req_said,
  output logic              kt_req_parity,
  output logic              kt_req_rk0,
  input  logic              kt_rsp_valid,
  input  logic [127:0]      kt_rsp_last_key,
  input  logic [127:0]      kt_rsp_iv,
  input  logic [127:0]      kt_rsp_rk0,
  output logic [6:0]        kt_match_said,
  output logic [3:0]        kt_match_key_sequence,
  input  logic              kt_match,
  output logic              kt_ldkey_valid,
  input  logic              kt_ldkey_done,
  output logic              kt_actkey_valid,
  output logic [6:0]        kt_cmd_said,
  output logic              kt_cmd_parity,
  output logic [3:0]        kt_cmd_key_sequence,
  output logic [127:0]      kt_cmd_key,
  output logic [127:0]      kt_cmd_iv,

  output logic [8:0]        q_query_flow,
  input  logic              q_flow_held,
  input  logic              q_flow_replayable,
  output logic              q_alloc_valid,
  input  logic              q_alloc_ready,
  output quarantine_alloc_t q_alloc,
  input  logic              q_alloc_done,
  input  logic              q_alloc_ok,
  input  logic [3:0]        q_alloc_id,
  input  logic [3:0]        q_alloc_generation,
  output logic              q_write_valid,
  input  logic              q_write_ready,
  output quarantine_write_t q_write,
  input  logic              q_write_staged,
  output logic              q_abandon_valid,
  output logic [8:0]        q_abandon_flow,
  output logic              q_timeout_valid,
  output logic [15:0]       q_timeout_value,

  output logic              job_valid,
  input  logic              job_ready,
  output job_t              job
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    START_READ,
    START_CHECK,
    START_KEY,
    PAYLOAD,
    CHECK,
    DECIDE,
    ALLOC,
    CLOSE,
    FINISH,
    DISCARD,
    CONFIG,
    COMMAND,
    LOAD,
    REPLY
  } control_e;

  control_e control;
  control_e control_next;

  // Burst in progress
  logic [8:0]   burst_flow;
  logic [3:0]   burst_channel;
  logic [13:0]  burst_sid;
  logic         burst_over;
  logic         cut_pending;
  logic         cut_after_end;
  logic         beat_pop;
  logic         read_pending;

  // Working context of the flow being parsed
  logic [127:0] chain;
  logic [119:0] carried;
  logic [3:0]   fill;
  logic         parity;
  phase_e       phase;
  logic         iv_pending;
  logic [12:0]  expected;
  logic [13:0]  remaining;
  logic [6:0]   said;
  logic         bound;
  logic         pointer_skip;
  logic [8:0]   working_flow;
  logic         working_valid;
  logic [3:0]   fill_read;
  logic         decided;
  logic         allocated;
  logic         closed;
  logic         resume_residual;
  logic         resume_early;

  // Status word fields of the frame in progress
  logic [3:0]   frame_key_sequence;
  logic [10:0]  frame_length;
  logic         frame_residual;
  logic         frame_early;

  // Keys of the frame in progress
  logic [127:0] last_key;
  logic [127:0] round_key0;
  logic         key_requested;
  logic         key_ready;
  logic         rk0_requested;
  logic         rk0_ready;
  logic         lookup_busy;
  logic         lookup_full;
  logic         lookup_rk0;
  logic         lookup_stale;
  logic         lookup_allowed;
  logic         lookup_issue;
  logic         lookup_issue_full;
  logic         lookup_early;
  logic         lookup_answer;
  logic         lookup_header;
  logic         header_lookup;
  logic         header_early;
  logic         header_lost;
  logic         frame_new;
  logic         frame_end;
  logic         resumed;
  logic         written;

  // Segment start
  logic [3:0]   start_tag;
  logic [31:0]  start_crc;
  logic         start_gap;
  logic         start_shortcut;
  logic         start_held;
  logic         read_request;
  logic         start_emit;
  logic         start_emit_ready;
  logic         start_commit;
  logic [15:0]  segment_hcs;
  logic         segment_right;
  logic         segment_hcs_right;
  logic         segment_pfi;
  logic [13:0]  segment_pointer;
  logic [12:0]  segment_sequence;
  logic         same_flow;
  logic [3:0]   ends_sent;
  logic [3:0]   ends_outstanding;

  // Payload step
  logic [2:0]   offset;
  logic [3:0]   available;
  logic [4:0]   field_room;
  logic [4:0]   pdu_room;
  logic [4:0]   room;
  logic [4:0]   stop;
  logic         reach;
  logic         counted;
  logic         live;
  logic         held;
  logic [3:0]   take;
  logic [183:0] merged;
  logic [127:0] field;
  logic [4:0]   merged_count;
  logic         cipher;
  logic [4:0]   block_stop;
  logic         block_reach;
  logic [13:0]  remaining_after_room;
  logic [13:0]  remaining_after_beat;
  logic [13:0]  remaining_next;
  logic         field_full;
  logic         pdu_done;
  logic         beat_done;
  logic         step_ready;
  logic         step;

  // MAC header check, registered between the two check cycles
  logic         header_hcs_right;
  logic         header_format_right;
  logic         header_length_right;
  logic         header_version_right;
  logic         header_sid_right;
  logic         header_enabled;
  logic [10:0]  header_length;
  logic [3:0]   header_key_sequence;
  logic [13:0]  header_sid;
  logic         check_hcs_right;
  logic         check_format_right;
  logic         check_length_right;
  logic         check_version_right;
  logic         check_sid_right;
  logic         check_enabled;
  logic         check_resync;
  logic         check_skip;
  logic [3:0]   check_code;
  logic [10:0]  check_length;
  logic [3:0]   check_key_sequence;
  logic [13:0]  check_sid;
  logic         check_match;
  logic         check_held;

  // Quarantine answer, kept until it is acted on
  logic         alloc_answered;
  logic         alloc_ok;
  logic [3:0]   alloc_id;
  logic [3:0]   alloc_generation;

  // Configuration packet
  logic         config_start;
  logic         config_next;
  logic         config_store_high;
  logic         config_store_key;
  logic         config_store_iv;
  logic         config_ldkey;
  logic         config_actkey;
  logic         config_timeout;
  logic         config_success;
  logic [63:0]  config_reply;
  logic [6:0]   config_said;
  logic         config_parity;
  logic [3:0]   config_key_sequence;
  logic [8:0]   config_bind_flow;
  logic [6:0]   config_bind_said;
  logic         config_bound;
  logic [15:0]  config_timeout_value;

  // Outputs under construction
  logic         job_busy;
  logic         job_load;
  job_t         job_next;
  logic         write_busy;
  logic         write_load;
  quarantine_write_t write_next;
  logic [63:0]  template;
  context_t     writeback;
  context_t     bind_word;

  function automatic logic [63:0] status_short(input logic [3:0] code, input logic [6:0] flow_said);
    status_short = {code, 4'd0, flow_said, 1'b0, 14'd0, 2'd0, 11'd0, 21'd0};
  endfunction

  function automatic logic [63:0] status_full(input logic [3:0] code, input logic [3:0] key_sequence,
                                              input logic [6:0] flow_said, input logic [13:0] sid,
                                              input logic [10:0] length);
    status_full = {code, key_sequence, flow_said, 1'b0, sid, 2'd0, length, 21'd0};
  endfunction

  // Segment header of the head beat
  crc16_x25 #(
    .BYTES (6)
  ) u_segment_hcs (
    .data (head.data[63:16]),
    .crc  (segment_hcs)
  );

  assign segment_hcs_right = (head.bytes == 4'd8) && (head.data[15:0] == {segment_hcs[7:0], segment_hcs[15:8]});
  assign segment_pfi = head.data[63];
  assign segment_pointer = head.data[61:48];
  assign segment_sequence = head.data[47:35];

  // Payload step: the bytes of the head beat from offset on, up to the end of the
  // field being assembled and of the PDU
  assign available = head.bytes - {1'b0, offset};
  assign live = (phase == PHASE_CLEAR) || (phase == PHASE_CIPHER);
  assign held = (phase == PHASE_QUARANTINE_CLEAR) || (phase == PHASE_QUARANTINE_CIPHER);
  assign counted = live || held || (phase == PHASE_SKIP);

  always_comb begin
    case (phase)
      PHASE_HEADER: field_room = 5'd11 - {1'b0, fill};
      PHASE_CLEAR, PHASE_QUARANTINE_CLEAR: field_room = 5'd12 - {1'b0, fill};
      PHASE_CIPHER, PHASE_QUARANTINE_CIPHER: field_room = 5'd16 - {1'b0, fill};
      default: field_room = 5'd16;
    endcase
  end

  assign pdu_room = (counted && (remaining[13:4] == 10'd0)) ? {1'b0, remaining[3:0]} : 5'd16;

  // The step ends at the end of the beat, at the end of the PDU, or at the end of a
  // header or of the clear bytes. A cipher block that fills in mid-beat leaves with the
  // rest of the beat carried into the next block, unless the PDU can end in the same
  // beat, because that would make two jobs. Each outcome is a compare of the beat's
  // byte count with a stop position that follows from registers alone.
  assign cipher = (phase == PHASE_CIPHER) || (phase == PHASE_QUARANTINE_CIPHER);

  always_comb begin
    if (!cipher) begin
      room = (field_room < pdu_room) ? field_room : pdu_room;
    end else if ((pdu_room > field_room) && (pdu_room <= 5'd8)) begin
      room = field_room;
    end else begin
      room = pdu_room;
    end
  end

  assign stop = {2'b00, offset} + room;
  assign block_stop = {2'b00, offset} + field_room;
  assign beat_done = ({1'b0, head.bytes} <= stop);
  assign reach = ({1'b0, head.bytes} >= stop);
  assign take = beat_done ? available : room[3:0];
  assign block_reach = ({1'b0, head.bytes} >= block_stop) && (room >= field_room);
  assign field_full = cipher ? block_reach : (reach && (field_room <= pdu_room));
  assign pdu_done = counted && reach && (room == pdu_room);
  assign field = merged[183:56];

  // PDU bytes left after the step, from both ends of the step: a subtraction with the
  // late byte count would stand at the end of the longest path
  assign remaining_after_room = remaining - {9'd0, room};
  assign remaining_after_beat = (remaining + {11'd0, offset}) - {10'd0, head.bytes};
  assign remaining_next = beat_done ? remaining_after_beat : remaining_after_room;

  parser_gearbox u_gearbox (
    .carried (carried),
    .fill    (fill),
    .beat    (head.data),
    .offset  (offset),
    .take    (take),
    .merged  (merged),
    .count   (merged_count)
  );

  // A step waits for a free output, and a live block or residual for its key
  always_comb begin
    step_ready = 1'b1;
    case (phase)
      PHASE_CLEAR: step_ready = !field_full || !job_busy;
      PHASE_CIPHER: begin
        if (field_full) begin
          step_ready = !job_busy && key_ready;
        end else if (pdu_done) begin
          step_ready = !job_busy && key_ready && rk0_ready;
        end
      end
      PHASE_QUARANTINE_CLEAR: step_ready = !field_full || !write_busy;
      PHASE_QUARANTINE_CIPHER: step_ready = !(field_full || pdu_done) || !write_busy;
      default: step_ready = 1'b1;
    endcase
  end

  assign step = (control == PAYLOAD) && head_valid && !head.first && !cut_pending && !fifo_cut && step_ready;

  // MAC header in the carried bytes
  parser_header u_header (
    .header        (carried[119:32]),
    .segment_sid   (burst_sid),
    .hcs_right     (header_hcs_right),
    .format_right  (header_format_right),
    .length_right  (header_length_right),
    .version_right (header_version_right),
    .sid_right     (header_sid_right),
    .enabled       (header_enabled),
    .length        (header_length),
    .key_sequence  (header_key_sequence),
    .sid           (header_sid)
  );

  assign kt_match_said = said;
  assign kt_match_key_sequence = header_key_sequence;
  assign q_query_flow = burst_flow;

  always_ff @(posedge clk) begin
    if (control == CHECK) begin
      check_hcs_right <= header_hcs_right;
      check_format_right <= header_format_right;
      check_length_right <= header_length_right;
      check_version_right <= header_version_right;
      check_sid_right <= header_sid_right;
      check_enabled <= header_enabled;
      check_length <= header_length;
      check_key_sequence <= header_key_sequence;
      check_sid <= header_sid;
      check_match <= kt_match;
      check_held <= q_flow_held;
    end
  end

  // The checks' outcome in their order: the first three resynchronize, the next three
  // skip the PDU
  always_comb begin
    check_resync = 1'b1;
    check_skip = 1'b0;
    check_code = STATUS_OK;
    if (!check_hcs_right) begin
      check_code = STATUS_HCS_ERROR;
    end else if (!check_format_right) begin
      check_code = STATUS_HEADER_ERROR;
    end else if (!check_length_right) begin
      check_code = STATUS_LENGTH_ERROR;
    end else begin
      check_resync = 1'b0;
      check_skip = 1'b1;
      if (!check_version_right) begin
        check_code = STATUS_VERSION_ERROR;
      end else if (!check_sid_right) begin
        check_code = STATUS_SID_ERROR;
      end else if (!check_enabled) begin
        check_code = STATUS_NOT_ENCRYPTED;
      end else begin
        check_skip = 1'b0;
      end
    end
  end

  // Status word template of the frame in progress
  assign template = status_full(STATUS_OK, frame_key_sequence, said, burst_sid, frame_length);

  // Configuration packet
  parser_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (config_start),
    .next          (config_next),
    .data          (head.data),
    .bytes         (head.bytes),
    .store_high    (config_store_high),
    .store_key     (config_store_key),
    .store_iv      (config_store_iv),
    .ldkey         (config_ldkey),
    .actkey        (config_actkey),
    .timeout       (config_timeout),
    .success       (config_success),
    .reply         (config_reply),
    .said          (config_said),
    .parity        (config_parity),
    .key_sequence  (config_key_sequence),
    .bind_flow     (config_bind_flow),
    .bind_said     (config_bind_said),
    .bound         (config_bound),
    .timeout_value (config_timeout_value)
  );

  // Configuration commands, with the key and IV kept in the chain and round key 0
  // registers, which no frame uses while a packet is decoded
  assign kt_cmd_said = config_said;
  assign kt_cmd_parity = config_parity;
  assign kt_cmd_key_sequence = config_key_sequence;
  assign kt_cmd_key = chain;
  assign kt_cmd_iv = round_key0;
  assign q_timeout_value = config_timeout_value;
  assign q_abandon_flow = config_bind_flow;

  // Context word as written back and as written by BIND
  always_comb begin
    writeback = '0;
    writeback.chain = chain;
    for (int index = 0; index < 15; index++) begin
      if (4'(index) < fill) begin
        writeback.partial[120-8*index -: 8] = carried[119-8*index -: 8];
      end
    end
    writeback.partial[120-8*fill] = 1'b1;
    writeback.parity = parity;
    writeback.phase = pointer_skip ? PHASE_RESYNC : phase;
    writeback.spare = {1'b0, iv_pending};
    writeback.expected_sequence = expected;
    writeback.remaining = remaining[10:0];
    writeback.said = said;
    writeback.bound = bound;
  end

  always_comb begin
    bind_word = '0;
    bind_word.phase = PHASE_RESYNC;
    bind_word.said = config_bind_said;
    bind_word.bound = config_bound;
  end

  // Context requests: the read at a segment start, the write-back at its end with
  // every field but the CRC, and the whole word of a BIND
  always_comb begin
    ctx_req_write = (control == FINISH) || (control == COMMAND);
    ctx_req_flow = (control == COMMAND) ? config_bind_flow : burst_flow;
    ctx_req_data = (control == COMMAND) ? bind_word : writeback;
    ctx_req_mask = '1;
    if (control != COMMAND) begin
      ctx_req_mask.crc = '0;
    end
  end

  // Control
  always_comb begin
    control_next = control;
    beat_pop = 1'b0;
    job_load = 1'b0;
    job_next = '0;
    job_next.flow = burst_flow;
    job_next.channel = burst_channel;
    write_load = 1'b0;
    write_next = '0;
    write_next.id = chain[7:4];
    write_next.generation = chain[3:0];
    write_next.flow = burst_flow;
    ctx_req_valid = 1'b0;
    start_commit = 1'b0;
    config_start = 1'b0;
    config_next = 1'b0;
    kt_ldkey_valid = 1'b0;
    kt_actkey_valid = 1'b0;
    q_timeout_valid = 1'b0;
    q_abandon_valid = 1'b0;

    case (control)
      // The first beat of a burst that an ingress reset cut at the pins waits
      // at the head for the context read of the start that the reset stopped
      IDLE: begin
        if (cut_waiting) begin
          if (!read_pending) begin
            control_next = START;
          end
        end else if (head_valid && !head.first) begin
          beat_pop = 1'b1;
        end else if (head_valid && head.cfg) begin
          beat_pop = 1'b1;
          config_start = 1'b1;
          control_next = head.last ? COMMAND : CONFIG;
        end else if (head_valid) begin
          control_next = START;
        end
      end

      DISCARD: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (head_valid && head.first) begin
          control_next = IDLE;
        end else if (head_valid) begin
          beat_pop = 1'b1;
          if (head.last) begin
            control_next = IDLE;
          end
        end
      end

      // Segment start: the holds, the segment header, then the flow's context, read
      // only once the last write-back has been accepted and skipped for the flow that
      // just ended
      START: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (read_request) begin
          ctx_req_valid = 1'b1;
          if (ctx_req_ready) begin
            control_next = START_READ;
          end
        end else if (head_valid && !start_held) begin
          if (!segment_right) begin
            if (!job_busy) begin
              job_load = 1'b1;
              job_next.kind = JOB_STATUS;
              job_next.data[127:64] = status_short(STATUS_SEGMENT_ERROR, 7'd0);
              beat_pop = 1'b1;
              control_next = (head.last || cut_waiting) ? IDLE : DISCARD;
            end
          end else if (same_flow) begin
            control_next = START_CHECK;
          end else begin
            ctx_req_valid = 1'b1;
            if (ctx_req_ready) begin
              control_next = START_READ;
            end
          end
        end
      end

      START_READ: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (ctx_rsp_valid) begin
          control_next = START_CHECK;
        end
      end

      // Bound and sequence checks, then the key of a live frame; the header beat is
      // popped with the gap's status word or the segment-start job. An ingress
      // reset can lower head_valid under the header, whose pop would then be lost,
      // so the start waits for it and leaves on the FIFO's cut.
      START_CHECK: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (!bound) begin
          if (!job_busy && head_valid) begin
            job_load = 1'b1;
            job_next.kind = JOB_STATUS;
            job_next.data[127:64] = status_short(STATUS_UNBOUND, 7'd0);
            beat_pop = 1'b1;
            control_next = (head.last || cut_waiting) ? IDLE : DISCARD;
          end
        end else if (live && !start_gap && !start_shortcut && !cut_waiting
                     && !(key_ready && (!resume_early || rk0_ready))) begin
          control_next = START_KEY;
        end else if (start_emit_ready && head_valid) begin
          start_commit = 1'b1;
          beat_pop = 1'b1;
          control_next = head.last ? FINISH : PAYLOAD;
        end
      end

      START_KEY: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (key_ready && (!frame_early || rk0_ready) && start_emit_ready && head_valid) begin
          start_commit = 1'b1;
          beat_pop = 1'b1;
          control_next = head.last ? FINISH : PAYLOAD;
        end
      end

      // Segment end: the write-back, and the segment-end job of a live frame
      FINISH: begin
        if (!live || !job_busy) begin
          ctx_req_valid = 1'b1;
          if (ctx_req_ready) begin
            job_load = live;
            job_next.kind = JOB_SEGMENT_END;
            control_next = (head_valid && head.first && !head.cfg && !cut_waiting) ? START : IDLE;
          end
        end
      end

      PAYLOAD: begin
        if (cut_pending || fifo_cut) begin
          control_next = CLOSE;
        end else if (head_valid && head.first) begin
          control_next = FINISH;
        end else if (step) begin
          beat_pop = beat_done;
          case (phase)
            PHASE_HEADER: begin
              if (field_full) begin
                control_next = CHECK;
              end
            end
            PHASE_CLEAR: begin
              if (field_full) begin
                job_load = 1'b1;
                job_next.kind = JOB_CLEAR;
                job_next.data = field;
                job_next.bytes = 5'd12;
                job_next.frame_first = 1'b1;
              end
            end
            PHASE_CIPHER: begin
              if (field_full) begin
                job_load = 1'b1;
                job_next.kind = JOB_BLOCK;
                job_next.data = field;
                job_next.chain = chain;
                job_next.key = last_key;
                job_next.bytes = 5'd16;
                job_next.frame_last = pdu_done;
                job_next.status = pdu_done ? template : 64'd0;
              end else if (pdu_done) begin
                job_load = 1'b1;
                job_next.kind = JOB_RESIDUAL;
                job_next.data = field;
                job_next.chain = chain;
                job_next.key = round_key0;
                job_next.bytes = merged_count;
                job_next.frame_last = 1'b1;
                job_next.status = template;
              end
            end
            PHASE_QUARANTINE_CLEAR: begin
              if (field_full) begin
                write_load = 1'b1;
                write_next.data = field;
                write_next.bytes = 5'd12;
              end
            end
            PHASE_QUARANTINE_CIPHER: begin
              if (field_full || pdu_done) begin
                write_load = 1'b1;
                write_next.data = field;
                write_next.bytes = field_full ? 5'd16 : merged_count;
                write_next.last = pdu_done;
              end
            end
            default: begin
            end
          endcase
          if ((control_next == PAYLOAD) && beat_done && head.last) begin
            control_next = FINISH;
          end
        end
      end

      CHECK: begin
        control_next = DECIDE;
      end

      DECIDE: begin
        if (check_resync || check_skip) begin
          if (!job_busy) begin
            job_load = 1'b1;
            job_next.kind = JOB_STATUS;
            if (check_resync) begin
              job_next.data[127:64] = status_short(check_code, said);
            end else begin
              job_next.data[127:64] = status_full(check_code, check_key_sequence, said, check_sid, check_length);
            end
            control_next = cut_pending ? CLOSE : (burst_over ? FINISH : PAYLOAD);
          end
        end else if (check_match && !check_held) begin
          control_next = cut_pending ? CLOSE : (burst_over ? FINISH : PAYLOAD);
        end else begin
          control_next = ALLOC;
        end
      end

      ALLOC: begin
        if (alloc_answered && alloc_ok) begin
          control_next = cut_pending ? CLOSE : (burst_over ? FINISH : PAYLOAD);
        end else if (alloc_answered && !job_busy) begin
          job_load = 1'b1;
          job_next.kind = JOB_STATUS;
          job_next.data[127:64] = status_full(STATUS_OVERFLOW, check_key_sequence, said, check_sid, check_length);
          control_next = cut_pending ? CLOSE : (burst_over ? FINISH : PAYLOAD);
        end
      end

      CLOSE: begin
        if (held) begin
          if (!write_busy) begin
            write_load = 1'b1;
            write_next.abort = 1'b1;
            write_next.abort_code = STATUS_TRUNCATED;
            control_next = FINISH;
          end
        end else if (!job_busy) begin
          job_load = 1'b1;
          job_next.kind = JOB_STATUS;
          if (live && cut_after_end) begin
            job_next.data[127:64] = status_full(STATUS_TRUNCATED, {3'd0, parity}, said, burst_sid, 11'd0);
          end else if (live) begin
            job_next.data[127:64] = status_full(STATUS_TRUNCATED, frame_key_sequence, said, burst_sid, frame_length);
          end else begin
            job_next.data[127:64] = status_short(STATUS_TRUNCATED, said);
          end
          control_next = FINISH;
        end
      end

      CONFIG: begin
        if (fifo_cut) begin
          control_next = IDLE;
        end else if (head_valid && head.first) begin
          control_next = COMMAND;
        end else if (head_valid) begin
          beat_pop = 1'b1;
          config_next = 1'b1;
          if (head.last) begin
            control_next = COMMAND;
          end
        end
      end

      COMMAND: begin
        if (!config_success) begin
          control_next = REPLY;
        end else if (config_ldkey) begin
          kt_ldkey_valid = 1'b1;
          control_next = LOAD;
        end else if (config_actkey) begin
          kt_actkey_valid = 1'b1;
          control_next = REPLY;
        end else if (config_timeout) begin
          q_timeout_valid = 1'b1;
          control_next = REPLY;
        end else if (!q_write_valid && !q_write_staged) begin
          ctx_req_valid = 1'b1;
          if (ctx_req_ready) begin
            q_abandon_valid = 1'b1;
            control_next = REPLY;
          end
        end
      end

      LOAD: begin
        if (kt_ldkey_done) begin
          control_next = REPLY;
        end
      end

      REPLY: begin
        if (!job_busy) begin
          job_load = 1'b1;
          job_next.kind = JOB_REPLY;
          job_next.data[127:64] = config_reply;
          control_next = IDLE;
        end
      end

      default: begin
        control_next = IDLE;
      end
    endcase

    // The one output of a segment start: the status word or abort of a gap, or the
    // segment-start job of a live frame after a context read
    if (start_commit) begin
      if (start_gap && held) begin
        write_load = 1'b1;
        write_next.abort = 1'b1;
        write_next.abort_code = STATUS_SEQUENCE_GAP;
      end else if (start_gap) begin
        job_load = 1'b1;
        job_next.kind = JOB_STATUS;
        if (live) begin
          job_next.data[127:64] = status_full(STATUS_SEQUENCE_GAP, frame_key_sequence, said, burst_sid, frame_length);
        end else begin
          job_next.data[127:64] = status_short(STATUS_SEQUENCE_GAP, said);
        end
      end else if (start_emit) begin
        job_load = 1'b1;
        job_next.kind = JOB_SEGMENT_START;
        job_next.data[31:0] = start_crc;
        job_next.tag = start_tag;
      end
    end
  end

  // Segment start decisions. The header beat stays at the head through the start, so
  // its checks are registered a cycle after it shows up: the HCS check from the beat
  // alone, the sequence check with the context as it is loaded or as it stands.
  always_ff @(posedge clk) begin
    segment_right <= segment_hcs_right;
    if (ctx_rsp_valid) begin
      start_gap <= (ctx_rsp_data.phase != PHASE_RESYNC) && (segment_sequence != ctx_rsp_data.expected_sequence);
    end else begin
      start_gap <= (phase != PHASE_RESYNC) && (segment_sequence != expected);
    end
  end

  assign start_emit = live && !start_shortcut;
  assign start_emit_ready = start_gap ? (held ? !write_busy : !job_busy) : (!start_emit || !job_busy);
  // A slot write still on its way to the quarantine may complete a PDU that
  // can be replayed, which the flow query shows only once it has landed
  assign start_held = ctx_sweep_busy || q_flow_replayable || (ends_outstanding >= 4'd7)
                   || q_write_valid || q_write_staged;
  assign same_flow = working_valid && (working_flow == burst_flow);
  assign ends_outstanding = ends_sent - wb_count;
  assign written = (control == FINISH) && ctx_req_valid && ctx_req_ready;
  assign resumed = (control == START_CHECK) && (control_next != START_CHECK);
  assign frame_new = ctx_rsp_valid || (decided && !check_resync && !check_skip && check_match && !check_held);
  assign frame_end = (start_commit && start_gap) || closed || config_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_pending <= 1'b0;
      working_valid <= 1'b0;
      ends_sent <= '0;
    end else begin
      if ((control == START) && ctx_req_valid && ctx_req_ready) begin
        read_pending <= 1'b1;
      end else if (ctx_rsp_valid) begin
        read_pending <= 1'b0;
      end
      if ((control == START) && ctx_req_valid && !ctx_req_ready && !fifo_cut) begin
        read_request <= 1'b1;
      end else if ((control != START) || ctx_req_ready || fifo_cut) begin
        read_request <= 1'b0;
      end
      if (config_start) begin
        working_valid <= 1'b0;
      end else if (ctx_rsp_valid) begin
        working_valid <= 1'b1;
      end
      if (job_load && (job_next.kind == JOB_SEGMENT_END)) begin
        ends_sent <= ends_sent + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((control == START) && ctx_req_valid && ctx_req_ready) begin
      start_tag <= wb_count;
    end
    if (ctx_rsp_valid) begin
      start_crc <= ctx_rsp_data.crc;
      working_flow <= burst_flow;
    end
    if ((control == START) && (control_next == START_CHECK)) begin
      start_shortcut <= 1'b1;
    end else if ((control == START) && (control_next == START_READ)) begin
      start_shortcut <= 1'b0;
    end
  end

  // Control and burst registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= IDLE;
      cut_pending <= 1'b0;
      cut_after_end <= 1'b0;
      burst_over <= 1'b0;
    end else begin
      control <= control_next;
      // A cut that comes after the ingress port had finished the burst, whose
      // last beats went with the FIFO, belongs to a later segment. The frame's
      // close then follows the rule for a header that ended in an earlier one.
      // The flag is kept until CLOSE is left, because CLOSE may wait for the
      // job register. The cut burst of a reset is closed as soon as its
      // segment header has been taken.
      if (closed) begin
        cut_after_end <= 1'b0;
      end
      if (control == CLOSE) begin
        cut_pending <= 1'b0;
      end else if (fifo_cut && (control inside {PAYLOAD, CHECK, DECIDE, ALLOC})) begin
        cut_pending <= 1'b1;
        cut_after_end <= fifo_cut_ended || burst_over;
      end else if (start_commit && cut_waiting) begin
        cut_pending <= 1'b1;
      end
      if ((control == IDLE) || (control == START)) begin
        burst_over <= 1'b0;
      end else if (step && beat_done && head.last) begin
        burst_over <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (((control == IDLE) || (control == FINISH)) && (control_next != control) && head_valid && head.first) begin
      burst_flow <= head.flow;
      burst_channel <= head.channel;
      burst_sid <= head.data[29:16];
    end
  end

  // Byte offset in the head beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (beat_pop || (control == IDLE) || (control == START)) begin
      offset <= '0;
    end else if (step) begin
      offset <= offset + room[2:0];
    end
  end

  // A beat of which some bytes are used stays at the FIFO's head through an
  // ingress clear until it is popped
  assign hold_head = (offset != 3'd0);
  assign pop = beat_pop;

  // Jobs
  assign job_busy = job_valid && !job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job <= job_next;
    end
  end

  // Quarantine slot writes
  assign write_busy = q_write_valid && !q_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_write_valid <= 1'b0;
    end else if (write_load) begin
      q_write_valid <= 1'b1;
    end else if (q_write_ready) begin
      q_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      q_write <= write_next;
    end
  end

  // Quarantine descriptor request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_alloc_valid <= 1'b0;
      alloc_answered <= 1'b0;
    end else begin
      if ((control == DECIDE) && (control_next == ALLOC)) begin
        q_alloc_valid <= 1'b1;
      end else if (q_alloc_ready) begin
        q_alloc_valid <= 1'b0;
      end
      if (q_alloc_done) begin
        alloc_answered <= 1'b1;
      end else if ((control == ALLOC) && (control_next != ALLOC)) begin
        alloc_answered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((control == DECIDE) && (control_next == ALLOC)) begin
      q_alloc.flow <= burst_flow;
      q_alloc.channel <= burst_channel;
      q_alloc.said <= said;
      q_alloc.key_sequence <= check_key_sequence;
      q_alloc.sid <= check_sid;
      q_alloc.length <= check_length;
      q_alloc.key_ready <= check_match;
    end
    if (q_alloc_done) begin
      alloc_ok <= q_alloc_ok;
      alloc_id <= q_alloc_id;
      alloc_generation <= q_alloc_generation;
    end
  end

  // Key lookups. The first lookup of a frame brings its last round key and IV, and
  // round key 0 as well when the residual is near; otherwise a second lookup fetches
  // round key 0 while the frame runs. A lookup still open when its frame ends is left
  // to finish and its answer is dropped.
  assign lookup_allowed = ((control == START_CHECK) && bound && !start_gap)
                       || (control == START_KEY)
                       || (control == PAYLOAD)
                       || (control == CHECK)
                       || (control == DECIDE)
                       || (control == ALLOC);
  assign lookup_early = (control == START_CHECK) ? resume_early : frame_early;

  // The key of a new MAC header is asked for as soon as the header is in,
  // before the checks decide, so that a short PDU's residual finds round key 0.
  // The answer is dropped unless the decision makes the frame live.
  assign lookup_header = (control == CHECK) && bound;
  assign header_early = (header_length[3:0] != 4'd12) && (header_length <= 11'd32);
  assign header_lost = decided && header_lookup && !frame_new;
  assign lookup_issue_full = (live && !key_requested) || lookup_header;
  assign lookup_issue = lookup_allowed
                     && !kt_req_valid
                     && !lookup_busy
                     && (lookup_issue_full || (live && frame_residual && key_ready && !rk0_requested));
  assign lookup_answer = kt_rsp_valid && lookup_busy && !lookup_stale && !frame_new && !frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kt_req_valid <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_stale <= 1'b0;
      header_lookup <= 1'b0;
      key_requested <= 1'b0;
      key_ready <= 1'b0;
      rk0_requested <= 1'b0;
      rk0_ready <= 1'b0;
    end else begin
      if (lookup_issue) begin
        kt_req_valid <= 1'b1;
      end else if (kt_req_ready) begin
        kt_req_valid <= 1'b0;
      end

      if (kt_req_valid && kt_req_ready) begin
        lookup_busy <= 1'b1;
      end else if (kt_rsp_valid) begin
        lookup_busy <= 1'b0;
      end

      if (kt_rsp_valid && lookup_busy) begin
        lookup_stale <= 1'b0;
      end else if (((frame_new && !header_lookup) || frame_end || header_lost) && (kt_req_valid || lookup_busy)) begin
        lookup_stale <= 1'b1;
      end

      if (lookup_issue && lookup_header) begin
        header_lookup <= 1'b1;
      end else if (decided || frame_end) begin
        header_lookup <= 1'b0;
      end

      if (frame_new || frame_end) begin
        key_requested <= frame_new && header_lookup;
        key_ready <= 1'b0;
        rk0_requested <= frame_new && header_lookup && lookup_rk0;
        rk0_ready <= 1'b0;
      end else begin
        if (lookup_issue && lookup_issue_full) begin
          key_requested <= 1'b1;
        end
        if (lookup_issue && (!lookup_issue_full || lookup_early)) begin
          rk0_requested <= 1'b1;
        end
        if (lookup_answer && lookup_full) begin
          key_ready <= 1'b1;
        end
        if (lookup_answer && lookup_rk0) begin
          rk0_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue && lookup_header) begin
      kt_req_said <= said;
      kt_req_parity <= header_key_sequence[0];
      kt_req_rk0 <= header_early;
      lookup_full <= 1'b1;
      lookup_rk0 <= header_early;
    end else if (lookup_issue) begin
      kt_req_said <= said;
      kt_req_parity <= parity;
      kt_req_rk0 <= !lookup_issue_full || lookup_early;
      lookup_full <= lookup_issue_full;
      lookup_rk0 <= !lookup_issue_full || lookup_early;
    end
  end

  // Working context: loaded by a context read, changed by the payload steps, the header
  // decision and the segment's start and end
  always_comb begin
    fill_read = '0;
    for (int index = 0; index < 16; index++) begin
      if (ctx_rsp_data.partial[120-8*index]) begin
        fill_read = 4'(index);
      end
    end
  end

  assign decided = (control == DECIDE) && (control_next != DECIDE);
  assign allocated = (control == ALLOC) && (control_next != ALLOC);
  assign closed = (control == CLOSE) && (control_next != CLOSE);

  // Residual of a frame taken up again: in the clear phase 12 - fill clear bytes
  // come before the encrypted ones
  always_comb begin
    if (phase == PHASE_CLEAR) begin
      resume_residual = (remaining[3:0] + fill + 4'd4) != 4'd0;
    end else begin
      resume_residual = (remaining[3:0] + fill) != 4'd0;
    end
    resume_early = resume_residual && (remaining <= 14'd16);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_RESYNC;
      fill <= '0;
      remaining <= '0;
      pointer_skip <= 1'b0;
      iv_pending <= 1'b0;
      bound <= 1'b0;
    end else if (ctx_rsp_valid) begin
      fill <= fill_read;
      parity <= ctx_rsp_data.parity;
      phase <= ctx_rsp_data.phase;
      iv_pending <= ctx_rsp_data.spare[0];
      expected <= ctx_rsp_data.expected_sequence;
      remaining <= {3'd0, ctx_rsp_data.remaining};
      said <= ctx_rsp_data.said;
      bound <= ctx_rsp_data.bound;
      pointer_skip <= 1'b0;
      frame_key_sequence <= {3'd0, ctx_rsp_data.parity};
      frame_length <= '0;
    end else if ((control == START) && (control_next == START_CHECK)) begin
      // A same-flow segment skips the read, but its frame reports what a read
      // would give, so that the status word does not depend on the neighbours
      frame_key_sequence <= {3'd0, parity};
      frame_length <= '0;
    end else if (decided) begin
      fill <= '0;
      if (check_resync) begin
        phase <= PHASE_RESYNC;
      end else if (check_skip) begin
        phase <= PHASE_SKIP;
        remaining <= {3'd0, check_length};
      end else if (check_match && !check_held) begin
        phase <= PHASE_CLEAR;
        remaining <= {3'd0, check_length};
        parity <= check_key_sequence[0];
        frame_key_sequence <= check_key_sequence;
        frame_length <= check_length;
        iv_pending <= 1'b1;
      end
    end else if (allocated) begin
      phase <= alloc_ok ? PHASE_QUARANTINE_CLEAR : PHASE_SKIP;
      remaining <= {3'd0, check_length};
      parity <= check_key_sequence[0];
      frame_key_sequence <= check_key_sequence;
      frame_length <= check_length;
    end else if (closed) begin
      phase <= PHASE_RESYNC;
      pointer_skip <= 1'b0;
    end else if (start_commit) begin
      expected <= segment_sequence + 13'd1;
      if (start_gap || (phase == PHASE_RESYNC)) begin
        fill <= '0;
        pointer_skip <= segment_pfi;
        if (!segment_pfi) begin
          phase <= PHASE_RESYNC;
        end else if (segment_pointer == 14'd0) begin
          phase <= PHASE_HEADER;
        end else begin
          phase <= PHASE_SKIP;
          remaining <= segment_pointer;
        end
      end
    end else if (written && pointer_skip) begin
      phase <= PHASE_RESYNC;
      pointer_skip <= 1'b0;
    end else if (step) begin
      if (counted) begin
        remaining <= remaining_next;
      end
      case (phase)
        PHASE_HEADER: begin
          fill <= merged_count[3:0];
          pointer_skip <= 1'b0;
        end
        PHASE_CLEAR, PHASE_QUARANTINE_CLEAR: begin
          fill <= field_full ? 4'd0 : merged_count[3:0];
          if (field_full) begin
            phase <= (phase == PHASE_CLEAR) ? PHASE_CIPHER : PHASE_QUARANTINE_CIPHER;
          end
        end
        PHASE_CIPHER, PHASE_QUARANTINE_CIPHER: begin
          if (pdu_done) begin
            fill <= '0;
          end else if (field_full) begin
            fill <= 4'(merged_count - 5'd16);
          end else begin
            fill <= merged_count[3:0];
          end
          if (field_full) begin
            iv_pending <= 1'b0;
          end
          if (pdu_done) begin
            phase <= PHASE_HEADER;
          end
        end
        PHASE_SKIP: begin
          if (pdu_done) begin
            phase <= PHASE_HEADER;
            fill <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Residual of the frame in progress, and whether round key 0 comes with its first lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_residual <= 1'b0;
      frame_early <= 1'b0;
    end else if (decided) begin
      frame_residual <= (check_length[3:0] != 4'd12);
      frame_early <= (check_length[3:0] != 4'd12) && (check_length <= 11'd32);
    end else if (resumed) begin
      frame_residual <= resume_residual;
      frame_early <= resume_early;
    end
  end

  // Wide registers. The chain and round key 0 registers also hold the key and IV of
  // an LDKEY while its packet is decoded.
  always_ff @(posedge clk) begin
    if (config_store_key && config_store_high) begin
      chain[127:64] <= head.data;
    end else if (config_store_key) begin
      chain[63:0] <= head.data;
    end else if (ctx_rsp_valid) begin
      chain <= ctx_rsp_data.chain;
    end else if (lookup_answer && lookup_full && iv_pending) begin
      chain <= kt_rsp_iv;
    end else if (allocated && alloc_ok) begin
      chain <= {120'd0, alloc_id, alloc_generation};
    end else if (step && (phase == PHASE_CIPHER) && field_full) begin
      chain <= field;
    end

    if (ctx_rsp_valid) begin
      carried <= ctx_rsp_data.partial[120:1];
    end else if (step && cipher && field_full) begin
      carried <= {merged[55:0], 64'd0};
    end else if (step) begin
      carried <= merged[183:64];
    end

    if (lookup_answer && lookup_full) begin
      last_key <= kt_rsp_last_key;
    end

    if (config_store_iv && config_store_high) begin
      round_key0[127:64] <= head.data;
    end else if (config_store_iv) begin
      round_key0[63:0] <= head.data;
    end else if (lookup_answer && lookup_rk0) begin
      round_key0 <= kt_rsp_rk0;
    end
  end

endmodule
