// Quarantine: PDUs whose key is not valid yet, held in 512 slots of 16 bytes
// (two 512x64 macros) with 16 descriptors. The parser allocates a descriptor
// with its slots at the tail of the slot ring and writes the slots as they fill.
// A descriptor leaves through the replay engine, replayed, as a status word or,
// when its flow was bound again while it arrived, silently. It is free at once,
// and its slots are reclaimed when every older one has left.
module quarantine
  import sailor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0]        query_flow,
  output logic              flow_held,
  output logic              flow_replayable,

  input  logic              alloc_valid,
  output logic              alloc_ready,
  input  quarantine_alloc_t alloc,
  output logic              alloc_done,
  output logic              alloc_ok,
  output logic [3:0]        alloc_id,
  output logic [3:0]        alloc_generation,

  input  logic              write_valid,
  output logic              write_ready,
  input  quarantine_write_t write,
  output logic              write_staged,

  input  logic              abandon_valid,
  input  logic [8:0]        abandon_flow,

  input  logic              timeout_valid,
  input  logic [15:0]       timeout_value,

  input  logic              key_event_valid,
  input  logic              key_event_activate,
  input  logic [6:0]        key_event_said,
  input  logic [3:0]        key_event_key_sequence,

  output logic              kt_req_valid,
  input  logic              kt_req_ready,
  output logic [6:0]        kt_req_said,
  output logic              kt_req_parity,
  output logic              kt_req_rk0,
  input  logic              kt_rsp_valid,
  input  logic [127:0]      kt_rsp_last_key,
  input  logic [127:0]      kt_rsp_iv,
  input  logic [127:0]      kt_rsp_rk0,

  output logic              job_valid,
  input  logic              job_ready,
  output job_t              job
);

  localparam int COUNT = QUARANTINE_DESCRIPTORS;

  typedef enum logic [1:0] {
    ALLOC_IDLE   = 2'd0,
    ALLOC_COUNT  = 2'd1,
    ALLOC_DECIDE = 2'd2,
    ALLOC_COMMIT = 2'd3
  } alloc_state_e;

  // Descriptors
  logic [COUNT-1:0]        live;
  logic [COUNT-1:0][3:0]   generation;
  logic [COUNT-1:0][8:0]   flow;
  logic [COUNT-1:0][3:0]   channel;
  logic [COUNT-1:0][6:0]   said;
  logic [COUNT-1:0][3:0]   key_sequence;
  logic [COUNT-1:0][13:0]  sid;
  logic [COUNT-1:0][10:0]  length;
  logic [COUNT-1:0][8:0]   first_slot;
  logic [COUNT-1:0][8:0]   next_slot;
  logic [COUNT-1:0]        complete;
  logic [COUNT-1:0]        aborted;
  logic [COUNT-1:0][3:0]   abort_code;
  logic [COUNT-1:0]        key_ready;

  // Slot ring
  logic [8:0]              tail;
  logic [8:0]              head;
  logic [9:0]              free_slots;

  // Allocation
  alloc_state_e            alloc_state;
  quarantine_alloc_t       request;
  logic [7:0]              request_slots;
  logic [COUNT-1:0]        lowest_free;
  logic [COUNT-1:0]        free_select;
  logic [3:0]              free_id;
  logic [3:0]              new_generation;
  logic                    any_free;
  logic                    granted;
  logic                    grant;
  logic                    commit;
  logic [COUNT-1:0]        request_same_flow;

  // Slot writes
  logic                    write_held;
  logic [3:0]              staged_id;
  logic [3:0]              staged_generation;
  logic [8:0]              staged_flow;
  logic [127:0]            staged_data;
  logic                    staged_last;
  logic                    staged_abort;
  logic [3:0]              staged_code;
  logic                    staged_hit;
  logic [8:0]              staged_slot;
  logic                    drain;
  logic                    macro_write;

  // Abandoned PDUs
  logic                    abandon;
  logic [8:0]              abandon_target;

  // Key events
  logic                    event_valid;
  logic                    event_activate;
  logic [6:0]              event_said;
  logic [3:0]              event_key_sequence;

  // Queries
  logic [COUNT-1:0]        query_match;
  logic [COUNT-1:0]        leaving;

  // Order, timer and replay
  logic [COUNT-1:0]        ahead;
  logic [COUNT-1:0]        oldest;
  logic [COUNT-1:0]        candidate;
  logic [COUNT-1:0]        pick;
  logic                    pick_status;
  logic [COUNT-1:0]        expired;
  logic [COUNT-1:0]        engine;
  logic                    leave;
  logic [8:0]              engine_flow;
  logic [3:0]              engine_channel;
  logic [6:0]              engine_said;
  logic [3:0]              engine_key_sequence;
  logic [13:0]             engine_sid;
  logic [10:0]             engine_length;
  logic [8:0]              engine_first_slot;
  logic [3:0]              engine_code;
  logic                    engine_key_ready;

  // Macros
  logic                    read_want;
  logic [8:0]              read_address;
  logic                    read_go;
  logic                    read_hold;
  logic                    ram_enable;
  logic [8:0]              ram_address;
  logic [127:0]            ram_read_data;

  function automatic logic [7:0] slot_count(input logic [10:0] pdu_length);
    logic [10:0] encrypted;
    encrypted = pdu_length - 11'd12;
    slot_count = 8'd1 + {1'b0, encrypted[10:4]} + {7'd0, (encrypted[3:0] != 4'd0)};
  endfunction

  // Allocation: the request is taken, its slot count formed, granted or
  // refused against the free descriptors and the free slots, then committed.
  // The grant has a cycle of its own because it enables every field of a
  // descriptor.
  assign alloc_ready = (alloc_state == ALLOC_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_state <= ALLOC_IDLE;
      alloc_done <= 1'b0;
      grant <= 1'b0;
    end else begin
      alloc_done <= (alloc_state == ALLOC_COMMIT);
      grant <= (alloc_state == ALLOC_DECIDE) && granted;
      case (alloc_state)
        ALLOC_IDLE: begin
          if (alloc_valid) begin
            alloc_state <= ALLOC_COUNT;
          end
        end
        ALLOC_COUNT: begin
          alloc_state <= ALLOC_DECIDE;
        end
        ALLOC_DECIDE: begin
          alloc_state <= ALLOC_COMMIT;
        end
        default: begin
          alloc_state <= ALLOC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_ready) begin
      request <= alloc;
    end
    if (alloc_state == ALLOC_COUNT) begin
      request_slots <= slot_count(request.length);
    end
  end

  // Lowest free descriptor, chosen while the slot count forms. Only a grant
  // makes a descriptor live, so it is still free when the grant comes.
  always_comb begin
    lowest_free = '0;
    for (int index = COUNT - 1; index >= 0; index--) begin
      if (!live[index]) begin
        lowest_free = COUNT'(1) << index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_state == ALLOC_COUNT) begin
      free_select <= lowest_free;
      any_free <= !(&live);
    end
  end

  always_comb begin
    free_id = '0;
    for (int index = 0; index < COUNT; index++) begin
      if (free_select[index]) begin
        free_id |= 4'(index);
      end
    end
  end

  assign new_generation = generation[free_id] + 4'd1;

  // Overflow: no descriptor free, or too few slots at the tail of the ring
  assign granted = any_free && ({2'd0, request_slots} <= free_slots);
  assign commit = grant;

  always_comb begin
    for (int index = 0; index < COUNT; index++) begin
      request_same_flow[index] = (flow[index] == request.flow);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_state == ALLOC_DECIDE) begin
      alloc_ok <= granted;
      alloc_id <= free_id;
      alloc_generation <= new_generation;
    end
  end

  // Descriptor fields that stay as allocated
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNT; index++) begin
      if (commit && free_select[index]) begin
        flow[index] <= request.flow;
        channel[index] <= request.channel;
        said[index] <= request.said;
        key_sequence[index] <= request.key_sequence;
        sid[index] <= request.sid;
        length[index] <= request.length;
        first_slot[index] <= tail;
      end
    end
  end

  // Descriptor state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      generation <= '0;
    end else begin
      for (int index = 0; index < COUNT; index++) begin
        if (commit && free_select[index]) begin
          live[index] <= 1'b1;
          generation[index] <= new_generation;
        end else if (leave && engine[index]) begin
          live[index] <= 1'b0;
        end
      end
    end
  end

  // Writes and closes
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNT; index++) begin
      if (commit && free_select[index]) begin
        next_slot[index] <= tail;
        complete[index] <= 1'b0;
        aborted[index] <= 1'b0;
      end else if (drain && staged_hit && (staged_id == 4'(index))) begin
        if (staged_abort) begin
          complete[index] <= 1'b1;
          aborted[index] <= 1'b1;
          abort_code[index] <= staged_code;
        end else begin
          next_slot[index] <= staged_slot + 9'd1;
          complete[index] <= staged_last;
        end
      end else if (abandon && live[index] && !complete[index] && (flow[index] == abandon_target)) begin
        complete[index] <= 1'b1;
        aborted[index] <= 1'b1;
        abort_code[index] <= STATUS_OK;
      end
    end
  end

  // BIND of a flow abandons its PDU still arriving: the descriptor is closed
  // with the code OK, which the replay engine takes as leave without a status
  // word. The parser sends it only once its slot writes have drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon <= 1'b0;
    end else begin
      abandon <= abandon_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (abandon_valid) begin
      abandon_target <= abandon_flow;
    end
  end

  // Slot ring. The head is the first slot of the oldest live descriptor, or the
  // tail when none is live. Both registers lag the descriptors by a cycle, which
  // only ever shows fewer free slots, and a grant comes three cycles after the
  // commit before it, so it always sees that commit's tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      free_slots <= 10'd512;
    end else begin
      if (commit) begin
        tail <= tail + {1'b0, request_slots};
      end
      if (live == '0) begin
        head <= tail;
        free_slots <= 10'd512;
      end else begin
        for (int index = 0; index < COUNT; index++) begin
          if (oldest[index]) begin
            head <= first_slot[index];
          end
        end
        free_slots <= {1'b0, head - tail};
      end
    end
  end

  // Slot write stage. A write waits here while a read holds the macros. The
  // live bit matters after a core reset, which leaves the flags of a PDU cut
  // in mid-write as they were. A descriptor that left by timeout while its PDU
  // arrived may be allocated again, so a write must match its flow as well as
  // its generation, which repeats after 16 allocations.
  assign write_ready = !(write_held && read_hold);
  assign write_staged = write_held;
  assign drain = write_held && !read_hold;
  assign staged_hit = live[staged_id] && (generation[staged_id] == staged_generation) && !complete[staged_id]
                   && (flow[staged_id] == staged_flow);
  assign macro_write = drain && staged_hit && !staged_abort;
  assign staged_slot = next_slot[staged_id];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else if (write_valid && write_ready) begin
      write_held <= 1'b1;
    end else if (drain) begin
      write_held <= 1'b0;
    end
  end

  // The byte count is not kept, since the PDU length gives it
  always_ff @(posedge clk) begin
    if (write_valid && write_ready) begin
      staged_id <= write.id;
      staged_generation <= write.generation;
      staged_flow <= write.flow;
      staged_data <= write.data;
      staged_last <= write.last;
      staged_abort <= write.abort;
      staged_code <= write.abort_code;
    end
  end

  // Key events of the key table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= key_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_event_valid) begin
      event_activate <= key_event_activate;
      event_said <= key_event_said;
      event_key_sequence <= key_event_key_sequence;
    end
  end

  // Key validity of each descriptor, as set at its header and changed since by
  // ACTKEY and LDKEY of its SAID. ACTKEY k also clears the other sequences of
  // parity k[0], since the key table then holds k for that parity, so the bit
  // always says whether the descriptor's own sequence is valid.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNT; index++) begin
      if (commit && free_select[index]) begin
        key_ready[index] <= request.key_ready;
      end else if (event_valid && (said[index] == event_said)
                   && (key_sequence[index][0] == event_key_sequence[0])) begin
        key_ready[index] <= event_activate && (key_sequence[index] == event_key_sequence);
      end
    end
  end

  // Flow queries for the parser. A flow is held while any descriptor of it is
  // live, also while the engine serves it, and replayable while its oldest one
  // can leave now or is leaving.
  always_comb begin
    for (int index = 0; index < COUNT; index++) begin
      query_match[index] = live[index] && (flow[index] == query_flow);
    end
  end

  assign leaving = (complete & (key_ready | aborted)) | engine;
  assign flow_held = |query_match;
  assign flow_replayable = |(query_match & ~ahead & leaving);

  // Candidates of the engine: no older descriptor of the flow, and either
  // complete with a valid key, an abort or the timeout passed, or still
  // arriving when the timeout passes, since its flow may never send the rest
  assign candidate = live & ~ahead & ((complete & (key_ready | aborted | expired)) | (~complete & expired));
  assign pick_status = |(pick & (aborted | ~key_ready | ~complete));

  // Descriptor fields of the one in service
  always_comb begin
    engine_flow = '0;
    engine_channel = '0;
    engine_said = '0;
    engine_key_sequence = '0;
    engine_sid = '0;
    engine_length = '0;
    engine_first_slot = '0;
    engine_code = '0;
    engine_key_ready = 1'b0;
    for (int index = 0; index < COUNT; index++) begin
      if (engine[index]) begin
        engine_flow |= flow[index];
        engine_channel |= channel[index];
        engine_said |= said[index];
        engine_key_sequence |= key_sequence[index];
        engine_sid |= sid[index];
        engine_length |= length[index];
        engine_first_slot |= first_slot[index];
        engine_code |= aborted[index] ? abort_code[index] : STATUS_TIMEOUT;
        engine_key_ready |= key_ready[index];
      end
    end
  end

  quarantine_order #(
    .COUNT (COUNT)
  ) u_order (
    .clk                (clk),
    .allocate           (commit),
    .allocate_select    (free_select),
    .allocate_same_flow (request_same_flow),
    .live               (live),
    .candidate          (candidate),
    .ahead              (ahead),
    .oldest             (oldest),
    .pick               (pick)
  );

  quarantine_timer #(
    .COUNT (COUNT)
  ) u_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .timeout_valid (timeout_valid),
    .timeout_value (timeout_value),
    .allocate      (commit),
    .allocate_id   (free_id),
    .expired       (expired)
  );

  quarantine_replay #(
    .COUNT (COUNT)
  ) u_replay (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pick                (pick),
    .pick_status         (pick_status),
    .engine              (engine),
    .leave               (leave),
    .engine_flow         (engine_flow),
    .engine_channel      (engine_channel),
    .engine_said         (engine_said),
    .engine_key_sequence (engine_key_sequence),
    .engine_sid          (engine_sid),
    .engine_length       (engine_length),
    .engine_first_slot   (engine_first_slot),
    .engine_code         (engine_code),
    .engine_key_ready    (engine_key_ready),
    .kt_req_valid        (kt_req_valid),
    .kt_req_ready        (kt_req_ready),
    .kt_req_said         (kt_req_said),
    .kt_req_parity       (kt_req_parity),
    .kt_req_rk0          (kt_req_rk0),
    .kt_rsp_valid        (kt_rsp_valid),
    .kt_rsp_last_key     (kt_rsp_last_key),
    .kt_rsp_iv           (kt_rsp_iv),
    .kt_rsp_rk0          (kt_rsp_rk0),
    .read_want           (read_want),
    .read_address        (read_address),
    .read_go             (read_go),
    .read_hold           (read_hold),
    .read_data           (ram_read_data),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job)
  );

  // Macros: a slot write goes first, a read takes the cycles in between
  assign read_go = read_want && !macro_write;
  assign ram_enable = macro_write || read_go;
  assign ram_address = macro_write ? staged_slot : read_address;

  sram_512x64 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (macro_write),
    .address    (ram_address),
    .write_data (staged_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[127:64])
  );

  sram_512x64 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (macro_write),
    .address    (ram_address),
    .write_data (staged_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[63:0])
  );

endmodule
