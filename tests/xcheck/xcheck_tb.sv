`timescale 1ns/1ps

// Four-state reset check of sailor_bpi: no control output unknown after reset
module xcheck_tb;

  localparam real CLK_HALF = 7.692 / 2.0;
  localparam real ING_CLK_HALF = 9.765 / 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 2000;
  localparam int EXPECTED_BEATS = 3;
  localparam int MISSES_SHOWN = 10;

  // Pins, unknown until the first assignment at time 0
  logic        clk;
  logic        rst_n;
  logic        ing_clk;
  logic        ing_rst_n;
  logic        ing_valid;
  wire         ing_ready;
  logic [63:0] ing_data;
  logic        ing_first;
  logic        ing_last;
  logic [3:0]  ing_bytes;
  logic [3:0]  ing_channel;
  logic [8:0]  ing_flow;
  logic        ing_cfg;
  wire         egr_valid;
  logic        egr_ready;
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
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ing_clk = 1'b0;
    forever #(ING_CLK_HALF) ing_clk = ~ing_clk;
  end

  // Control outputs, sampled at both edges of both clocks once checking starts
  bit      checking = 1'b0;
  realtime check_start;
  int      samples = 0;
  int      beat_samples = 0;
  int      misses = 0;
  int      beats = 0;
  realtime first_known [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  int      unknown_samples [6] = '{0, 0, 0, 0, 0, 0};
  string   control_names [6] = '{"ing_ready", "egr_valid", "egr_first", "egr_last", "egr_kind", "egr_bytes"};

  function automatic logic [3:0] control_value(int index);
    case (index)
      0: return {3'b000, ing_ready};
      1: return {3'b000, egr_valid};
      2: return {3'b000, egr_first};
      3: return {3'b000, egr_last};
      4: return {2'b00, egr_kind};
      default: return egr_bytes;
    endcase
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= MISSES_SHOWN)
      $display("xcheck: MISS at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void sample(string edge_name);
    for (int i = 0; i < 6; i++)
      if (first_known[i] < 0.0 && !$isunknown(control_value(i)))
        first_known[i] = $realtime;
    if (!checking)
      return;

    samples++;
    for (int i = 0; i < 6; i++)
      if ($isunknown(control_value(i))) begin
        unknown_samples[i]++;
        miss($sformatf("%s is %b (%s)", control_names[i], control_value(i), edge_name));
      end
    if (egr_valid === 1'b1) begin
      beat_samples++;
      if ($isunknown(egr_data))
        miss($sformatf("egr_data is %h with egr_valid high (%s)", egr_data, edge_name));
      if ($isunknown({egr_channel, egr_flow}))
        miss($sformatf("egr_channel %h, egr_flow %h with egr_valid high (%s)", egr_channel, egr_flow, edge_name));
    end
  endfunction

  always @(posedge clk) sample("clk rising");
  always @(negedge clk) sample("clk falling");
  always @(posedge ing_clk) sample("ing_clk rising");
  always @(negedge ing_clk) sample("ing_clk falling");

  // Egress beats
  always @(posedge clk)
    if (checking && egr_valid === 1'b1 && egr_ready === 1'b1) begin
      beats++;
      $display("xcheck: egress beat %0d at %0.3f ns: kind %0d, first %b, last %b, bytes %0d, data %h",
               beats, $realtime, egr_kind, egr_first, egr_last, egr_bytes, egr_data);
    end

  // Ingress driver
  function automatic logic [15:0] crc16_x25(logic [7:0] bytes [], int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {8'h00, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] segment_header(logic [12:0] sequence_number, logic [13:0] sid, bit good_hcs);
    logic [63:0] header;
    logic [7:0]  bytes [];
    logic [15:0] hcs;

    header = {1'b1, 1'b0, 14'd0, sequence_number, 5'd0, sid, 16'h0000};
    bytes = new[6];
    for (int i = 0; i < 6; i++)
      bytes[i] = header[63 - 8 * i -: 8];
    hcs = crc16_x25(bytes, 6);
    if (!good_hcs)
      hcs = ~hcs;
    header[15:0] = {hcs[7:0], hcs[15:8]};
    return header;
  endfunction

  task automatic send_beat(logic [63:0] data, bit first, bit last, logic [8:0] flow, bit cfg);
    @(negedge ing_clk);
    ing_valid = 1'b1;
    ing_data = data;
    ing_first = first;
    ing_last = last;
    ing_bytes = 4'd8;
    ing_channel = 4'd2;
    ing_flow = flow;
    ing_cfg = cfg;
    do
      @(posedge ing_clk);
    while (ing_ready !== 1'b1);
    @(negedge ing_clk);
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
  endtask

  // Sequence
  initial begin
    logic [7:0] check_bytes [];
    realtime    release_time;

    // Inputs stay unknown for the first nanosecond, as at power-up
    #1;
    rst_n = 1'b0;
    ing_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    ing_bytes = 4'd0;
    ing_channel = 4'd0;
    ing_flow = 9'd0;
    ing_cfg = 1'b0;
    egr_ready = 1'b1;

    check_bytes = new[9];
    foreach (check_bytes[i])
      check_bytes[i] = 8'h31 + 8'(i);
    if (crc16_x25(check_bytes, 9) !== 16'h906E)
      $fatal(1, "xcheck: the testbench's HCS gives %h for 123456789", crc16_x25(check_bytes, 9));

    // Both resets for the minimum length, then each released at a falling
    // edge of its own clock
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge ing_clk);
    join
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge ing_clk);
        ing_rst_n = 1'b1;
      end
    join
    release_time = $realtime;
    checking = 1'b1;
    check_start = $realtime;

    repeat (IDLE_CYCLES) @(posedge clk);

    // A segment of an unbound flow, one with a bad HCS, and a TIMEOUT command
    send_beat(segment_header(13'd5, 14'h0123, 1'b1), 1'b1, 1'b0, 9'd7, 1'b0);
    send_beat(64'h0123_4567_89AB_CDEF, 1'b0, 1'b1, 9'd7, 1'b0);
    send_beat(segment_header(13'd6, 14'h0123, 1'b0), 1'b1, 1'b0, 9'd8, 1'b0);
    send_beat(64'hFEDC_BA98_7654_3210, 1'b0, 1'b1, 9'd8, 1'b0);
    send_beat(64'hA000_0400_0000_0000, 1'b1, 1'b1, 9'd0, 1'b1);

    for (int cycle = 0; cycle < DRAIN_CYCLES && beats < EXPECTED_BEATS; cycle++)
      @(posedge clk);
    repeat (100) @(posedge clk);

    $display("xcheck: resets held for %0d cycles of each clock, released by %0.3f ns", RESET_CYCLES, release_time);
    $display("xcheck: control outputs checked at %0d clock edges from %0.3f to %0.3f ns",
             samples, check_start, $realtime);
    for (int i = 0; i < 6; i++)
      if (first_known[i] < 0.0)
        $display("xcheck: %s never known", control_names[i]);
      else
        $display("xcheck: %s first known at %0.3f ns, unknown at %0d checked edges",
                 control_names[i], first_known[i], unknown_samples[i]);
    $display("xcheck: checked egr_data, egr_channel and egr_flow at %0d edges with egr_valid high", beat_samples);
    $display("xcheck: %0d egress beats for the burst, %0d expected", beats, EXPECTED_BEATS);
    if (beats != EXPECTED_BEATS)
      miss($sformatf("the burst gave %0d egress beats, %0d expected", beats, EXPECTED_BEATS));

    if (misses > 0) begin
      $error("xcheck: FAIL, %0d misses", misses);
      $finish;
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
