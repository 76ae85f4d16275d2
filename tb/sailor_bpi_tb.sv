`timescale 1ns/1ps

// Self-checking top-level testbench of SAILOR-BPI
module sailor_bpi_tb;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ing_clk = 1'b0;
  logic        ing_rst_n = 1'b1;
  logic        ing_valid = 1'b0;
  wire         ing_ready;
  logic [63:0] ing_data = '0;
  logic        ing_first = 1'b0;
  logic        ing_last = 1'b0;
  logic [3:0]  ing_bytes = 4'd0;
  logic [3:0]  ing_channel = 4'd0;
  logic [8:0]  ing_flow = 9'd0;
  logic        ing_cfg = 1'b0;
  wire         egr_valid;
  logic        egr_ready = 1'b0;
  wire  [63:0] egr_data;
  wire         egr_first;
  wire         egr_last;
  wire  [3:0]  egr_bytes;
  wire  [1:0]  egr_kind;
  wire  [3:0]  egr_channel;
  wire  [8:0]  egr_flow;
  wire  [15:0] scan_out;

  sailor_bpi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_clk     (ing_clk),
    .ing_rst_n   (ing_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_first   (ing_first),
    .ing_last    (ing_last),
    .ing_bytes   (ing_bytes),
    .ing_channel (ing_channel),
    .ing_flow    (ing_flow),
    .ing_cfg     (ing_cfg),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_data    (egr_data),
    .egr_first   (egr_first),
    .egr_last    (egr_last),
    .egr_bytes   (egr_bytes),
    .egr_kind    (egr_kind),
    .egr_channel (egr_channel),
    .egr_flow    (egr_flow),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Beats
  typedef struct packed {
    logic        first;
    logic        last;
    logic [3:0]  bytes;
    logic [3:0]  channel;
    logic [8:0]  flow;
    logic        cfg;
    logic [63:0] data;
  } ing_beat_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  flow;
    logic [3:0]  channel;
    logic        first;
    logic        last;
    logic [3:0]  bytes;
    logic [63:0] data;
  } egr_beat_t;

  localparam int ItemBeat = 0;
  localparam int ItemWait = 1;
  localparam int ItemDrain = 2;
  localparam int ItemMark = 3;
  localparam int ItemReset = 4;
  localparam int ItemHold = 5;

  localparam int ResetIng = 1;
  localparam int ResetCore = 2;
  localparam int ResetBoth = 3;

  localparam int KindData = 0;
  localparam int KindStatus = 1;
  localparam int KindReply = 2;

  localparam int FateNone = 0;
  localparam int FateLost = 1;
  localparam int FateStarted = 2;

  localparam int CodeOk = 0;
  localparam int CodeCrcError = 1;
  localparam int CodeSequenceGap = 9;
  localparam int CodeTruncated = 10;

  localparam int Flows = 512;
  localparam int DrainIdleCycles = 2000;
  localparam int LatencyLimit = 16;
  localparam int ErrorPrintLimit = 20;

  localparam longint ClkStartPs = 2000;
  localparam longint IngStartPs = 3357;
  localparam longint IngPeriodPs = 9765;

  localparam real SweepFirstNs = -9.0;
  localparam real SweepStepNs = 2.1;
  localparam int  SweepSteps = 29;

  // Run settings
  string   test_name = "";
  string   case_name = "";
  string   case_names[$];
  string   case_dir = "tests/cases";
  real     period_ns = 7.692;
  longint  clk_half_ps = 3846;
  longint  min_reset_ps = 78200;
  int      seed = 1;
  longint  stall_limit = 50000;
  longint  time_limit_us = 20000;
  bit      pace_beats = 1'b0;
  bit      random_ready = 1'b0;
  bit      measure_throughput = 1'b0;
  bit      measure_latency = 1'b0;
  bit      show_blocks = 1'b0;

  // Stimulus
  int        item_kind[$];
  int        item_arg[$];
  int        item_line[$];
  longint    reset_offset_ps[int];
  ing_beat_t beats[$];
  int        beat_item[$];
  int        beat_burst[$];
  longint    beat_accept_clk[$];
  string     marks[$];
  int        burst_first_beat[$];
  int        burst_cfg[$];
  bit        burst_cut[$];
  bit        burst_discarded[$];

  // Expected egress
  egr_beat_t exp_beats[$];
  int        exp_line[$];
  int        exp_latency_beat[$];
  int        flow_beats[Flows][$];
  int        frame_start[Flows][$];
  int        frame_length[Flows][$];
  bit        frame_has_status[Flows][$];
  bit        frame_zone[Flows][$];
  bit        frame_zone_core[Flows][$];
  int        frame_burst[Flows][$];
  int        frame_zone_number[Flows][$];
  int        frame_cut_burst[Flows][$];
  int        frame_cut_beat[Flows][$];
  int        frame_fate[Flows][$];
  int        extra_close[Flows];
  int        current_frame[Flows];
  int        current_beat[Flows];
  int        reply_beats[$];
  int        reply_burst[$];
  bit        reply_zone[$];
  int        reply_position = 0;
  bit        frames_mapped = 1'b0;

  // Stimulus frame tracker
  int        track_events[Flows][$];
  int        track_event_burst[$];
  int        track_event_blocks[$];
  int        track_event_block_count[$];
  int        track_event_residual[$];
  int        track_event_type[$];
  bit        track_event_complete[$];
  logic [38:0] track_event_fields[$];
  int        track_block_beat[$];
  int        track_block_event[$];
  bit        track_bound[Flows];
  bit        track_synced[Flows];
  bit        track_in_progress[Flows];
  bit        track_any_sequence[Flows];
  int        track_sequence[Flows];
  int        track_skip[Flows];
  int        track_header_count[Flows];
  logic [7:0] track_header[Flows][11];
  int        track_pdu_length[Flows];
  int        track_pdu_position[Flows];
  int        track_pdu_event[Flows];
  bit        track_pdu_decrypt[Flows];
  int        track_sid[Flows];

  // Results
  int      errors = 0;
  longint  clk_count = 0;
  longint  ing_edge_count = 0;
  longint  idle_cycles = 0;
  longint  stall_cycles = 0;
  int      beats_accepted = 0;
  int      beats_seen = 0;
  int      frames_truncated = 0;
  int      frames_dropped = 0;
  int      latency_blocks = 0;
  int      latency_worst = -1;
  int      case_latency_blocks = 0;
  int      case_latency_worst = -1;
  int      window_first_beat = -1;
  int      window_last_beat = -1;
  int      window_beats = 0;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;
  bit      finishing = 1'b0;
  bit      reported = 1'b0;

  // Check enables
  bit      control_checks = 1'b0;
  bit      output_checks = 1'b0;
  bit      egress_checks = 1'b0;

  // Reset tracking
  bit      ing_reset_since_edge = 1'b0;
  bit      core_reset_since_edge = 1'b0;
  int      ing_edges_since_core_reset = 0;
  longint  release_edge = -1;
  int      ready_rise_worst = 0;
  int      reset_events = 0;
  bit      reset_active = 1'b0;
  int      last_begun_burst = -1;
  int      last_accepted_beat = -1;
  int      reset_beat = -1;
  int      zone_number = 0;
  int      zones_checked = 0;
  bit      cut_flow[Flows];
  int      cut_truncated[Flows];
  int      cut_allowed[Flows];
  int      cut_line[Flows];
  int      sweep_target = -1;
  int      sweep_number = 0;
  realtime target_present_time = -1.0;

  // Driver state
  int      driver_cursor = 0;
  int      driver_end = 0;
  bit      driver_busy = 1'b0;
  bit      driver_present = 1'b0;
  int      driver_beat = -1;
  longint  driver_wait_until = -1;
  longint  driver_drain_start = -1;
  realtime driver_last_accept = 0.0;
  bit      driver_last_header = 1'b0;

  // Egress stability
  bit        held_valid = 1'b0;
  egr_beat_t held_beat;

  // Random source and egress holds
  logic [31:0] rng_state = 32'h1234_5678;
  int          ready_low_left = 0;
  longint      hold_egress_until = -1;

  // Messages
  function automatic void fail(string text);
    errors++;
    if (errors <= ErrorPrintLimit)
      $display("[%0t] ERROR %s", $time, text);
    else if (errors == ErrorPrintLimit + 1)
      $display("[%0t] ERROR further errors not printed", $time);
  endfunction

  function automatic string beat_text(egr_beat_t beat);
    return $sformatf("kind %0d flow %03h channel %0h first %0d last %0d bytes %0d data %016h",
                     beat.kind, beat.flow, beat.channel, beat.first, beat.last, beat.bytes, beat.data);
  endfunction

  function automatic logic [31:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CRC-16 of ITU-T X.25
  function automatic logic [15:0] crc16(logic [7:0] data[], int count);
    logic [15:0] crc;
    crc = 16'hffff;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {8'h00, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] byte_mask(logic [3:0] count);
    if (count >= 8)
      return '1;
    return ~(64'hffff_ffff_ffff_ffff >> (8 * count));
  endfunction

  //--------------------------------------------------------------------------
  // Case files
  //--------------------------------------------------------------------------

  function automatic string clean_line(string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return (last < 0) ? "" : line.substr(0, last);
  endfunction

  // A reset point is a marker line "reset ing_rst_n", "reset rst_n" or "reset both". One
  // that ends in "at N ns" is applied N ns after the ingress edge that takes the beat before it.
  function automatic longint reset_point_offset(string text);
    string name;
    real   offset;
    if ($sscanf(text, "reset %s at %f ns", name, offset) != 2 || offset < 0.0
        || text != $sformatf("reset %s at %0.1f ns", name, offset))
      return -1;
    return longint'(offset * 1000.0);
  endfunction

  function automatic int reset_point_kind(string text);
    string name;
    real   offset;
    if (reset_point_offset(text) >= 0) begin
      void'($sscanf(text, "reset %s at %f ns", name, offset));
      text = {"reset ", name};
    end
    if (text == "reset ing_rst_n")
      return ResetIng;
    if (text == "reset rst_n")
      return ResetCore;
    if (text == "reset both")
      return ResetBoth;
    return 0;
  endfunction

  function automatic void load_stimulus(string path);
    int        fd;
    int        line_number;
    int        count;
    string     line;
    string     text;
    int        hold;
    int        first;
    int        last;
    int        bytes;
    int        channel;
    int        flow;
    int        cfg;
    int        cycles;
    logic [63:0] data;
    ing_beat_t beat;
    int        burst;
    bit        in_burst;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    burst = -1;
    in_burst = 1'b0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      line = clean_line(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      case (line[0])
        "B": begin
          count = $sscanf(line, "B %h %h %h %h %h %h %h", first, last, bytes, channel, flow, cfg, data);
          if (count != 7 || first > 1 || last > 1 || cfg > 1 || bytes < 1 || bytes > 8 || channel > 15
              || flow >= Flows) begin
            fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
            continue;
          end
          beat.first = first[0];
          beat.last = last[0];
          beat.bytes = bytes[3:0];
          beat.channel = channel[3:0];
          beat.flow = flow[8:0];
          beat.cfg = cfg[0];
          beat.data = data;
          if (beat.first) begin
            burst++;
            burst_first_beat.push_back(beats.size());
            burst_cfg.push_back(cfg);
            burst_cut.push_back(1'b0);
            burst_discarded.push_back(1'b0);
            in_burst = 1'b1;
          end
          item_kind.push_back(ItemBeat);
          item_arg.push_back(beats.size());
          item_line.push_back(line_number);
          beat_item.push_back(item_kind.size() - 1);
          beat_burst.push_back(in_burst ? burst : -1);
          beat_accept_clk.push_back(-1);
          beats.push_back(beat);
          if (beat.last)
            in_burst = 1'b0;
        end
        "W": begin
          count = $sscanf(line, "W %h", cycles);
          if (count != 1 || cycles < 0) begin
            fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
            continue;
          end
          item_kind.push_back(ItemWait);
          item_arg.push_back(cycles);
          item_line.push_back(line_number);
        end
        "D": begin
          if (line != "D") begin
            fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
            continue;
          end
          item_kind.push_back(ItemDrain);
          item_arg.push_back(0);
          item_line.push_back(line_number);
        end
        "M": begin
          text = (line.len() > 2) ? line.substr(2, line.len() - 1) : "";
          if (text.len() >= 11 && text.substr(0, 10) == "hold egress") begin
            count = $sscanf(text, "hold egress %h", hold);
            if (count != 1 || hold < 1 || text != $sformatf("hold egress %0h", hold)) begin
              fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
              continue;
            end
            item_kind.push_back(ItemHold);
            item_arg.push_back(hold);
          end else if (text.len() >= 6 && text.substr(0, 5) == "reset " && reset_point_kind(text) == 0) begin
            fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
            continue;
          end else if (reset_point_kind(text) != 0) begin
            item_kind.push_back(ItemReset);
            item_arg.push_back(reset_point_kind(text));
            if (reset_point_offset(text) >= 0) begin
              if (item_kind.size() < 2 || item_kind[item_kind.size() - 2] != ItemBeat)
                fail($sformatf("%s:%0d: a reset at a time must follow a beat", path, line_number));
              reset_offset_ps[item_kind.size() - 1] = reset_point_offset(text);
            end
            if (in_burst)
              burst_cut[burst] = 1'b1;
            in_burst = 1'b0;
          end else begin
            item_kind.push_back(ItemMark);
            item_arg.push_back(marks.size());
          end
          marks.push_back(text);
          item_line.push_back(line_number);
        end
        default: fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
      endcase
    end
    $fclose(fd);
  endfunction

  function automatic void load_expected(string path);
    int        fd;
    int        line_number;
    int        count;
    string     line;
    int        kind;
    int        flow;
    int        channel;
    int        first;
    int        last;
    int        bytes;
    logic [63:0] data;
    egr_beat_t beat;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      line = clean_line(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "E %h %h %h %h %h %h %h", kind, flow, channel, first, last, bytes, data);
      if (line[0] != "E" || count != 7 || kind > 2 || flow >= Flows || channel > 15 || first > 1
          || last > 1 || bytes < 1 || bytes > 8) begin
        fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
        continue;
      end
      beat.kind = kind[1:0];
      beat.flow = flow[8:0];
      beat.channel = channel[3:0];
      beat.first = first[0];
      beat.last = last[0];
      beat.bytes = bytes[3:0];
      beat.data = data;
      if (beat.kind == KindReply)
        reply_beats.push_back(exp_beats.size());
      else
        flow_beats[flow].push_back(exp_beats.size());
      exp_beats.push_back(beat);
      exp_line.push_back(line_number);
      exp_latency_beat.push_back(-1);
    end
    $fclose(fd);
  endfunction

  // Frames of each flow, each closed by its status word
  function automatic void build_frames();
    int start;
    int code;
    for (int f = 0; f < Flows; f++) begin
      start = 0;
      for (int i = 0; i < flow_beats[f].size(); i++) begin
        code = exp_beats[flow_beats[f][i]].data[63:60];

        // A frame cut by a core reset ends without its status word. Codes 2
        // to 8, 11 and 12 never close a frame that sent data beats, so one of
        // them after such beats stands alone.
        if (i > start && ((exp_beats[flow_beats[f][i]].kind == KindData && exp_beats[flow_beats[f][i]].first)
            || (exp_beats[flow_beats[f][i]].kind == KindStatus && code inside {[2:8], 11, 12}))) begin
          frame_start[f].push_back(start);
          frame_length[f].push_back(i - start);
          frame_has_status[f].push_back(1'b0);
          start = i;
        end
        // A discarded segment gets its status word in the middle of the frame
        // that the flow has in progress.
        if (exp_beats[flow_beats[f][i]].kind == KindStatus && i > start
            && exp_beats[flow_beats[f][i]].data[63:60] == 4'd13)
          continue;
        if (exp_beats[flow_beats[f][i]].kind == KindStatus) begin
          frame_start[f].push_back(start);
          frame_length[f].push_back(i - start + 1);
          frame_has_status[f].push_back(1'b1);
          start = i + 1;
        end
      end
      if (start < flow_beats[f].size()) begin
        frame_start[f].push_back(start);
        frame_length[f].push_back(flow_beats[f].size() - start);
        frame_has_status[f].push_back(1'b0);
      end
      for (int k = 0; k < frame_start[f].size(); k++) begin
        frame_zone[f].push_back(1'b0);
        frame_zone_core[f].push_back(1'b0);
        frame_burst[f].push_back(-1);
        frame_zone_number[f].push_back(0);
        frame_cut_burst[f].push_back(-1);
        frame_cut_beat[f].push_back(-1);
        frame_fate[f].push_back(FateNone);
      end
      current_frame[f] = 0;
      current_beat[f] = 0;
    end
    for (int i = 0; i < reply_beats.size(); i++) begin
      reply_zone.push_back(1'b0);
      reply_burst.push_back(-1);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Frame tracker: follows each flow's byte stream through the stimulus, so
  // that every expected frame is tied to the burst where it starts and every
  // block to the ingress beat that holds its last byte.
  //--------------------------------------------------------------------------

  localparam int EventSegment = 0;
  localparam int EventHeader = 1;
  localparam int EventPdu = 2;
  localparam int EventClose = 3;

  function automatic int track_new_event(int flow, int burst);
    track_event_type.push_back(EventSegment);
    track_event_complete.push_back(1'b0);
    track_event_fields.push_back('0);
    track_events[flow].push_back(track_event_burst.size());
    track_event_burst.push_back(burst);
    track_event_blocks.push_back(0);
    track_event_block_count.push_back(0);
    track_event_residual.push_back(0);
    return track_event_burst.size() - 1;
  endfunction

  function automatic void track_resync(int flow);
    track_synced[flow] = 1'b0;
    track_in_progress[flow] = 1'b0;
    track_any_sequence[flow] = 1'b1;
    track_header_count[flow] = 0;
    track_pdu_length[flow] = 0;
    track_pdu_event[flow] = -1;
  endfunction

  function automatic void track_header_done(int flow, int burst);
    logic [7:0]  header[];
    logic [15:0] hcs;
    int          length;
    int          event_index;
    header = new[11];
    for (int i = 0; i < 11; i++)
      header[i] = track_header[flow][i];
    track_header_count[flow] = 0;
    hcs = crc16(header, 9);
    length = {header[2], header[3]} - 5;
    event_index = track_new_event(flow, burst);
    if (header[9] != hcs[7:0] || header[10] != hcs[15:8] || header[0] != 8'h01 || header[1] != 8'd5
        || header[4] != 8'h34 || length < 18 || length > 2047) begin
      track_event_type[event_index] = EventHeader;
      track_resync(flow);
      return;
    end
    track_event_type[event_index] = EventPdu;
    track_event_fields[event_index] = {header[5][7:4], header[6][5:0], header[7], 10'h000, length[10:0]};
    track_pdu_length[flow] = length;
    track_pdu_position[flow] = 0;
    track_pdu_event[flow] = event_index;
    track_pdu_decrypt[flow] = header[5][3:0] == 4'd1 && {header[6][5:0], header[7]} == track_sid[flow][13:0]
                              && header[6][7];
    track_in_progress[flow] = track_pdu_decrypt[flow];
  endfunction

  function automatic void track_pdu_byte(int flow, int beat);
    int position;
    int encrypted;
    int full_blocks;
    int event_index;
    position = track_pdu_position[flow];
    event_index = track_pdu_event[flow];
    encrypted = track_pdu_length[flow] - 12;
    full_blocks = encrypted / 16;
    if (track_pdu_decrypt[flow] && position >= 12) begin
      if ((position - 12) % 16 == 15 && (position - 12) / 16 < full_blocks) begin
        track_block_beat.push_back(beat);
        track_block_event.push_back(event_index);
        track_event_block_count[event_index]++;
      end else if (position == track_pdu_length[flow] - 1 && encrypted % 16 != 0) begin
        track_block_beat.push_back(beat);
        track_block_event.push_back(event_index);
        track_event_block_count[event_index]++;
        track_event_residual[event_index] = encrypted % 16;
      end
    end
    track_pdu_position[flow]++;
    if (track_pdu_position[flow] == track_pdu_length[flow]) begin
      track_event_complete[event_index] = 1'b1;
      track_in_progress[flow] = 1'b0;
      track_pdu_length[flow] = 0;
      track_pdu_event[flow] = -1;
    end
  endfunction

  function automatic void track_data_burst(int burst);
    int          first_beat;
    int          flow;
    ing_beat_t   header;
    logic [7:0]  header_bytes[];
    logic [15:0] hcs;
    int          segment_sequence;
    int          beat;
    int          payload;
    logic [7:0]  value;

    first_beat = burst_first_beat[burst];
    header = beats[first_beat];
    flow = header.flow;
    header_bytes = new[6];
    for (int i = 0; i < 6; i++)
      header_bytes[i] = header.data[63 - 8 * i -: 8];
    hcs = crc16(header_bytes, 6);
    if (header.bytes != 8 || header.data[15:8] != hcs[7:0] || header.data[7:0] != hcs[15:8]
        || !track_bound[flow]) begin
      void'(track_new_event(flow, burst));
      burst_discarded[burst] = 1'b1;
      return;
    end

    // One SEQUENCE_GAP, which closes the frame in progress or stands alone
    segment_sequence = header.data[47:35];
    if (!track_any_sequence[flow] && segment_sequence != track_sequence[flow]) begin
      if (!track_in_progress[flow])
        track_event_type[track_new_event(flow, burst)] = EventClose;
      track_resync(flow);
    end
    track_sequence[flow] = (segment_sequence + 1) % 8192;
    track_sid[flow] = header.data[29:16];

    payload = 0;
    for (int i = first_beat + 1; i < beats.size() && beat_burst[i] == burst; i++)
      payload += beats[i].bytes;
    if (!track_synced[flow] && header.data[63] && header.data[61:48] < payload) begin
      track_synced[flow] = 1'b1;
      track_skip[flow] = header.data[61:48];
      track_header_count[flow] = 0;
      track_pdu_length[flow] = 0;
    end
    track_any_sequence[flow] = !track_synced[flow];

    beat = first_beat + 1;
    while (beat < beats.size() && beat_burst[beat] == burst) begin
      for (int b = 0; b < beats[beat].bytes; b++) begin
        value = beats[beat].data[63 - 8 * b -: 8];
        if (!track_synced[flow])
          continue;
        if (track_skip[flow] > 0) begin
          track_skip[flow]--;
          continue;
        end
        if (track_pdu_length[flow] > 0) begin
          track_pdu_byte(flow, beat);
        end else begin
          track_header[flow][track_header_count[flow]] = value;
          track_header_count[flow]++;
          if (track_header_count[flow] == 11)
            track_header_done(flow, burst);
        end
      end
      beat++;
    end
  endfunction

  function automatic void track_config_burst(int burst);
    logic [63:0] word;
    int          flow;
    word = beats[burst_first_beat[burst]].data;
    if (word[63:60] == 4'b1001) begin
      flow = word[59:51];
      track_bound[flow] = word[43];
      track_resync(flow);
    end
  endfunction

  // After a core reset every flow is unbound and nothing of it is closed. An
  // ingress reset gives a data segment that it cut one TRUNCATED, which
  // closes the frame in progress or stands alone.
  function automatic void track_reset(int kind, int open_burst);
    int flow;
    if (kind & ResetCore) begin
      for (int f = 0; f < Flows; f++) begin
        track_bound[f] = 1'b0;
        track_resync(f);
      end
      return;
    end
    if (open_burst < 0 || burst_cfg[open_burst] || burst_discarded[open_burst])
      return;
    flow = beats[burst_first_beat[open_burst]].flow;
    if (!track_in_progress[flow])
      track_event_type[track_new_event(flow, open_burst)] = EventClose;
    track_resync(flow);
  endfunction

  function automatic void track_stimulus();
    int next_burst;
    for (int f = 0; f < Flows; f++) begin
      track_bound[f] = 1'b0;
      track_resync(f);
    end
    next_burst = 0;
    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] == ItemReset)
        track_reset(item_arg[i], (next_burst > 0 && burst_cut[next_burst - 1]) ? next_burst - 1 : -1);
      if (item_kind[i] != ItemBeat)
        continue;
      if (beat_burst[item_arg[i]] != next_burst || burst_first_beat[next_burst] != item_arg[i])
        continue;
      // A configuration packet cut by a reset does nothing
      if (!burst_cfg[next_burst])
        track_data_burst(next_burst);
      else if (!burst_cut[next_burst])
        track_config_burst(next_burst);
      next_burst++;
    end
  endfunction

  // An expected frame fits a tracked one when its status word carries the
  // same header fields. Tracked frames that fit none were lost to a core
  // reset and are passed over.
  function automatic bit event_fits(int event_index, int flow, int frame);
    logic [63:0] status;
    int          code;
    int          event_type;
    if (!frame_has_status[flow][frame])
      return track_event_type[event_index] == EventPdu;
    status = exp_beats[flow_beats[flow][frame_start[flow][frame] + frame_length[flow][frame] - 1]].data;
    code = status[63:60];
    event_type = track_event_type[event_index];
    if (code == 8 || code == 13)
      return event_type == EventSegment;
    if (code >= 2 && code <= 4)
      return event_type == EventHeader;
    if ((code == CodeSequenceGap || code == CodeTruncated) && status[31:21] == 0 && event_type == EventClose)
      return 1'b1;
    if ((code == CodeOk || code == CodeCrcError) && !track_event_complete[event_index])
      return 1'b0;
    if ((code == CodeSequenceGap || code == CodeTruncated) && track_event_complete[event_index])
      return 1'b0;
    // A frame continued from an earlier segment reports only its key parity
    // and no length, so it fits on the parity, the SID and the frame order
    if (event_type != EventPdu || status[56] != track_event_fields[event_index][35]
        || status[47:34] != track_event_fields[event_index][34:21])
      return 1'b0;
    if (status[59:57] == 3'd0 && status[31:21] == 11'd0)
      return 1'b1;
    return status[59:56] == track_event_fields[event_index][38:35] && status[31:21] == track_event_fields[event_index][10:0];
  endfunction

  function automatic void map_frames(bit need_map);
    int   next_event;
    int   sorted[];
    int   cursor[];
    int   event_index;
    int   data_beats;
    int   wanted;
    int   residual;
    int   blocks;
    int   reply;
    bit   all_mapped;
    all_mapped = 1'b1;

    // Blocks of one event lie apart where segments of flows interleave
    cursor = new[track_event_burst.size()];
    for (int e = 0, total = 0; e < track_event_burst.size(); e++) begin
      track_event_blocks[e] = total;
      cursor[e] = total;
      total += track_event_block_count[e];
    end
    sorted = new[track_block_beat.size()];
    for (int b = 0; b < track_block_beat.size(); b++) begin
      sorted[cursor[track_block_event[b]]] = track_block_beat[b];
      cursor[track_block_event[b]]++;
    end

    for (int f = 0; f < Flows; f++) begin
      next_event = 0;
      for (int k = 0; k < frame_start[f].size(); k++) begin
        while (next_event < track_events[f].size()
               && !event_fits(track_events[f][next_event], f, k))
          next_event++;
        if (next_event >= track_events[f].size()) begin
          all_mapped = 1'b0;
          if (need_map)
            fail($sformatf("flow %03h: frame of expected line %0d matches no frame of the stimulus", f,
                           exp_line[flow_beats[f][frame_start[f][k]]]));
          break;
        end
        event_index = track_events[f][next_event];
        next_event++;
        frame_burst[f][k] = track_event_burst[event_index];
        data_beats = 0;
        for (int i = 0; i < frame_length[f][k]; i++)
          if (exp_beats[flow_beats[f][frame_start[f][k] + i]].kind == KindData)
            data_beats++;
        if (data_beats != frame_length[f][k] - (frame_has_status[f][k] ? 1 : 0))
          continue;
        residual = track_event_residual[event_index];
        blocks = track_event_block_count[event_index] - (residual != 0 ? 1 : 0);
        if (track_event_block_count[event_index] == 0)
          continue;
        wanted = 2 + 2 * blocks + (residual == 0 ? 0 : (residual <= 8 ? 1 : 2));
        if (data_beats != wanted) begin
          if (data_beats != 0 && need_map && measure_latency)
            fail($sformatf("flow %03h frame %0d: %0d data beats expected, %0d from its length", f, k,
                           data_beats, wanted));
          continue;
        end
        for (int j = 0; j < blocks; j++)
          exp_latency_beat[flow_beats[f][frame_start[f][k] + 3 + 2 * j]] =
            sorted[track_event_blocks[event_index] + j];
        if (residual != 0)
          exp_latency_beat[flow_beats[f][frame_start[f][k] + data_beats - 1]] =
            sorted[track_event_blocks[event_index] + blocks];
        if (show_blocks)
          for (int j = 0; j < blocks + (residual != 0 ? 1 : 0); j++)
            $display("block: flow %03h frame %0d block %0d ends in stimulus line %0d", f, k, j,
                     item_line[beat_item[sorted[track_event_blocks[event_index] + j]]]);
      end
    end
    reply = 0;
    for (int b = 0; b < burst_cfg.size(); b++)
      if (burst_cfg[b] && !burst_cut[b]) begin
        if (reply < reply_burst.size())
          reply_burst[reply] = b;
        reply++;
      end
    if (reply != reply_beats.size()) begin
      all_mapped = 1'b0;
      if (need_map)
        fail($sformatf("%0d configuration packets in the stimulus, %0d replies expected", reply,
                       reply_beats.size()));
    end
    frames_mapped = all_mapped;
  endfunction

  //--------------------------------------------------------------------------
  // Egress checking
  //--------------------------------------------------------------------------

  function automatic bit beats_equal(egr_beat_t seen, egr_beat_t wanted);
    return seen === wanted;
  endfunction

  // A SEQUENCE_GAP or TRUNCATED in the place of the expected frame's status word
  function automatic bit close_status_shape(egr_beat_t seen, egr_beat_t wanted);
    return seen.kind == KindStatus && seen.flow == wanted.flow && seen.channel == wanted.channel && seen.first
           && seen.last && seen.bytes == 8 && seen.data[63:60] inside {CodeTruncated, CodeSequenceGap};
  endfunction

  // After a core reset a status field is either the expected frame's or 0
  function automatic bit close_status_fits(egr_beat_t seen, egr_beat_t wanted);
    if (!close_status_shape(seen, wanted))
      return 1'b0;
    if (seen.data[33:32] != 0 || seen.data[20:0] != 0)
      return 1'b0;
    if (seen.data[59:56] != 0 && seen.data[59:56] != wanted.data[59:56])
      return 1'b0;
    if (seen.data[55:49] != 0 && seen.data[55:49] != wanted.data[55:49])
      return 1'b0;
    if (seen.data[48] != 0 && seen.data[48] != wanted.data[48])
      return 1'b0;
    if (seen.data[47:34] != 0 && seen.data[47:34] != wanted.data[47:34])
      return 1'b0;
    if (seen.data[31:21] != 0 && seen.data[31:21] != wanted.data[31:21])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void beat_matched(int index);
    int source;
    int latency;
    source = exp_latency_beat[index];
    if (!measure_latency || source < 0)
      return;
    if (beat_accept_clk[source] < 0) begin
      fail($sformatf("expected line %0d: block handed over before its last ingress beat was taken",
                     exp_line[index]));
      return;
    end
    latency = int'(clk_count - (beat_accept_clk[source] + 2));
    if (show_blocks)
      $display("[%0t] block of expected line %0d: stimulus line %0d taken after core edge %0d, handed over at edge %0d, %0d cycles",
               $time, exp_line[index], item_line[beat_item[source]], beat_accept_clk[source], clk_count, latency);
    latency_blocks++;
    case_latency_blocks++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > case_latency_worst)
      case_latency_worst = latency;
    if (latency > LatencyLimit)
      fail($sformatf("expected line %0d: block latency %0d cycles, over %0d", exp_line[index], latency,
                     LatencyLimit));
  endfunction

  function automatic void check_reply(egr_beat_t seen);
    egr_beat_t wanted;
    forever begin
      if (reply_position >= reply_beats.size()) begin
        fail($sformatf("unexpected reply: %s", beat_text(seen)));
        return;
      end
      wanted = exp_beats[reply_beats[reply_position]];
      if (beats_equal(seen, wanted)) begin
        reply_position++;
        return;
      end
      if (!reply_zone[reply_position]) begin
        fail($sformatf("reply: seen %s, expected line %0d %s", beat_text(seen),
                       exp_line[reply_beats[reply_position]], beat_text(wanted)));
        reply_position++;
        return;
      end
      if (seen.data[63:60] == 4'b1111 && seen.data[59:0] == wanted.data[59:0] && seen.flow == wanted.flow
          && seen.channel == wanted.channel && seen.first && seen.last && seen.bytes == 8) begin
        reply_position++;
        return;
      end
      reply_position++;
    end
  endfunction

  function automatic void check_flow_beat(egr_beat_t seen);
    int        flow;
    int        frame;
    int        position;
    int        index;
    int        data_beats;
    egr_beat_t wanted;
    egr_beat_t status;
    int        source;
    int        missing;
    flow = seen.flow;

    // The burst that an ingress reset cut at the pins gets one TRUNCATED
    if (seen.kind == KindStatus && seen.data[63:60] == CodeTruncated && cut_flow[flow]) begin
      cut_truncated[flow]++;
      if (cut_truncated[flow] > cut_allowed[flow])
        fail($sformatf("flow %03h: second TRUNCATED for the burst of stimulus line %0d, cut at the pins: %s", flow,
                       cut_line[flow], beat_text(seen)));
    end

    forever begin
      frame = current_frame[flow];
      if (frame >= frame_start[flow].size()) begin
        if (extra_close_fits(flow, seen)) begin
          $display("[%0t] flow %03h: segment closed by %016h", $time, flow, seen.data);
          extra_close[flow]--;
          frames_truncated++;
          return;
        end
        fail($sformatf("unexpected beat: %s", beat_text(seen)));
        return;
      end
      position = current_beat[flow];
      index = flow_beats[flow][frame_start[flow][frame] + position];
      wanted = exp_beats[index];
      data_beats = frame_length[flow][frame] - (frame_has_status[flow][frame] ? 1 : 0);

      if (beats_equal(seen, wanted)) begin
        // No block may come from a beat of the cut burst that the pins took after the reset
        source = exp_latency_beat[index];
        if (frame_zone[flow][frame] && !frame_zone_core[flow][frame] && source > frame_cut_beat[flow][frame]
            && frame_cut_burst[flow][frame] >= 0 && beat_burst[source] == frame_cut_burst[flow][frame])
          fail($sformatf("flow %03h: expected line %0d handed over, but stimulus line %0d was cut off by the reset",
                         flow, exp_line[index], item_line[beat_item[source]]));
        frame_fate[flow][frame] = FateStarted;
        beat_matched(index);
        current_beat[flow]++;
        if (current_beat[flow] == frame_length[flow][frame]) begin
          current_frame[flow]++;
          current_beat[flow] = 0;
        end
        return;
      end

      // A segment cut by a reset with no frame in progress gets a close of its own
      if (extra_close_fits(flow, seen)) begin
        $display("[%0t] flow %03h: segment closed by %016h", $time, flow, seen.data);
        extra_close[flow]--;
        frames_truncated++;
        return;
      end

      if (!frame_zone[flow][frame]) begin
        fail($sformatf("flow %03h: seen %s, expected line %0d %s", flow, beat_text(seen), exp_line[index],
                       beat_text(wanted)));
        current_beat[flow]++;
        if (current_beat[flow] == frame_length[flow][frame]) begin
          current_frame[flow]++;
          current_beat[flow] = 0;
        end
        return;
      end

      // Frame caught by a reset: closed early, lost, or cut by a core reset.
      // A frame that the reset closes after all its beats may see a gap
      // instead, where the block never took the header of the cut segment.
      status = exp_beats[flow_beats[flow][frame_start[flow][frame] + frame_length[flow][frame] - 1]];
      if (frame_has_status[flow][frame] && (position < data_beats
          || (position == data_beats && status.data[63:60] inside {CodeSequenceGap, CodeTruncated}))) begin
        if (frame_zone_core[flow][frame] ? close_status_fits(seen, status) : close_status_shape(seen, status)) begin
          $display("[%0t] flow %03h: frame of expected line %0d closed after %0d beats by %016h", $time, flow,
                   exp_line[flow_beats[flow][frame_start[flow][frame]]], position, seen.data);
          if (!frame_zone_core[flow][frame] && seen.data != close_fields(flow, frame, seen, status))
            fail($sformatf("flow %03h: close of the frame of expected line %0d is %016h, expected %016h", flow,
                           exp_line[flow_beats[flow][frame_start[flow][frame]]], seen.data,
                           close_fields(flow, frame, seen, status)));
          missing = begun_block_missing(flow, frame, position, data_beats);
          if (!frame_zone_core[flow][frame] && missing >= 0)
            fail($sformatf("flow %03h: frame closed before expected line %0d, whose last byte came in stimulus line %0d with a block already handed over",
                           flow, exp_line[missing], item_line[beat_item[exp_latency_beat[missing]]]));
          frame_fate[flow][frame] = FateStarted;
          frames_truncated++;
          current_frame[flow]++;
          current_beat[flow] = 0;
          return;
        end
      end
      if (position == 0 || frame_zone_core[flow][frame]) begin
        $display("[%0t] flow %03h: frame of expected line %0d lost after %0d beats", $time, flow,
                 exp_line[flow_beats[flow][frame_start[flow][frame]]], position);
        frame_fate[flow][frame] = FateLost;
        frames_dropped++;
        current_frame[flow]++;
        current_beat[flow] = 0;
        continue;
      end
      fail($sformatf("flow %03h: seen %s, expected line %0d %s or a close of the frame", flow,
                     beat_text(seen), exp_line[index], beat_text(wanted)));
      current_frame[flow]++;
      current_beat[flow] = 0;
      return;
    end
  endfunction

  function automatic void check_egress_beat(egr_beat_t seen);
    beats_seen++;
    if (seen.bytes < 1 || seen.bytes > 8)
      fail($sformatf("egr_bytes out of range: %s", beat_text(seen)));
    else if ((seen.data & ~byte_mask(seen.bytes)) != 0)
      fail($sformatf("bytes beyond egr_bytes not 0: %s", beat_text(seen)));
    if (seen.kind == 3) begin
      fail($sformatf("egr_kind 3: %s", beat_text(seen)));
      return;
    end
    if (seen.kind != KindData && !(seen.first && seen.last && seen.bytes == 8))
      fail($sformatf("status or reply beat without first, last and 8 bytes: %s", beat_text(seen)));
    if (seen.kind == KindReply)
      check_reply(seen);
    else
      check_flow_beat(seen);
  endfunction

  // Outstanding expected beats after the end of the run
  function automatic int outstanding(bit report);
    int missing;
    int frame;
    missing = 0;
    for (int f = 0; f < Flows; f++) begin
      for (frame = current_frame[f]; frame < frame_start[f].size(); frame++) begin
        if (frame_zone[f][frame] && (frame != current_frame[f] || current_beat[f] == 0))
          continue;
        if (frame_zone[f][frame] && frame_zone_core[f][frame])
          continue;
        missing++;
        if (report && frame_zone[f][frame])
          fail($sformatf("flow %03h: frame of expected line %0d was cut by a reset and never closed", f,
                         exp_line[flow_beats[f][frame_start[f][frame]]]));
        else if (report)
          fail($sformatf("flow %03h: expected line %0d never seen", f,
                         exp_line[flow_beats[f][frame_start[f][frame] + (frame == current_frame[f] ?
                         current_beat[f] : 0)]]));
      end
    end
    for (int r = reply_position; r < reply_beats.size(); r++) begin
      if (reply_zone[r])
        continue;
      missing++;
      if (report)
        fail($sformatf("reply of expected line %0d never seen", exp_line[reply_beats[r]]));
    end
    return missing;
  endfunction

  // Marks every frame that a reset may cut: not yet delivered, and started in
  // a burst that had begun when the reset ended.
  function automatic void mark_zone(int kind, int last_burst);
    int last_beat;
    int cut;
    int flow;

    // Segments that may have been in progress: those among the last 32 beats taken
    last_beat = last_accepted_beat;
    for (int b = last_burst; b >= 0 && kind == ResetIng && last_beat + 32 >= last_accepted_beat; b--) begin
      if (!burst_cfg[b])
        extra_close[beats[burst_first_beat[b]].flow] = 1;
      last_beat = burst_first_beat[b] - 1;
    end

    // A data burst cut at the pins owes one TRUNCATED, unless its segment header
    // discards it. Its flow may also see a SEQUENCE_GAP from that header.
    cut = -1;
    if (kind == ResetIng && last_accepted_beat > reset_beat && !beats[last_accepted_beat].last
        && beat_burst[last_accepted_beat] >= 0
        && burst_first_beat[beat_burst[last_accepted_beat]] > reset_beat)
      cut = beat_burst[last_accepted_beat];
    if (cut >= 0 && !burst_cfg[cut] && !burst_discarded[cut]) begin
      flow = beats[burst_first_beat[cut]].flow;
      cut_flow[flow] = 1'b1;
      cut_truncated[flow] = 0;
      cut_line[flow] = item_line[beat_item[burst_first_beat[cut]]];
      extra_close[flow] = 2;

      // An earlier burst of the same flow that had ended at the pins may still
      // have been parsed, and its frame is then closed by a TRUNCATED of its own
      cut_allowed[flow] = 1;
      for (int b = cut - 1; b >= 0 && burst_first_beat[b + 1] + 32 > last_accepted_beat; b--)
        if (!burst_cfg[b] && beats[burst_first_beat[b]].flow == flow)
          cut_allowed[flow] = 2;
      extra_close[flow] += cut_allowed[flow] - 1;
    end
    zone_number++;

    for (int f = 0; f < Flows; f++)
      for (int k = current_frame[f]; k < frame_start[f].size(); k++) begin
        if (frame_burst[f][k] > last_burst)
          break;
        frame_zone[f][k] = 1'b1;
        frame_zone_number[f][k] = zone_number;
        frame_cut_burst[f][k] = cut;
        frame_cut_beat[f][k] = last_accepted_beat;
        if (kind & ResetCore)
          frame_zone_core[f][k] = 1'b1;
      end
    for (int r = reply_position; r < reply_beats.size(); r++) begin
      if (reply_burst[r] > last_burst)
        break;
      reply_zone[r] = 1'b1;
    end
  endfunction

  // Every burst cut at the pins by the last ingress reset got its TRUNCATED
  function automatic void check_cut_closes();
    for (int f = 0; f < Flows; f++) begin
      if (cut_flow[f] && cut_truncated[f] == 0)
        fail($sformatf("flow %03h: the burst of stimulus line %0d was cut at the pins by ing_rst_n and got no TRUNCATED",
                       f, cut_line[f]));
      cut_flow[f] = 1'b0;
    end
  endfunction

  // A status word alone that closes nothing and carries no PDU fields
  function automatic bit close_alone(int flow, int frame);
    logic [63:0] status;
    if (!frame_has_status[flow][frame] || frame_length[flow][frame] != 1)
      return 1'b0;
    status = exp_beats[flow_beats[flow][frame_start[flow][frame]]].data;
    return status[63:60] inside {CodeSequenceGap, CodeTruncated} && status[59:56] == 0 && status[48:0] == 0;
  endfunction

  // The parser takes bursts in order, so a frame of an ingress reset's zone may
  // be lost without trace only if no frame behind it in the stream was started.
  // The cut burst's own header is checked whether or not the parser had reached
  // it, so its frames do not count as started.
  function automatic void check_zone_order();
    int latest[int];
    int zone;
    bit passed;
    for (int f = 0; f < Flows; f++)
      for (int k = 0; k < frame_start[f].size(); k++) begin
        zone = frame_zone_number[f][k];
        if (zone <= zones_checked || !frame_zone[f][k] || frame_zone_core[f][k] || frame_burst[f][k] < 0)
          continue;
        if (frame_fate[f][k] != FateStarted || frame_burst[f][k] == frame_cut_burst[f][k] || close_alone(f, k))
          continue;
        if (!latest.exists(zone) || frame_burst[f][k] > latest[zone])
          latest[zone] = frame_burst[f][k];
      end

    for (int f = 0; f < Flows; f++)
      for (int k = 0; k < frame_start[f].size(); k++) begin
        zone = frame_zone_number[f][k];
        if (zone <= zones_checked || !frame_zone[f][k] || frame_zone_core[f][k] || frame_burst[f][k] < 0
            || frame_fate[f][k] == FateStarted)
          continue;
        passed = latest.exists(zone) && latest[zone] > frame_burst[f][k];
        for (int j = k + 1; j < frame_start[f].size() && frame_burst[f][j] == frame_burst[f][k]; j++)
          if (frame_fate[f][j] == FateStarted && !close_alone(f, j))
            passed = 1'b1;
        if (passed)
          fail($sformatf("flow %03h: frame of expected line %0d lost without a status word, though the parser had started a frame behind it",
                         f, exp_line[flow_beats[f][frame_start[f][k]]]));
      end
    zones_checked = zone_number;
  endfunction

  // The SAID of the flow's expected status words, nearest its current frame
  function automatic int flow_said(int flow);
    int from;
    from = (current_frame[flow] < frame_start[flow].size()) ? frame_start[flow][current_frame[flow]]
                                                             : flow_beats[flow].size();
    for (int i = from; i < flow_beats[flow].size(); i++)
      if (exp_beats[flow_beats[flow][i]].kind == KindStatus && exp_beats[flow_beats[flow][i]].data[55:49] != 0)
        return exp_beats[flow_beats[flow][i]].data[55:49];
    for (int i = from - 1; i >= 0; i--)
      if (exp_beats[flow_beats[flow][i]].kind == KindStatus && exp_beats[flow_beats[flow][i]].data[55:49] != 0)
        return exp_beats[flow_beats[flow][i]].data[55:49];
    return -1;
  endfunction

  // A SEQUENCE_GAP or TRUNCATED that closes no frame, where a reset allows one
  function automatic bit extra_close_fits(int flow, egr_beat_t seen);
    int said;
    if (extra_close[flow] == 0 || seen.kind != KindStatus || !(seen.data[63:60] inside {4'd9, 4'd10})
        || seen.data[59:56] != 0 || seen.data[48:0] != 0)
      return 1'b0;
    said = flow_said(flow);
    return said < 0 || seen.data[55:49] == said;
  endfunction

  // The fields of an ingress reset's close. Only a held frame and one whose
  // MAC header ended in the burst that the reset cut at the pins carry the key
  // sequence and length of their PDU. Every other close carries the key parity alone.
  function automatic logic [63:0] close_fields(int flow, int frame, egr_beat_t seen, egr_beat_t wanted);
    logic [63:0] fields;
    fields = wanted.data;
    fields[63:60] = seen.data[63:60];
    if (!wanted.data[48] && !(seen.data[63:60] == CodeTruncated && frame_burst[flow][frame] >= 0
                              && frame_burst[flow][frame] == frame_cut_burst[flow][frame])) begin
      fields[59:57] = 3'd0;
      fields[31:21] = 11'd0;
    end
    return fields;
  endfunction

  // A beat that the parser has begun is finished before a reset closes the
  // frame, so no block may be missing that ends in the same ingress beat as a
  // block already handed over. Gives the expected index of such a block, or -1.
  function automatic int begun_block_missing(int flow, int frame, int position, int data_beats);
    int source;
    int index;
    source = -1;
    for (int i = 0; i < position; i++) begin
      index = flow_beats[flow][frame_start[flow][frame] + i];
      if (exp_latency_beat[index] > source)
        source = exp_latency_beat[index];
    end
    if (source < 0)
      return -1;
    for (int i = position; i < data_beats; i++) begin
      index = flow_beats[flow][frame_start[flow][frame] + i];
      if (exp_latency_beat[index] == source)
        return index;
    end
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin : core_clock
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    clk_half_ps = longint'(period_ns * 500.0);
    #(ClkStartPs / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_half_ps / 1000.0);
      clk = 1'b0;
      #(clk_half_ps / 1000.0);
    end
  end

  // The ingress clock keeps its own schedule and steps 1 ps off any core
  // clock edge, so that no two edges ever fall in the same time step.
  initial begin : ingress_clock
    longint count;
    longint edge_ps;
    real    requested;
    longint half;
    half = 3846;
    if ($value$plusargs("period_ns=%f", requested))
      half = longint'(requested * 500.0);
    count = 0;
    forever begin
      edge_ps = IngStartPs + (count * IngPeriodPs) / 2;
      if ((edge_ps - ClkStartPs) % half == 0)
        edge_ps++;
      #((edge_ps - now_ps()) / 1000.0);
      ing_clk = ~ing_clk;
      count++;
    end
  end

  //--------------------------------------------------------------------------
  // Ingress driver
  //--------------------------------------------------------------------------

  function automatic bit pace_allows(realtime now);
    realtime gap;
    if (!pace_beats || beats_accepted == 0)
      return 1'b1;
    gap = (driver_last_header ? 33.0 : 6.0) * (2 * clk_half_ps) / 1000.0;
    return now + IngPeriodPs / 1000.0 >= driver_last_accept + gap;
  endfunction

  function automatic void present_beat(int index);
    ing_beat_t beat;
    beat = beats[index];
    ing_data <= beat.data;
    ing_first <= beat.first;
    ing_last <= beat.last;
    ing_bytes <= beat.bytes;
    ing_channel <= beat.channel;
    ing_flow <= beat.flow;
    ing_cfg <= beat.cfg;
    driver_beat = index;
    driver_present = 1'b1;
    if (index == sweep_target && target_present_time < 0.0)
      target_present_time = $realtime;
  endfunction

  function automatic void accept_beat(int index);
    beat_accept_clk[index] = clk_count;
    beats_accepted++;
    last_accepted_beat = index;
    if (beat_burst[index] > last_begun_burst)
      last_begun_burst = beat_burst[index];
    driver_last_accept = $realtime;
    driver_last_header = beats[index].first && !beats[index].cfg;
    if (index >= window_first_beat && index <= window_last_beat && window_first_beat >= 0) begin
      if (index == window_first_beat)
        window_start_time = $realtime;
      if (index == window_last_beat)
        window_end_time = $realtime;
      window_beats++;
    end
  endfunction

  // Walks the items until a beat is offered or a wait holds
  function automatic void drive_items();
    int kind;
    while (driver_busy && !driver_present) begin
      if (driver_cursor >= driver_end) begin
        driver_busy = 1'b0;
        break;
      end
      kind = item_kind[driver_cursor];
      if (kind == ItemMark) begin
        $display("[%0t] marker: %s", $time, marks[item_arg[driver_cursor]]);
        driver_cursor++;
      end else if (kind == ItemReset) begin
        driver_cursor++;
      end else if (kind == ItemHold) begin
        $display("[%0t] marker: %s", $time, marks[item_line_mark(driver_cursor)]);
        hold_egress_until = clk_count + item_arg[driver_cursor];
        driver_cursor++;
      end else if (kind == ItemWait) begin
        if (driver_wait_until < 0)
          driver_wait_until = clk_count + item_arg[driver_cursor];
        if (clk_count < driver_wait_until)
          break;
        driver_wait_until = -1;
        driver_cursor++;
      end else if (kind == ItemDrain) begin
        if (driver_drain_start < 0)
          driver_drain_start = clk_count;
        if (idle_cycles < DrainIdleCycles || clk_count - driver_drain_start < DrainIdleCycles)
          break;
        driver_drain_start = -1;
        driver_cursor++;
      end else begin
        if (!pace_allows($realtime))
          break;
        present_beat(item_arg[driver_cursor]);
      end
    end
  endfunction

  always @(posedge ing_clk) begin : ingress_driver
    bit ready_allowed;
    ing_edge_count++;
    ing_edges_since_core_reset++;

    // Reset rules at the ingress port
    ready_allowed = !ing_reset_since_edge && !(core_reset_since_edge && ing_edges_since_core_reset > 3);
    if (control_checks) begin
      if ($isunknown(ing_ready))
        fail("ing_ready unknown");
      else if (ing_ready && !ready_allowed)
        fail("ing_ready high while a reset is asserted");
    end
    if (ing_ready === 1'b1 && release_edge >= 0) begin
      if (int'(ing_edge_count - release_edge) > ready_rise_worst)
        ready_rise_worst = int'(ing_edge_count - release_edge);
      release_edge = -1;
    end else if (release_edge >= 0 && ing_edge_count - release_edge > 1000) begin
      fail("ing_ready did not rise within 1000 ingress cycles after the resets were released");
      release_edge = -1;
    end
    ing_reset_since_edge = !ing_rst_n;
    core_reset_since_edge = !rst_n;

    // Handshake
    if (driver_present && ing_ready === 1'b1) begin
      accept_beat(driver_beat);
      driver_present = 1'b0;
      driver_cursor++;
    end
    drive_items();
    ing_valid <= driver_present;
  end

  always @(negedge ing_rst_n) begin
    ing_reset_since_edge = 1'b1;
    #0.1;
    if (control_checks && ing_ready !== 1'b0)
      fail("ing_ready did not fall at once with ing_rst_n");
  end

  always @(negedge rst_n) begin
    core_reset_since_edge = 1'b1;
    ing_edges_since_core_reset = 0;
    #0.1;
    if (control_checks && egr_valid !== 1'b0)
      fail("egr_valid did not fall at once with rst_n");
  end

  //--------------------------------------------------------------------------
  // Egress monitor
  //--------------------------------------------------------------------------

  function automatic logic next_ready();
    logic [31:0] value;
    if (!random_ready)
      return 1'b1;
    value = next_random();
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (value[9:0] < 3) begin
      ready_low_left = 40 + int'(value[18:10]);
      return 1'b0;
    end
    return value[24:20] < 18;
  endfunction

  always @(posedge clk) begin : egress_monitor
    egr_beat_t beat;
    logic      ready;
    clk_count++;
    beat = '{kind: egr_kind, flow: egr_flow, channel: egr_channel, first: egr_first, last: egr_last,
             bytes: egr_bytes, data: egr_data};

    if (control_checks) begin
      if ($isunknown(egr_valid))
        fail("egr_valid unknown");
      else if (!rst_n && egr_valid)
        fail("egr_valid high while rst_n is asserted");
    end
    if (output_checks && $isunknown({egr_valid, egr_data, egr_first, egr_last, egr_bytes, egr_kind, egr_channel,
                                     egr_flow, scan_out}))
      fail($sformatf("unknown output: valid %b data %h first %b last %b bytes %h kind %h channel %h flow %h scan %h",
                     egr_valid, egr_data, egr_first, egr_last, egr_bytes, egr_kind, egr_channel, egr_flow,
                     scan_out));

    // A beat once offered is held until taken
    if (egress_checks && held_valid && rst_n) begin
      if (egr_valid !== 1'b1)
        fail($sformatf("egr_valid fell before the beat was taken: %s", beat_text(held_beat)));
      else if (beat !== held_beat)
        fail($sformatf("beat changed before it was taken: %s became %s", beat_text(held_beat),
                       beat_text(beat)));
    end
    held_valid = egress_checks && rst_n && egr_valid === 1'b1 && !egr_ready;
    held_beat = beat;

    if (egr_valid === 1'b1)
      idle_cycles = 0;
    else
      idle_cycles++;

    if (egress_checks && rst_n && egr_valid === 1'b1 && egr_ready) begin
      check_egress_beat(beat);
      stall_cycles = 0;
    end else if (driver_present && ing_ready === 1'b1) begin
      stall_cycles = 0;
    end else if ((driver_present || finishing) && rst_n && ing_rst_n) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end

    // The random pattern goes on through a hold, so that a hold leaves it as it was
    ready = next_ready();
    egr_ready <= ready && clk_count >= hold_egress_until;
  end

  //--------------------------------------------------------------------------
  // Sequencing
  //--------------------------------------------------------------------------

  // True when a clock edge falls at time_ps, where an asynchronous change of a
  // reset would race the edge
  function automatic bit on_clock_edge(longint time_ps);
    longint count;
    longint edge_ps;
    if ((time_ps - ClkStartPs) % clk_half_ps == 0)
      return 1'b1;
    count = (time_ps - IngStartPs) * 2 / IngPeriodPs;
    for (longint n = count - 1; n <= count + 1; n++) begin
      edge_ps = IngStartPs + (n * IngPeriodPs) / 2;
      if ((edge_ps - ClkStartPs) % clk_half_ps == 0)
        edge_ps++;
      if (edge_ps == time_ps)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic step_off_edges();
    while (on_clock_edge(now_ps()))
      #0.001;
  endtask

  task automatic pulse_reset(int kind, longint length_ps, int zone_kind);
    reset_active = 1'b1;
    check_cut_closes();
    check_zone_order();
    step_off_edges();
    if (kind & ResetIng)
      ing_rst_n = 1'b0;
    if (kind & ResetCore)
      rst_n = 1'b0;
    reset_events++;

    // Egress keeps running through an ingress reset and may close the cut
    // frame before the release, so the zone is marked at the assertion. A
    // core reset marks it again at the release, because beats taken in the
    // three ingress edges after rst_n falls are lost with the FIFO.
    if (zone_kind != 0)
      mark_zone(zone_kind, last_begun_burst);
    reset_beat = last_accepted_beat;
    #(length_ps / 1000.0);
    step_off_edges();
    ing_rst_n = 1'b1;
    rst_n = 1'b1;
    release_edge = ing_edge_count;
    if (zone_kind & ResetCore)
      mark_zone(zone_kind, last_begun_burst);
    reset_beat = last_accepted_beat;
    reset_active = 1'b0;
  endtask

  // Reset of both domains, longer than the minimum. Before the first one both
  // clocks run for a few cycles with the resets released, so that the reset
  // synchronizers hold a 1 and the assertion reaches every flop as an edge
  // even from a start of zeros.
  task automatic power_on_reset();
    wait (!reset_active);
    if (!control_checks)
      #(5 * IngPeriodPs / 1000.0);
    step_off_edges();
    rst_n = 1'b0;
    ing_rst_n = 1'b0;
    control_checks = 1'b1;
    egress_checks = 1'b1;
    #0.2;
    #(20 * IngPeriodPs / 1000.0);
    step_off_edges();
    ing_rst_n = 1'b1;
    rst_n = 1'b1;
    release_edge = ing_edge_count;
    reset_beat = last_accepted_beat;
    output_checks = 1'b1;
    wait_clk(4);
  endtask

  // Runs items [from, to) and returns when the driver has walked them all
  task automatic run_items(int from, int to);
    driver_cursor = from;
    driver_end = to;
    driver_busy = 1'b1;
    wait (!driver_busy);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Walks the case up to item stop. Each reset point is applied where it
  // stands, at the minimum length, while the driver already offers the next
  // beat, so that the first cycle after the release sees an access. The
  // point skip is left to the sweep.
  task automatic run_case(int stop, int skip);
    int from;
    from = 0;
    for (int i = 0; i < stop; i++) begin
      if (item_kind[i] != ItemReset)
        continue;
      run_items(from, i);
      wait (!reset_active);
      if (i != skip) begin
        $display("[%0t] reset point: %s", $time, marks[item_line_mark(i)]);

        // A timed point meets the last beat on its way through the block, so
        // the frames it may cut are checked as in the sweep
        if (reset_offset_ps.exists(i)) begin
          #(reset_offset_ps[i] / 1000.0);
          fork
            pulse_reset(item_arg[i], min_reset_ps, item_arg[i]);
          join_none
        end else begin
          #1.234;
          fork
            pulse_reset(item_arg[i], min_reset_ps, 0);
          join_none
        end
        // The ingress side may still take beats for three ing_clk edges after
        // rst_n falls, and drops them with the FIFO, so the next beat is
        // offered only once those edges have passed
        repeat (4) @(posedge ing_clk);
        #0.1;
      end
      from = i + 1;
    end
    run_items(from, stop);
    wait (!reset_active);
  endtask

  function automatic int item_line_mark(int item);
    int count;
    count = 0;
    for (int i = 0; i < item; i++)
      if (item_kind[i] inside {ItemMark, ItemReset, ItemHold})
        count++;
    return count;
  endfunction

  // Waits for every expected beat, then for an idle egress to catch extras
  task automatic finish_run();
    finishing = 1'b1;
    while (outstanding(1'b0) != 0 && stall_cycles < stall_limit)
      @(posedge clk);
    finishing = 1'b0;
    while (idle_cycles < DrainIdleCycles)
      @(posedge clk);
    check_cut_closes();
    check_zone_order();
  endtask

  // The throughput window lies between the markers "window start" and "window end"
  function automatic void find_window();
    int state;
    state = 0;
    for (int i = 0; i < item_kind.size(); i++) begin
      if (item_kind[i] == ItemMark && marks[item_arg[i]] == "window start" && state == 0)
        state = 1;
      else if (item_kind[i] == ItemMark && marks[item_arg[i]] == "window end" && state == 1)
        state = 2;
      else if (item_kind[i] == ItemBeat && state == 1) begin
        if (window_first_beat < 0)
          window_first_beat = item_arg[i];
        window_last_beat = item_arg[i];
      end
    end
  endfunction

  function automatic void clear_case();
    item_kind.delete();
    item_arg.delete();
    item_line.delete();
    reset_offset_ps.delete();
    beats.delete();
    beat_item.delete();
    beat_burst.delete();
    beat_accept_clk.delete();
    marks.delete();
    burst_first_beat.delete();
    burst_cfg.delete();
    burst_cut.delete();
    burst_discarded.delete();
    exp_beats.delete();
    exp_line.delete();
    exp_latency_beat.delete();
    for (int f = 0; f < Flows; f++) begin
      flow_beats[f].delete();
      frame_start[f].delete();
      frame_length[f].delete();
      frame_has_status[f].delete();
      frame_zone[f].delete();
      frame_zone_core[f].delete();
      frame_burst[f].delete();
      frame_zone_number[f].delete();
      frame_cut_burst[f].delete();
      frame_cut_beat[f].delete();
      frame_fate[f].delete();
      track_events[f].delete();
    end
    reply_beats.delete();
    reply_burst.delete();
    reply_zone.delete();
    reply_position = 0;
    track_event_burst.delete();
    track_event_blocks.delete();
    track_event_block_count.delete();
    track_event_residual.delete();
    track_block_beat.delete();
    track_block_event.delete();
    track_event_type.delete();
    track_event_complete.delete();
    track_event_fields.delete();
    last_begun_burst = -1;
    last_accepted_beat = -1;
    reset_beat = -1;
    hold_egress_until = -1;
    for (int f = 0; f < Flows; f++)
      extra_close[f] = 0;
  endfunction

  function automatic void load_case(string name, bit need_map);
    logic [7:0] check[];
    int         errors_before;
    errors_before = errors;

    // The tracker's HCS against the check value of the CRC
    check = new[9];
    foreach (check[i])
      check[i] = 8'h31 + i;
    if (crc16(check, 9) != 16'h906e)
      fail("CRC-16 of the testbench does not give 0x906E for 123456789");

    clear_case();
    load_stimulus({case_dir, "/", name, ".stim"});
    load_expected({case_dir, "/", name, ".exp"});
    if (errors != errors_before)
      return;
    build_frames();
    track_stimulus();
    map_frames(need_map);
  endfunction

  // Drops the expected frames and replies of bursts at or after item stop
  function automatic void expect_until(int stop);
    int bursts;
    int frames;
    bursts = 0;
    for (int b = 0; b < burst_first_beat.size(); b++)
      if (beat_item[burst_first_beat[b]] < stop)
        bursts = b + 1;
    for (int f = 0; f < Flows; f++) begin
      frames = 0;
      while (frames < frame_start[f].size() && frame_burst[f][frames] < bursts)
        frames++;
      while (frame_start[f].size() > frames) begin
        void'(frame_start[f].pop_back());
        void'(frame_length[f].pop_back());
        void'(frame_has_status[f].pop_back());
        void'(frame_zone[f].pop_back());
        void'(frame_zone_core[f].pop_back());
        void'(frame_burst[f].pop_back());
        void'(frame_zone_number[f].pop_back());
        void'(frame_cut_burst[f].pop_back());
        void'(frame_cut_beat[f].pop_back());
        void'(frame_fate[f].pop_back());
      end
    end
    while (reply_burst.size() > 0 && reply_burst[reply_burst.size() - 1] >= bursts) begin
      void'(reply_burst.pop_back());
      void'(reply_beats.pop_back());
      void'(reply_zone.pop_back());
    end
  endfunction

  // The sweep applies one reset at offset_ns from the ingress edge that
  // writes the last beat before the chosen reset point, then runs the case
  // up to the first marker after the traffic that follows.
  task automatic sweep_iteration(string name, int point, int kind, real offset_ns);
    int      point_item;
    int      stop;
    int      target;
    int      count;
    int      errors_before;
    realtime fire;
    errors_before = errors;
    load_case(name, 1'b1);
    if (errors != errors_before || !frames_mapped) begin
      fail($sformatf("sweep: case %s cannot be followed", name));
      return;
    end
    point_item = -1;
    count = 0;
    for (int i = 0; i < item_kind.size(); i++)
      if (item_kind[i] == ItemReset) begin
        if (count == point)
          point_item = i;
        count++;
      end
    target = -1;
    for (int i = 0; i < point_item; i++)
      if (item_kind[i] == ItemBeat)
        target = item_arg[i];
    stop = item_kind.size();
    count = 0;
    for (int i = point_item + 1; i < item_kind.size(); i++) begin
      if (item_kind[i] == ItemBeat)
        count++;
      if ((item_kind[i] == ItemMark || item_kind[i] == ItemReset) && count > 0) begin
        stop = i;
        break;
      end
    end
    if (point_item < 0 || target < 0) begin
      fail($sformatf("sweep: case %s has no reset point %0d", name, point));
      return;
    end
    expect_until(stop);

    power_on_reset();
    target_present_time = -1.0;
    sweep_target = target;
    sweep_number++;
    fork
      begin
        automatic int number = sweep_number;
        wait (target_present_time >= 0.0 || sweep_number != number);
        if (sweep_number == number) begin
          fire = target_present_time + IngPeriodPs / 1000.0 + offset_ns;
          #(fire - $realtime);
          pulse_reset(kind, min_reset_ps, kind);
        end
      end
    join_none
    run_case(stop, point_item);
    finish_run();
    sweep_target = -1;
    sweep_number++;
  endtask

  task automatic run_sweep();
    string names[3];
    string pins[3];
    int    points[3];
    int    kinds[3];
    int    errors_before;
    real   offset;
    names = '{"resets_ingress", "resets_core", "resets_both"};
    pins = '{"ing_rst_n", "rst_n", "both resets"};
    points = '{1, 0, 0};
    kinds = '{ResetIng, ResetCore, ResetBoth};
    for (int c = 0; c < 3; c++)
      for (int step = 0; step < SweepSteps; step += (c == 2 ? 3 : 1)) begin
        offset = SweepFirstNs + step * SweepStepNs;
        if (reported)
          return;
        errors_before = errors;
        sweep_iteration(names[c], points[c], kinds[c], offset);
        $display("[%0t] sweep: %s, %s at %0.3f ns from the write edge: %0d closed, %0d lost, %0d errors",
                 $time, names[c], pins[c], offset, frames_truncated, frames_dropped, errors - errors_before);
        frames_truncated = 0;
        frames_dropped = 0;
      end
  endtask

  function automatic void configure_test();
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if ($value$plusargs("case=%s", case_name))
      case_names.push_back(case_name);
    else if (test_name == "latency")
      case_names = '{"latency", "latency_split"};
    else
      case_names.push_back(case_name);
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    show_blocks = $test$plusargs("show_blocks");
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 32'h1;
    case (test_name)
      "workload": measure_throughput = 1'b1;
      "latency": begin
        measure_latency = 1'b1;
        pace_beats = 1'b1;
      end
      "backpressure": random_ready = 1'b1;
      default: ;
    endcase
  endfunction

  initial begin : time_limit
    longint limit;
    #1;
    limit = time_limit_us;
    repeat (limit) #1000;
    fail($sformatf("time limit of %0d us reached", limit));
    report_and_finish();
  end

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (stall_cycles >= stall_limit) begin
        fail($sformatf("no progress for %0d core cycles (beat %0d offered: %0d, outstanding frames: %0d)",
                       stall_limit, driver_beat, driver_present, outstanding(1'b0)));
        report_and_finish();
      end
    end
  end

  function automatic void report_and_finish();
    real mbps;
    real window_us;
    string names;
    if (reported)
      return;
    reported = 1'b1;
    check_cut_closes();
    check_zone_order();
    void'(outstanding(1'b1));
    names = "";
    foreach (case_names[c])
      names = (c == 0) ? case_names[c] : {names, " and ", case_names[c]};
    $display("summary: test %s, case %s, %0d beats taken, %0d beats handed over, %0d resets",
             test_name, names, beats_accepted, beats_seen, reset_events);
    if (frames_truncated + frames_dropped > 0)
      $display("summary: %0d frames closed by a reset, %0d frames lost to a reset", frames_truncated,
               frames_dropped);
    if (reset_events > 1)
      $display("summary: ing_ready rose at most %0d ingress cycles after a release", ready_rise_worst);
    if (measure_throughput) begin
      window_us = (window_end_time - window_start_time + IngPeriodPs / 1000.0) / 1000.0;
      if (window_first_beat < 0 || window_last_beat < window_first_beat
          || window_beats != window_last_beat - window_first_beat + 1 || window_us <= 0.0) begin
        fail($sformatf("throughput window incomplete: %0d of %0d beats", window_beats,
                       window_last_beat - window_first_beat + 1));
      end else begin
        mbps = window_beats * 64.0 / window_us;
        $display("summary: window of %0d beats over %0.3f us", window_beats, window_us);
        $display("FIGURE throughput_mbps %0.1f", mbps);
      end
    end
    if (measure_latency) begin
      if (latency_blocks == 0)
        fail("no block latency measured");
      else begin
        $display("summary: %0d blocks measured", latency_blocks);
        $display("FIGURE latency_cycles %0d", latency_worst);
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("summary: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : main
    int case_errors;
    configure_test();
    min_reset_ps = (8 * ((2 * clk_half_ps > IngPeriodPs) ? 2 * clk_half_ps : IngPeriodPs) + 99) / 100 * 100;
    #1;
    if (test_name == "") begin
      fail("no +test=NAME given");
      report_and_finish();
    end

    if (test_name == "reset_sweep") begin
      $display("test %s: clock %0.3f ns, resets of %0.1f ns", test_name, 2 * clk_half_ps / 1000.0,
               min_reset_ps / 1000.0);
      run_sweep();
    end else begin
      // Each case starts from both resets. Every case but the last is checked
      // for missing beats before the next one replaces its expected beats.
      foreach (case_names[c]) begin
        case_name = case_names[c];
        case_errors = errors;
        load_case(case_name, measure_latency);
        if (errors != case_errors)
          report_and_finish();
        if (measure_throughput)
          find_window();
        $display("test %s: case %s, %0d beats in, %0d beats expected out, clock %0.3f ns, resets of %0.1f ns",
                 test_name, case_name, beats.size(), exp_beats.size(), 2 * clk_half_ps / 1000.0,
                 min_reset_ps / 1000.0);
        case_latency_blocks = 0;
        case_latency_worst = -1;
        power_on_reset();
        run_case(item_kind.size(), -1);
        finish_run();
        if (c < case_names.size() - 1)
          void'(outstanding(1'b1));
        if (measure_latency && case_latency_blocks == 0)
          fail($sformatf("case %s: no block latency measured", case_name));
        else if (measure_latency)
          $display("summary: case %s, %0d blocks measured, worst latency %0d cycles, %0d errors", case_name,
                   case_latency_blocks, case_latency_worst, errors - case_errors);
      end
    end
    report_and_finish();
  end

endmodule
