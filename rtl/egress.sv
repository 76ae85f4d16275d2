// Egress: in-order release of the order queue as output beats
//
// The head entry is taken once its lane result is there. Its first beat goes
// straight into the output register and the rest of the entry waits in the hold
// register, which takes the next entry as its own last beat leaves, so beats
// follow at one a cycle. A spill register behind the output register lets the
// producer run from registered state, and egr_ready only moves beats between
// the two. Each data beat enters a CRC stage, which a cycle later updates the
// live or the replay CRC and completes the status beat of a frame. Segment
// jobs set the live CRC from the context or from the window of recent
// write-backs, and write it back.
module egress
  import sailor_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ord_valid,
  output logic                    ord_ready,
  input  order_t                  ord,

  input  logic [LANES-1:0]        lane_res_valid,
  output logic [LANES-1:0]        lane_res_taken,
  input  logic [LANES-1:0][127:0] lane_res_data,

  output logic                    wb_valid,
  output logic [8:0]              wb_flow,
  output logic [31:0]             wb_crc,
  output logic [3:0]              wb_count,

  output logic                    egr_valid,
  input  logic                    egr_ready,
  output logic [63:0]             egr_data,
  output logic                    egr_first,
  output logic                    egr_last,
  output logic [3:0]              egr_bytes,
  output logic [1:0]              egr_kind,
  output logic [3:0]              egr_channel,
  output logic [8:0]              egr_flow
);

  // An entry, with the lane result in place of its data
  typedef struct packed {
    job_kind_e    kind;
    logic [127:0] data;
    logic [63:0]  status;
    logic [4:0]   bytes;
    logic         frame_first;
    logic         frame_last;
    logic         replay;
    logic [8:0]   flow;
    logic [3:0]   channel;
  } item_t;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [3:0]  bytes;
    logic [1:0]  kind;
    logic [3:0]  channel;
    logic [8:0]  flow;
  } output_beat_t;

  typedef enum logic [1:0] {
    BEAT_FIRST = 2'd0,
    BEAT_SECOND = 2'd1,
    BEAT_STATUS = 2'd2
  } beat_e;

  function automatic logic uses_lane(input job_kind_e kind);
    return (kind == JOB_BLOCK) || (kind == JOB_RESIDUAL);
  endfunction

  function automatic logic has_second(input item_t item);
    return (item.kind == JOB_CLEAR) || (item.kind == JOB_BLOCK)
        || ((item.kind == JOB_RESIDUAL) && (item.bytes > 5'd8));
  endfunction

  function automatic logic has_status(input item_t item);
    return uses_lane(item.kind) && item.frame_last;
  endfunction

  function automatic logic more_beats(input item_t item, input beat_e beat);
    return ((beat == BEAT_FIRST) && has_second(item))
        || ((beat != BEAT_STATUS) && has_status(item));
  endfunction

  function automatic beat_e following(input item_t item, input beat_e beat);
    return ((beat == BEAT_FIRST) && has_second(item)) ? BEAT_SECOND : BEAT_STATUS;
  endfunction

  function automatic logic [3:0] data_bytes(input item_t item, input beat_e beat);
    logic [3:0] count;
    count = 4'd8;
    if ((item.kind == JOB_CLEAR) && (beat == BEAT_SECOND)) begin
      count = 4'd4;
    end else if ((item.kind == JOB_RESIDUAL) && (beat == BEAT_SECOND)) begin
      count = 4'(item.bytes - 5'd8);
    end else if ((item.kind == JOB_RESIDUAL) && (item.bytes < 5'd8)) begin
      count = item.bytes[3:0];
    end
    return count;
  endfunction

  // Bytes of a data beat. The residual's keystream bytes beyond its length
  // never leave.
  function automatic logic [63:0] payload(input item_t item, input beat_e beat);
    logic [63:0] raw;
    logic [63:0] result;
    logic [3:0]  count;
    raw = (beat == BEAT_SECOND) ? item.data[63:0] : item.data[127:64];
    count = data_bytes(item, beat);
    for (int position = 0; position < 8; position++) begin
      result[63 - 8 * position -: 8] = (position < int'(count)) ? raw[63 - 8 * position -: 8] : 8'd0;
    end
    return result;
  endfunction

  function automatic output_beat_t make_beat(input item_t item, input beat_e beat, input logic [63:0] bytes,
                                             input logic crc_good);
    output_beat_t result;
    result.channel = item.channel;
    result.flow = item.flow;
    if (beat == BEAT_STATUS) begin
      result.data = {crc_good ? STATUS_OK : STATUS_CRC_ERROR, item.status[59:0]};
      result.first = 1'b1;
      result.last = 1'b1;
      result.bytes = 4'd8;
      result.kind = KIND_STATUS;
    end else if ((item.kind == JOB_STATUS) || (item.kind == JOB_REPLY)) begin
      result.data = item.data[127:64];
      result.first = 1'b1;
      result.last = 1'b1;
      result.bytes = 4'd8;
      result.kind = (item.kind == JOB_STATUS) ? KIND_STATUS : KIND_REPLY;
    end else begin
      result.data = bytes;
      result.first = (item.kind == JOB_CLEAR) && (beat == BEAT_FIRST) && item.frame_first;
      result.last = has_status(item) && ((beat == BEAT_SECOND) || !has_second(item));
      result.bytes = data_bytes(item, beat);
      result.kind = KIND_DATA;
    end
    return result;
  endfunction

  logic [LANES-1:0] head_lane;
  logic             head_uses_lane;
  logic             head_ready;
  logic             head_beats;
  logic [127:0]     head_result;
  item_t            head_item;

  logic             hold_valid;
  item_t            hold;
  beat_e            hold_beat;
  item_t            current;
  beat_e            current_beat;
  logic             current_more;
  logic             space;
  logic             push;
  logic             take_head;
  logic             segment_job;
  logic [63:0]      current_payload;
  output_beat_t     beat;

  output_beat_t     out;
  output_beat_t     spill;
  logic             spill_valid;
  logic             out_taken;

  logic             crc_pending;
  logic [63:0]      crc_data;
  logic [3:0]       crc_count;
  logic             crc_start;
  logic             crc_replay;
  logic [31:0]      crc_input;
  logic [31:0]      crc_next;
  logic             crc_match;
  logic [31:0]      live_crc;
  logic [31:0]      replay_crc;
  logic             live_good;
  logic             replay_good;
  logic             current_good;

  logic             segment_start;
  logic             segment_end;
  logic [31:0]      live_now;
  logic [3:0]       distance;
  logic             forward_hit;
  logic [31:0]      forward_crc;
  logic [31:0]      start_crc;
  logic [WRITEBACK_WINDOW-1:0][8:0]  window_flow;
  logic [WRITEBACK_WINDOW-1:0][31:0] window_crc;

  // Head of the order queue, with its lane result
  always_comb begin
    head_result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_lane[lane] = (ord.lane == 3'(lane));
      if (head_lane[lane]) begin
        head_result = head_result | lane_res_data[lane];
      end
    end
  end

  assign head_uses_lane = uses_lane(ord.kind);
  assign head_ready = ord_valid && (!head_uses_lane || |(head_lane & lane_res_valid));
  assign head_beats = (ord.kind != JOB_SEGMENT_START) && (ord.kind != JOB_SEGMENT_END);

  always_comb begin
    head_item.kind = ord.kind;
    head_item.data = head_uses_lane ? head_result : ord.data;
    head_item.status = ord.data[127:64];
    head_item.bytes = ord.bytes;
    head_item.frame_first = ord.frame_first;
    head_item.frame_last = ord.frame_last;
    head_item.replay = ord.replay;
    head_item.flow = ord.flow;
    head_item.channel = ord.channel;
  end

  // Producer: one beat a cycle from the hold register, else from the head
  assign current = hold_valid ? hold : head_item;
  assign current_beat = hold_valid ? hold_beat : BEAT_FIRST;
  assign current_more = more_beats(current, current_beat);
  assign space = !spill_valid;
  assign push = space && (hold_valid || (head_ready && head_beats));

  // The hold register takes the next entry only as its own last beat leaves.
  // Segment jobs have no beat and pass only with the hold register empty, so
  // that every beat before them has reached the CRC stage.
  always_comb begin
    if (hold_valid) begin
      take_head = head_ready && head_beats && space && !current_more;
    end else begin
      take_head = head_ready && (space || !head_beats);
    end
  end

  assign segment_job = take_head && !head_beats;
  assign ord_ready = take_head;
  assign lane_res_taken = (take_head && head_uses_lane) ? head_lane : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_beat <= BEAT_FIRST;
    end else if (push) begin
      if (current_more) begin
        hold_valid <= 1'b1;
        hold_beat <= following(current, current_beat);
      end else if (hold_valid && take_head) begin
        hold_beat <= BEAT_FIRST;
      end else begin
        hold_valid <= 1'b0;
      end
    end
  end

  // The hold register loads the head whenever it is empty or giving its last
  // beat, and only hold_valid says whether the head was taken. This keeps the
  // handshake off the enables of its 216 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (!hold_valid || (space && !current_more)) begin
      hold <= head_item;
    end
  end

  // A status beat follows its own frame's last data beat, so a pending update
  // is always that beat's
  assign current_good = crc_pending ? crc_match : (current.replay ? replay_good : live_good);
  assign current_payload = payload(current, current_beat);
  assign beat = make_beat(current, current_beat, current_payload, current_good);

  // Output and spill registers. The spill register loads every beat while it
  // is empty, and egr_ready reaches only the output register's enable.
  assign out_taken = egr_valid && egr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (!egr_valid || out_taken) begin
        egr_valid <= spill_valid || push;
        spill_valid <= 1'b0;
      end else if (push) begin
        spill_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out <= '0;
    end else if ((!egr_valid || out_taken) && (spill_valid || hold_valid || ord_valid)) begin
      out <= spill_valid ? spill : beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill <= '0;
    end else if (!spill_valid) begin
      spill <= beat;
    end
  end

  assign egr_data = out.data;
  assign egr_first = out.first;
  assign egr_last = out.last;
  assign egr_bytes = out.bytes;
  assign egr_kind = out.kind;
  assign egr_channel = out.channel;
  assign egr_flow = out.flow;

  // CRC stage, loaded every cycle and marked by crc_pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
      crc_data <= '0;
      crc_count <= 4'd8;
      crc_start <= 1'b0;
      crc_replay <= 1'b0;
    end else begin
      crc_pending <= push && (beat.kind == KIND_DATA);
      crc_data <= current_payload;
      crc_count <= beat.bytes;
      crc_start <= beat.first;
      crc_replay <= current.replay;
    end
  end

  assign crc_input = crc_start ? 32'hffff_ffff : (crc_replay ? replay_crc : live_crc);

  crc32_beat u_crc (
    .state         (crc_input),
    .data          (crc_data),
    .count         (crc_count),
    .next_state    (crc_next),
    .residue_match (crc_match)
  );

  // CRC registers, one for live frames and one for replayed frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_crc <= '0;
      replay_good <= 1'b0;
    end else if (crc_pending && crc_replay) begin
      replay_crc <= crc_next;
      replay_good <= crc_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_crc <= '0;
      live_good <= 1'b0;
    end else if (segment_start) begin
      // A frame left open without a segment end (BIND) may still have a beat
      // in the CRC stage; the segment start replaces it
      live_crc <= start_crc;
    end else if (crc_pending && !crc_replay) begin
      live_crc <= crc_next;
      live_good <= crc_match;
    end
  end

  // Segment jobs
  assign segment_start = segment_job && (ord.kind == JOB_SEGMENT_START);
  assign segment_end = segment_job && (ord.kind == JOB_SEGMENT_END);

  // Forwarding. The segment start's context read saw every write-back whose
  // count is below its tag. Window entry i holds the write-back counted
  // wb_count - 1 - i, so the entries at or after the tag are those below the
  // distance, and the one in the write-back register came after the read in
  // any case. The newest of the flow wins.
  assign distance = wb_count - ord.tag;

  always_comb begin
    forward_hit = wb_valid && (wb_flow == ord.flow);
    forward_crc = wb_crc;
    for (int entry = 0; entry < WRITEBACK_WINDOW; entry++) begin
      if (!forward_hit && (4'(entry) < distance) && (window_flow[entry] == ord.flow)) begin
        forward_hit = 1'b1;
        forward_crc = window_crc[entry];
      end
    end
  end

  assign start_crc = forward_hit ? forward_crc : ord.data[31:0];

  // Write-back, with the beat still in the CRC stage
  assign live_now = (crc_pending && !crc_replay) ? crc_next : live_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_flow <= '0;
      wb_crc <= '0;
    end else begin
      wb_valid <= segment_end;
      if (segment_end) begin
        wb_flow <= ord.flow;
        wb_crc <= live_now;
      end
    end
  end

  // Window and count move at the edge that writes the context, so a write-back
  // takes the count before its increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_count <= 4'd0;
      window_flow <= '0;
      window_crc <= '0;
    end else if (wb_valid) begin
      wb_count <= wb_count + 4'd1;
      window_flow <= {window_flow[WRITEBACK_WINDOW-2:0], wb_flow};
      window_crc <= {window_crc[WRITEBACK_WINDOW-2:0], wb_crc};
    end
  end

endmodule
