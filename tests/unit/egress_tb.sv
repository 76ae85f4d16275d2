`timescale 1ns / 1ps
// Unit testbench of egress: beats of every kind, the CRC check, the CRC write-back and its forwarding window
module egress_tb;
  import sailor_pkg::*;

  parameter int LANES = 5;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int DEPTH = 16;
  localparam int LIVE_FLOWS = 4;
  // Segment-end jobs outstanding at a segment start's context read, at most:
  // the parser holds the read while 7 are, but the read can be accepted in the
  // cycle that the previous segment ends, so 7 can be outstanding at the read
  localparam int OUTSTANDING_AT_READ = 7;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    ord_valid = 1'b0;
  logic                    ord_ready;
  order_t                  ord = '0;
  logic [LANES-1:0]        lane_res_valid = '0;
  logic [LANES-1:0]        lane_res_taken;
  logic [LANES-1:0][127:0] lane_res_data = '0;
  logic                    wb_valid;
  logic [8:0]              wb_flow;
  logic [31:0]             wb_crc;
  logic [3:0]              wb_count;
  logic                    egr_valid;
  logic                    egr_ready = 1'b0;
  logic [63:0]             egr_data;
  logic                    egr_first;
  logic                    egr_last;
  logic [3:0]              egr_bytes;
  logic [1:0]              egr_kind;
  logic [3:0]              egr_channel;
  logic [8:0]              egr_flow;

  egress #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord            (ord),
    .lane_res_valid (lane_res_valid),
    .lane_res_taken (lane_res_taken),
    .lane_res_data  (lane_res_data),
    .wb_valid       (wb_valid),
    .wb_flow        (wb_flow),
    .wb_crc         (wb_crc),
    .wb_count       (wb_count),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_first      (egr_first),
    .egr_last       (egr_last),
    .egr_bytes      (egr_bytes),
    .egr_kind       (egr_kind),
    .egr_channel    (egr_channel),
    .egr_flow       (egr_flow)
  );

  always #(PERIOD / 2) clk = ~clk;

  // An order entry with what the bench knows about it
  typedef struct {
    order_t       entry;
    logic [127:0] result;
    bit           good;
    logic [31:0]  crc_after;
    bit           read_done;
  } item_t;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [3:0]  bytes;
    logic [1:0]  kind;
    logic [3:0]  channel;
    logic [8:0]  flow;
  } beat_t;

  typedef struct packed {
    logic [127:0] result;
    int           ready_cycle;
  } result_t;

  typedef struct packed {
    logic [8:0]  flow;
    logic [31:0] crc;
  } writeback_t;

  typedef enum int {
    MODE_RANDOM,
    MODE_LATENCY,
    MODE_THROUGHPUT
  } mode_e;

  // Order queue, lanes and expectations
  order_t     queue [$];
  // Eight queues for up to six lanes: with an array of five, Verilator 5.046
  // loses a queue's contents on push_back through a variable index.
  result_t    lane_results [8][$];
  int         lane_last_ready [8];
  beat_t      expected [$];
  writeback_t expected_writebacks [$];
  logic [31:0] context_crc [512];

  // Live stream: segments of a few flows, frames that span them
  item_t      live_program [$];
  item_t      frame_items [LIVE_FLOWS][$];
  bit         frame_open [LIVE_FLOWS];
  logic [31:0] frame_crc [LIVE_FLOWS];
  int         last_segment_flow = 0;
  int         segment_ends = 0;

  // Replayed frames
  item_t      replay_program [$];

  // Settings of the running phase
  mode_e mode = MODE_RANDOM;
  int    push_percent = 80;
  int    ready_percent = 100;
  int    replay_percent = 30;
  int    result_delay_max = 16;
  int    segment_items_min = 1;
  int    segment_items_max = 6;
  int    long_frame_percent = 5;

  // Bench state
  int     errors = 0;
  int     cycle = 0;
  int     popped = 0;
  bit     pop_pending = 1'b0;
  bit [LANES-1:0] take_pending = '0;
  bit     offered = 1'b0;
  beat_t  offered_beat;
  int     writebacks_seen = 0;
  int     beats_seen = 0;

  // Counts for the summary
  int good_frames = 0;
  int bad_frames = 0;
  int replay_frames = 0;
  int stale_reads = 0;
  int most_outstanding = 0;
  int window_tests = 0;
  int writebacks_total = 0;
  int segment_starts = 0;
  int stalls = 0;
  int residual_beats = 0;

  // Latency and throughput measures
  int latency_result_edge = -1;
  int latency_beats [$];
  int latency_samples = 0;
  int throughput_first = -1;
  int throughput_last = -1;
  int throughput_beats = 0;

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic string show(input beat_t beat);
    return $sformatf("{data %h first %b last %b bytes %0d kind %0d channel %0d flow %0d}", beat.data, beat.first,
                     beat.last, beat.bytes, beat.kind, beat.channel, beat.flow);
  endfunction

  function automatic bit uses_lane(input job_kind_e kind);
    return (kind == JOB_BLOCK) || (kind == JOB_RESIDUAL);
  endfunction

  // CRC-32 of IEEE 802.3, one byte, register reflected and not inverted
  function automatic logic [31:0] crc_byte(input logic [31:0] start, input logic [7:0] value);
    logic [31:0] state;
    state = start ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      state = state[0] ? ((state >> 1) ^ 32'hedb88320) : (state >> 1);
    end
    return state;
  endfunction

  // The interface's rule: the CRC-32 of all bytes but the last four equals
  // those four, taken low byte first
  function automatic bit frame_good(input logic [7:0] bytes [$]);
    logic [31:0] state;
    logic [31:0] sent;
    state = 32'hffff_ffff;
    for (int index = 0; index < bytes.size() - 4; index++) begin
      state = crc_byte(state, bytes[index]);
    end
    sent = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
    return (~state) == sent;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] keep_bytes(input logic [63:0] value, input int count);
    logic [63:0] result;
    result = '0;
    for (int index = 0; index < count; index++) begin
      result[63 - 8 * index -: 8] = value[63 - 8 * index -: 8];
    end
    return result;
  endfunction

  function automatic order_t blank_entry(input job_kind_e kind, input int flow, input bit replay);
    order_t entry;
    entry = '0;
    entry.kind = kind;
    entry.data = random_block();
    entry.flow = 9'(flow);
    entry.channel = 4'($urandom());
    entry.replay = replay;
    entry.tag = 4'($urandom());
    entry.bytes = 5'($urandom());
    return entry;
  endfunction

  // A frame cut into its egress entries, left in built
  item_t built [$];

  task automatic build_frame(input int flow, input bit replay);
    logic [7:0]  bytes [$];
    int          length;
    int          encrypted;
    int          blocks;
    int          residual;
    int          position;
    logic [31:0] state;
    logic [31:0] fcs;
    logic [63:0] status;
    bit          good;
    item_t       item;
    int          choice;

    built.delete();
    choice = $urandom_range(99, 0);
    if (choice < long_frame_percent) begin
      length = 1518;
    end else if (choice < long_frame_percent + 15) begin
      length = 12 + 16 * $urandom_range(4, 1);
    end else if (choice < long_frame_percent + 25) begin
      length = $urandom_range(27, 18);
    end else begin
      length = $urandom_range(200, 18);
    end
    bytes.delete();
    state = 32'hffff_ffff;
    for (int index = 0; index < length - 4; index++) begin
      bytes.push_back(8'($urandom()));
      state = crc_byte(state, bytes[index]);
    end
    fcs = ~state;
    for (int index = 0; index < 4; index++) begin
      bytes.push_back(fcs[8 * index +: 8]);
    end
    if ($urandom_range(99, 0) < 25) begin
      position = $urandom_range(length - 1, 0);
      bytes[position] = bytes[position] ^ (8'd1 << $urandom_range(7, 0));
    end
    good = frame_good(bytes);
    if (good) begin
      good_frames++;
    end else begin
      bad_frames++;
    end
    if (replay) begin
      replay_frames++;
    end
    status = {$urandom(), $urandom()};

    encrypted = length - 12;
    blocks = encrypted / 16;
    residual = encrypted % 16;
    state = 32'hffff_ffff;

    item.entry = blank_entry(JOB_CLEAR, flow, replay);
    item.entry.bytes = 5'd12;
    item.entry.frame_first = 1'b1;
    for (int index = 0; index < 12; index++) begin
      item.entry.data[127 - 8 * index -: 8] = bytes[index];
      state = crc_byte(state, bytes[index]);
    end
    item.result = '0;
    item.good = good;
    item.crc_after = state;
    item.read_done = 1'b0;
    built.push_back(item);
    position = 12;

    for (int block = 0; block < blocks; block++) begin
      item.entry = blank_entry(JOB_BLOCK, flow, replay);
      item.entry.lane = 3'($urandom_range(LANES - 1, 0));
      item.entry.bytes = 5'd16;
      item.entry.frame_last = (block == blocks - 1) && (residual == 0);
      if (item.entry.frame_last) begin
        item.entry.data[127:64] = status;
      end
      for (int index = 0; index < 16; index++) begin
        item.result[127 - 8 * index -: 8] = bytes[position];
        state = crc_byte(state, bytes[position]);
        position++;
      end
      item.crc_after = state;
      built.push_back(item);
    end

    if (residual != 0) begin
      item.entry = blank_entry(JOB_RESIDUAL, flow, replay);
      item.entry.lane = 3'($urandom_range(LANES - 1, 0));
      item.entry.bytes = 5'(residual);
      item.entry.frame_last = 1'b1;
      item.entry.data[127:64] = status;
      // Keystream bytes beyond the residual, which must never leave
      item.result = random_block();
      for (int index = 0; index < residual; index++) begin
        item.result[127 - 8 * index -: 8] = bytes[position];
        state = crc_byte(state, bytes[position]);
        position++;
      end
      item.crc_after = state;
      built.push_back(item);
    end
  endtask

  function automatic item_t word_item(input job_kind_e kind, input int flow, input bit replay);
    item_t item;
    item.entry = blank_entry(kind, flow, replay);
    item.result = '0;
    item.good = 1'b0;
    item.crc_after = '0;
    item.read_done = 1'b0;
    return item;
  endfunction

  // One segment of the live stream: a given flow and number of entries
  task automatic build_segment_of(input int flow, input int count, input bit may_close);
    item_t item;
    int    choice;
    last_segment_flow = flow;
    if (frame_open[flow]) begin
      if (may_close && $urandom_range(99, 0) < 8) begin
        // A sequence gap closes the frame with a status word
        live_program.push_back(word_item(JOB_STATUS, flow, 1'b0));
        frame_open[flow] = 1'b0;
        frame_items[flow].delete();
      end else begin
        item = word_item(JOB_SEGMENT_START, flow, 1'b0);
        item.crc_after = frame_crc[flow];
        live_program.push_back(item);
      end
    end
    for (int step = 0; step < count; step++) begin
      if (frame_open[flow]) begin
        item = frame_items[flow].pop_front();
        frame_crc[flow] = item.crc_after;
        live_program.push_back(item);
        if (frame_items[flow].size() == 0) begin
          frame_open[flow] = 1'b0;
        end
      end else begin
        choice = $urandom_range(99, 0);
        if (choice < 70) begin
          build_frame(flow, 1'b0);
          frame_items[flow] = built;
          frame_open[flow] = 1'b1;
          step--;
        end else if (choice < 85) begin
          live_program.push_back(word_item(JOB_STATUS, flow, 1'b0));
        end else begin
          live_program.push_back(word_item(JOB_REPLY, flow, 1'b0));
        end
      end
    end
    if (frame_open[flow]) begin
      item = word_item(JOB_SEGMENT_END, flow, 1'b0);
      item.crc_after = frame_crc[flow];
      live_program.push_back(item);
    end
  endtask

  task automatic build_segment();
    int flow;
    flow = ($urandom_range(99, 0) < 30) ? last_segment_flow : $urandom_range(LIVE_FLOWS - 1, 0);
    build_segment_of(flow, $urandom_range(segment_items_max, segment_items_min), 1'b1);
  endtask

  task automatic build_replay();
    if ($urandom_range(99, 0) < 15) begin
      replay_program.push_back(word_item(JOB_STATUS, $urandom_range(511, 0), 1'b1));
    end else begin
      build_frame($urandom_range(511, 0), 1'b1);
      replay_program = built;
    end
  endtask

  // Beats that an entry must give, from the interface's egress rules
  task automatic expect_beats(input item_t item);
    order_t entry;
    beat_t  beat;
    int     residual;
    entry = item.entry;
    beat.channel = entry.channel;
    beat.flow = entry.flow;
    beat.first = 1'b0;
    beat.last = 1'b0;
    beat.kind = KIND_DATA;
    beat.bytes = 4'd8;
    case (entry.kind)
      JOB_STATUS, JOB_REPLY: begin
        beat.data = entry.data[127:64];
        beat.kind = (entry.kind == JOB_STATUS) ? KIND_STATUS : KIND_REPLY;
        beat.first = 1'b1;
        beat.last = 1'b1;
        expected.push_back(beat);
      end
      JOB_CLEAR: begin
        beat.data = entry.data[127:64];
        beat.first = entry.frame_first;
        expected.push_back(beat);
        beat.data = {entry.data[63:32], 32'd0};
        beat.first = 1'b0;
        beat.bytes = 4'd4;
        expected.push_back(beat);
      end
      JOB_BLOCK: begin
        beat.data = item.result[127:64];
        expected.push_back(beat);
        beat.data = item.result[63:0];
        beat.last = entry.frame_last;
        expected.push_back(beat);
      end
      JOB_RESIDUAL: begin
        residual = int'(entry.bytes);
        if (residual <= 8) begin
          beat.data = keep_bytes(item.result[127:64], residual);
          beat.bytes = 4'(residual);
          beat.last = entry.frame_last;
          expected.push_back(beat);
        end else begin
          beat.data = item.result[127:64];
          expected.push_back(beat);
          beat.data = keep_bytes(item.result[63:0], residual - 8);
          beat.bytes = 4'(residual - 8);
          beat.last = entry.frame_last;
          expected.push_back(beat);
        end
      end
      default: begin
      end
    endcase
    if (uses_lane(entry.kind) && entry.frame_last) begin
      beat.data = {item.good ? STATUS_OK : STATUS_CRC_ERROR, entry.data[123:64]};
      beat.kind = KIND_STATUS;
      beat.first = 1'b1;
      beat.last = 1'b1;
      beat.bytes = 4'd8;
      expected.push_back(beat);
    end
  endtask

  // The context read of a segment start: its CRC and the write-back count
  function automatic item_t read_context(input item_t item);
    item_t result;
    result = item;
    result.entry.data[31:0] = context_crc[item.entry.flow];
    result.entry.tag = wb_count;
    result.read_done = 1'b1;
    if (context_crc[item.entry.flow] !== item.crc_after) begin
      stale_reads++;
    end
    if (outstanding() > most_outstanding) begin
      most_outstanding = outstanding();
    end
    return result;
  endfunction

  // Hand one entry to egress, with the context read of a segment start done
  // now if it was not done before
  task automatic push_item(input item_t item);
    int      lane;
    int      delay;
    result_t result;
    if (item.entry.kind == JOB_SEGMENT_START) begin
      if (!item.read_done) begin
        item = read_context(item);
      end
      segment_starts++;
    end
    if (item.entry.kind == JOB_SEGMENT_END) begin
      segment_ends++;
      expected_writebacks.push_back('{flow: item.entry.flow, crc: item.crc_after});
    end
    if (uses_lane(item.entry.kind)) begin
      lane = int'(item.entry.lane);
      delay = $urandom_range(result_delay_max, 0);
      result.result = item.result;
      result.ready_cycle = (cycle + delay > lane_last_ready[lane]) ? cycle + delay : lane_last_ready[lane];
      lane_last_ready[lane] = result.ready_cycle;
      lane_results[lane].push_back(result);
    end
    expect_beats(item);
    queue.push_back(item.entry);
  endtask

  // Segment-end jobs sent and not yet written back, as the parser counts them
  function automatic int outstanding();
    return (segment_ends - int'(wb_count)) & 15;
  endfunction

  task automatic feed();
    bit    from_replay;
    bit    live_ready;
    item_t item;
    if (queue.size() >= DEPTH || $urandom_range(99, 0) >= push_percent) begin
      return;
    end
    case (mode)
      MODE_LATENCY: begin
        // One block at a time into an idle egress
        if (queue.size() == 0 && expected.size() == 0 && !egr_valid && latency_result_edge < 0) begin
          item = word_item(JOB_BLOCK, 0, 1'b0);
          item.entry.lane = 3'($urandom_range(LANES - 1, 0));
          item.result = random_block();
          push_item(item);
        end
      end
      MODE_THROUGHPUT: begin
        if (replay_program.size() == 0) begin
          build_frame($urandom_range(511, 0), 1'b1);
          replay_program = built;
        end
        push_item(replay_program.pop_front());
      end
      default: begin
        // A segment may carry no job at all
        while (live_program.size() == 0) begin
          build_segment();
        end
        if (replay_program.size() == 0) begin
          build_replay();
        end
        live_ready = !((live_program[0].entry.kind == JOB_SEGMENT_START) && (outstanding() > OUTSTANDING_AT_READ));
        from_replay = !live_ready || ($urandom_range(99, 0) < replay_percent);
        if (from_replay) begin
          push_item(replay_program.pop_front());
        end else begin
          push_item(live_program.pop_front());
        end
      end
    endcase
  endtask

  task automatic clear_bench();
    queue.delete();
    expected.delete();
    expected_writebacks.delete();
    live_program.delete();
    replay_program.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_results[lane].delete();
      lane_last_ready[lane] = 0;
    end
    for (int flow = 0; flow < LIVE_FLOWS; flow++) begin
      frame_items[flow].delete();
      frame_open[flow] = 1'b0;
      frame_crc[flow] = '0;
    end
    for (int flow = 0; flow < 512; flow++) begin
      context_crc[flow] = '0;
    end
    segment_ends = 0;
    writebacks_seen = 0;
    offered = 1'b0;
    pop_pending = 1'b0;
    take_pending = '0;
    latency_result_edge = -1;
  endtask

  // Checks, from the values just before each edge
  always @(posedge clk) begin
    beat_t beat;
    writeback_t writeback;
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (egr_valid !== 1'b0 || wb_valid !== 1'b0) begin
        fail("egr_valid or wb_valid high in reset");
      end
    end else begin
      if ($isunknown({ord_ready, lane_res_taken, wb_valid, wb_flow, wb_crc, wb_count, egr_valid, egr_data,
                      egr_first, egr_last, egr_bytes, egr_kind, egr_channel, egr_flow})) begin
        fail("unknown value on an output");
      end
      beat = '{data: egr_data, first: egr_first, last: egr_last, bytes: egr_bytes, kind: egr_kind,
               channel: egr_channel, flow: egr_flow};

      // An offered beat holds until it is taken
      if (offered && (!egr_valid || (beat !== offered_beat))) begin
        fail("offered beat changed before egr_ready");
      end
      offered = egr_valid && !egr_ready;
      offered_beat = beat;
      if (egr_valid && !egr_ready) begin
        stalls++;
      end

      if (egr_valid && egr_ready) begin
        beats_seen++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beat %s", show(beat)));
        end else begin
          if (beat !== expected[0]) begin
            fail($sformatf("beat %s, expected %s", show(beat), show(expected[0])));
          end
          if (egr_kind == KIND_DATA && egr_bytes != 4'd8 && egr_bytes != 4'd4) begin
            residual_beats++;
          end
          void'(expected.pop_front());
        end
        if (mode == MODE_LATENCY) begin
          latency_beats.push_back(cycle);
        end
        if (mode == MODE_THROUGHPUT) begin
          if (throughput_first < 0) begin
            throughput_first = cycle;
          end
          throughput_last = cycle;
          throughput_beats++;
        end
      end

      // Latency: the edge after which the lane result is present
      if (mode == MODE_LATENCY && latency_result_edge < 0 && lane_res_valid != '0) begin
        latency_result_edge = cycle - 1;
      end
      if (mode == MODE_LATENCY && latency_beats.size() == 2) begin
        if (latency_beats[0] != latency_result_edge + 2 || latency_beats[1] != latency_result_edge + 3) begin
          fail($sformatf("result at edge %0d left at edges %0d and %0d", latency_result_edge, latency_beats[0],
                         latency_beats[1]));
        end
        latency_samples++;
        latency_beats.delete();
        latency_result_edge = -1;
      end

      // Order queue and lane results
      pop_pending = ord_valid && ord_ready;
      take_pending = lane_res_taken;
      if ((lane_res_taken & ~lane_res_valid) != '0) begin
        fail($sformatf("lane_res_taken %b without a result (%b)", lane_res_taken, lane_res_valid));
      end
      if (ord_valid && ord_ready && uses_lane(ord.kind)) begin
        if (lane_res_taken != (LANES'(1) << ord.lane)) begin
          fail($sformatf("entry of lane %0d taken with lane_res_taken %b", ord.lane, lane_res_taken));
        end
      end else if (lane_res_taken != '0) begin
        fail($sformatf("lane_res_taken %b without its entry", lane_res_taken));
      end
      if (ord_ready && !ord_valid) begin
        fail("ord_ready without an entry");
      end

      // CRC write-back and its count
      if (wb_count !== 4'(writebacks_seen)) begin
        fail($sformatf("wb_count %0d after %0d write-backs", wb_count, writebacks_seen));
      end
      if (wb_valid) begin
        writebacks_seen++;
        writebacks_total++;
        writeback = '{flow: wb_flow, crc: wb_crc};
        if (expected_writebacks.size() == 0) begin
          fail($sformatf("unexpected write-back of flow %0d", writeback.flow));
        end else begin
          if (writeback !== expected_writebacks[0]) begin
            fail($sformatf("write-back of flow %0d crc %h, expected flow %0d crc %h", writeback.flow, writeback.crc,
                           expected_writebacks[0].flow, expected_writebacks[0].crc));
          end
          void'(expected_writebacks.pop_front());
        end
        context_crc[wb_flow] = wb_crc;
      end
    end
  end

  // Inputs, driven after the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      ord_valid = 1'b0;
      lane_res_valid = '0;
    end else begin
      if (pop_pending) begin
        void'(queue.pop_front());
        popped++;
        pop_pending = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (take_pending[lane]) begin
          void'(lane_results[lane].pop_front());
        end
      end
      take_pending = '0;
      feed();
      ord_valid = (queue.size() != 0);
      ord = ord_valid ? queue[0] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_res_valid[lane] = (lane_results[lane].size() != 0) && (lane_results[lane][0].ready_cycle <= cycle);
        lane_res_data[lane] = (lane_results[lane].size() != 0) ? lane_results[lane][0].result : random_block();
      end
      egr_ready = ($urandom_range(99, 0) < ready_percent);
    end
  end

  // A segment start whose read finds 7 segment ends outstanding, its own
  // flow's the oldest, and which reaches egress only after the last of them
  // has left the write-back register, so that its CRC is the last entry that
  // the rules can ask of the window. A full output holds egress while the
  // jobs queue up, and a configuration reply stands between the last segment
  // end and the segment start.
  task automatic window_depth();
    item_t item;
    drain();
    // The blocker below is a replayed block, so the replay frame in progress
    // is given up; the next one starts its CRC afresh
    replay_program.delete();
    replay_percent = 0;
    long_frame_percent = 100;
    push_percent = 100;
    // Fresh long frames on every live flow, each open at a segment end
    for (int flow = 0; flow < LIVE_FLOWS; flow++) begin
      if (frame_open[flow]) begin
        live_program.push_back(word_item(JOB_STATUS, flow, 1'b0));
        frame_open[flow] = 1'b0;
        frame_items[flow].delete();
      end
      build_frame(flow, 1'b0);
      frame_items[flow] = built;
      frame_open[flow] = 1'b1;
      build_segment_of(flow, 1, 1'b0);
    end
    while (live_program.size() != 0) begin
      @(negedge clk);
    end
    drain();
    ready_percent = 0;
    push_percent = 100;
    result_delay_max = 0;
    // A replayed block and a reply fill the output, spill and hold registers
    item = word_item(JOB_BLOCK, 0, 1'b1);
    item.entry.lane = 3'd0;
    item.result = random_block();
    live_program.push_back(item);
    live_program.push_back(word_item(JOB_REPLY, 0, 1'b0));
    // Flow 0's segment moves its CRC on, so that the read below is stale
    build_segment_of(0, 1, 1'b0);
    for (int segment = 0; segment < 6; segment++) begin
      build_segment_of(1 + segment % 3, 0, 1'b0);
    end
    live_program.push_back(word_item(JOB_REPLY, 0, 1'b0));
    build_segment_of(0, 1, 1'b0);
    for (int wait_cycles = 0; wait_cycles < 200 && live_program.size() != 3; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (live_program.size() != 3 || queue.size() != DEPTH) begin
      fail($sformatf("window test: %0d jobs left, %0d queued", live_program.size(), queue.size()));
    end
    if (outstanding() != OUTSTANDING_AT_READ) begin
      fail($sformatf("window test: %0d segment ends outstanding at the read", outstanding()));
    end
    live_program[0] = read_context(live_program[0]);
    if (live_program[0].entry.data[31:0] === live_program[0].crc_after) begin
      fail("window test: the context read is not stale");
    end
    ready_percent = 100;
    drain();
    result_delay_max = 16;
    window_tests++;
  endtask

  task automatic reset_core();
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    clear_bench();
    rst_n = 1'b1;
  endtask

  task automatic drain();
    push_percent = 0;
    ready_percent = 100;
    while (queue.size() != 0 || expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    reset_core();

    // Latency into an idle egress
    mode = MODE_LATENCY;
    push_percent = 100;
    ready_percent = 100;
    result_delay_max = 8;
    repeat (400) @(negedge clk);
    drain();

    // One beat a cycle with every result ready
    mode = MODE_THROUGHPUT;
    result_delay_max = 0;
    long_frame_percent = 0;
    push_percent = 100;
    ready_percent = 0;
    repeat (30) @(negedge clk);
    ready_percent = 100;
    repeat (1500) @(negedge clk);
    push_percent = 0;
    drain();
    if (throughput_last - throughput_first + 1 != throughput_beats) begin
      fail($sformatf("%0d beats took %0d cycles", throughput_beats, throughput_last - throughput_first + 1));
    end

    // Live segments and replayed frames, with and without back-pressure
    mode = MODE_RANDOM;
    long_frame_percent = 5;
    result_delay_max = 16;
    push_percent = 80;
    ready_percent = 100;
    repeat (20000) @(negedge clk);
    ready_percent = 40;
    repeat (20000) @(negedge clk);
    // Short segments that follow one another on a flow, with slow lanes,
    // so that segment starts read stale contexts
    segment_items_max = 2;
    result_delay_max = 30;
    ready_percent = 70;
    repeat (20000) @(negedge clk);
    // Segments of at most one entry (a segment can hold a few bytes of a block
    // and no job) behind a slow output, so that segment ends pile up to the
    // most that a read can find outstanding
    segment_items_min = 0;
    segment_items_max = 1;
    replay_percent = 0;
    long_frame_percent = 40;
    ready_percent = 10;
    repeat (20000) @(negedge clk);
    drain();
    repeat (4) begin
      window_depth();
    end
    segment_items_min = 1;
    replay_percent = 30;
    long_frame_percent = 5;

    // A core reset in the middle of traffic
    push_percent = 80;
    repeat (3000) @(negedge clk);
    reset_core();
    segment_items_max = 6;
    result_delay_max = 16;
    push_percent = 80;
    ready_percent = 80;
    repeat (10000) @(negedge clk);
    drain();

    $display("lanes %0d: beats %0d, frames good %0d bad %0d replayed %0d, residual beats %0d, stalled cycles %0d",
             LANES, beats_seen, good_frames, bad_frames, replay_frames, residual_beats, stalls);
    $display("segment starts %0d, stale context reads %0d, write-backs %0d, most outstanding at a read %0d",
             segment_starts, stale_reads, writebacks_total, most_outstanding);
    $display("latency samples %0d, throughput %0d beats in %0d cycles, window depth tests %0d", latency_samples,
             throughput_beats, throughput_last - throughput_first + 1, window_tests);
    if (expected_writebacks.size() != 0) begin
      fail($sformatf("%0d write-backs missing", expected_writebacks.size()));
    end
    if (latency_samples < 20 || good_frames < 200 || bad_frames < 50 || stale_reads < 50 || stalls < 1000
        || residual_beats < 100 || throughput_beats < 1000 || most_outstanding != OUTSTANDING_AT_READ
        || window_tests != 4) begin
      fail("too few events of some kind");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
