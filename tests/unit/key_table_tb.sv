`timescale 1ns / 1ps
// Unit testbench of the key table with the key schedule unit and the SRAM models
module key_table_tb;
  import sailor_pkg::*;

  localparam realtime PERIOD = 7.692ns;
  localparam int WATCHDOG_CYCLES = 200000;

  // FIPS 197 Appendix A.1: cipher key and round key 10
  localparam logic [127:0] A1_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] A1_LAST_KEY = 128'hd014f9a8c9ee2589e13f0cc8b6630ca6;

  // Latencies in cycles, from the accepting edge to the edge after which the
  // response is high
  localparam int LOOKUP_CYCLES = 5;
  localparam int MISS_CYCLES = 9;
  localparam int LOAD_CYCLES = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_mode = 1'b0;

  logic         a_req_valid = 1'b0;
  logic         a_req_ready;
  logic [6:0]   a_req_said = '0;
  logic         a_req_parity = 1'b0;
  logic         a_req_rk0 = 1'b0;
  logic         a_rsp_valid;
  logic [127:0] a_rsp_last_key;
  logic [127:0] a_rsp_iv;
  logic [127:0] a_rsp_rk0;
  logic         b_req_valid = 1'b0;
  logic         b_req_ready;
  logic [6:0]   b_req_said = '0;
  logic         b_req_parity = 1'b0;
  logic         b_req_rk0 = 1'b0;
  logic         b_rsp_valid;
  logic [127:0] b_rsp_last_key;
  logic [127:0] b_rsp_iv;
  logic [127:0] b_rsp_rk0;
  logic [6:0]   match_said = '0;
  logic [3:0]   match_key_sequence = '0;
  logic         match;
  logic         ldkey_valid = 1'b0;
  logic         ldkey_done;
  logic         actkey_valid = 1'b0;
  logic [6:0]   cmd_said = '0;
  logic         cmd_parity = 1'b0;
  logic [3:0]   cmd_key_sequence = '0;
  logic [127:0] cmd_key = '0;
  logic [127:0] cmd_iv = '0;
  logic         key_event_valid;
  logic         key_event_activate;
  logic [6:0]   key_event_said;
  logic [3:0]   key_event_key_sequence;

  key_table u_dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_mode              (scan_mode),
    .a_req_valid            (a_req_valid),
    .a_req_ready            (a_req_ready),
    .a_req_said             (a_req_said),
    .a_req_parity           (a_req_parity),
    .a_req_rk0              (a_req_rk0),
    .a_rsp_valid            (a_rsp_valid),
    .a_rsp_last_key         (a_rsp_last_key),
    .a_rsp_iv               (a_rsp_iv),
    .a_rsp_rk0              (a_rsp_rk0),
    .b_req_valid            (b_req_valid),
    .b_req_ready            (b_req_ready),
    .b_req_said             (b_req_said),
    .b_req_parity           (b_req_parity),
    .b_req_rk0              (b_req_rk0),
    .b_rsp_valid            (b_rsp_valid),
    .b_rsp_last_key         (b_rsp_last_key),
    .b_rsp_iv               (b_rsp_iv),
    .b_rsp_rk0              (b_rsp_rk0),
    .match_said             (match_said),
    .match_key_sequence     (match_key_sequence),
    .match                  (match),
    .ldkey_valid            (ldkey_valid),
    .ldkey_done             (ldkey_done),
    .actkey_valid           (actkey_valid),
    .cmd_said               (cmd_said),
    .cmd_parity             (cmd_parity),
    .cmd_key_sequence       (cmd_key_sequence),
    .cmd_key                (cmd_key),
    .cmd_iv                 (cmd_iv),
    .key_event_valid        (key_event_valid),
    .key_event_activate     (key_event_activate),
    .key_event_said         (key_event_said),
    .key_event_key_sequence (key_event_key_sequence)
  );

  always #(PERIOD / 2) clk = ~clk;

  // AES-128 key expansion, FIPS 197 Section 5.2, with the S-box built from the
  // inverse in GF(2^8) and the affine map
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] value, input int count);
    return (value << count) | (value >> (8 - count));
  endfunction

  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      inverse = 8'h01;
      for (int i = 0; i < 254; i++) begin
        inverse = gf_multiply(inverse, 8'(x));
      end
      if (x == 0) begin
        inverse = 8'h00;
      end
      sbox_table[x] = inverse ^ rotate(inverse, 1) ^ rotate(inverse, 2) ^ rotate(inverse, 3)
                    ^ rotate(inverse, 4) ^ 8'h63;
    end
  endfunction

  function automatic logic [127:0] last_round_key(input logic [127:0] key);
    logic [31:0] words [44];
    logic [31:0] temp;
    logic [7:0]  rcon;
    rcon = 8'h01;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32 * i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {sbox_table[temp[23:16]], sbox_table[temp[15:8]], sbox_table[temp[7:0]], sbox_table[temp[31:24]]};
        temp[31:24] = temp[31:24] ^ rcon;
        rcon = gf_multiply(rcon, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end
    return {words[40], words[41], words[42], words[43]};
  endfunction

  // Bench state
  typedef struct {
    bit           port_b;
    logic [7:0]   tag;
    bit           rk0;
    int           accepted;
    int           latency;
    logic [127:0] last_key;
    logic [127:0] iv;
    logic [127:0] key;
  } lookup_t;

  typedef struct {
    logic [7:0]   tag;
    logic [127:0] key;
    logic [127:0] iv;
    int           pulsed;
    bit           alone;
  } load_t;

  int      errors = 0;
  int      cycle = 0;
  bit      checking = 1'b0;

  // Model of the macros and the flags
  logic [127:0] stored_key [256];
  logic [127:0] stored_iv [256];
  logic [127:0] loaded_key [256];
  bit           stored [256];
  bit           model_valid [256];
  logic [3:0]   model_sequence [256];
  bit           cache_valid = 1'b0;
  logic [7:0]   cache_tag = '0;

  lookup_t outstanding [$];
  bit      load_busy = 1'b0;
  load_t   load_now;
  bit      sequencer_idle = 1'b1;

  // Counters
  int      a_answers = 0;
  int      b_answers = 0;
  int      hits = 0;
  int      misses = 0;
  int      loads = 0;
  int      activations = 0;
  int      matched = 0;
  int      match_probes = 0;
  int      longest_load = 0;

  // Driver requests
  bit      a_wanted = 1'b0;
  bit      b_wanted = 1'b0;
  logic [7:0] a_tag;
  logic [7:0] b_tag;
  bit      a_rk0;
  bit      b_rk0;
  int      a_percent = 0;
  int      b_percent = 0;
  bit      command_sent = 1'b0;
  int      command_percent = 0;
  int      activate_percent = 50;
  logic [7:0] tags [$];

  typedef struct {
    bit           load;
    logic [7:0]   tag;
    logic [3:0]   key_sequence;
    logic [127:0] key;
    logic [127:0] iv;
  } command_t;

  command_t commands [$];

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [7:0] random_tag();
    if (tags.size() > 0 && $urandom_range(9, 0) != 0) begin
      return tags[$urandom_range(tags.size() - 1, 0)];
    end
    return 8'($urandom_range(255, 0));
  endfunction

  // A tag whose keys are in the macros, or none
  function automatic bit random_stored_tag(output logic [7:0] tag);
    for (int tries = 0; tries < 64; tries++) begin
      tag = random_tag();
      if (stored[tag]) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < 256; i++) begin
      tag = 8'(i);
      if (stored[tag]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit model_match(input logic [6:0] said, input logic [3:0] key_sequence);
    logic [7:0] tag;
    tag = {said, key_sequence[0]};
    return model_valid[tag] && model_sequence[tag] == key_sequence;
  endfunction

  function automatic lookup_t make_lookup(input bit port_b, input logic [7:0] tag, input bit rk0);
    lookup_t lookup;
    lookup.port_b = port_b;
    lookup.tag = tag;
    lookup.rk0 = rk0;
    lookup.accepted = cycle;
    lookup.last_key = stored_key[tag];
    lookup.iv = stored_iv[tag];
    lookup.key = loaded_key[tag];
    lookup.latency = LOOKUP_CYCLES;
    if (rk0 && !(cache_valid && cache_tag == tag)) begin
      lookup.latency = MISS_CYCLES;
    end
    return lookup;
  endfunction

  // Monitor: check the cycle that ends at this edge against the model, then
  // step the model over the edge
  always @(posedge clk) begin
    bit a_accept;
    bit b_accept;
    bit idle_before;
    lookup_t answered;

    if (checking && rst_n) begin
      if ($isunknown({a_req_ready, b_req_ready, a_rsp_valid, b_rsp_valid, ldkey_done, match, key_event_valid})) begin
        fail("unknown value on a control output");
      end

      // Flags, combinational
      match_probes++;
      if (match !== model_match(match_said, match_key_sequence)) begin
        fail($sformatf("match %b for SAID %0d sequence %0d, expected %b", match, match_said, match_key_sequence,
                       model_match(match_said, match_key_sequence)));
      end
      matched += match;

      // Key events, in the cycle of the command
      if (key_event_valid !== (ldkey_valid || actkey_valid)) begin
        fail("key_event_valid does not follow the commands");
      end
      if (ldkey_valid && (key_event_activate !== 1'b0 || key_event_said !== cmd_said
                          || key_event_key_sequence !== {3'b000, cmd_parity})) begin
        fail("wrong key event for LDKEY");
      end
      if (actkey_valid && (key_event_activate !== 1'b1 || key_event_said !== cmd_said
                           || key_event_key_sequence !== cmd_key_sequence)) begin
        fail("wrong key event for ACTKEY");
      end

      // Responses
      idle_before = sequencer_idle;
      if (a_rsp_valid && b_rsp_valid) begin
        fail("both ports answered at once");
      end
      if (a_rsp_valid || b_rsp_valid) begin
        if (outstanding.size() == 0) begin
          fail("answer without a lookup");
        end else begin
          answered = outstanding.pop_front();
          if (a_rsp_valid && answered.port_b || b_rsp_valid && !answered.port_b) begin
            fail("answer on the wrong port");
          end
          if (cycle - 1 - answered.accepted != answered.latency) begin
            fail($sformatf("lookup of tag %h (rk0 %b) answered after %0d cycles, expected %0d", answered.tag,
                           answered.rk0, cycle - 1 - answered.accepted, answered.latency));
          end
          if ((a_rsp_valid ? a_rsp_last_key : b_rsp_last_key) !== answered.last_key) begin
            fail($sformatf("tag %h: last round key %h, expected %h", answered.tag,
                           a_rsp_valid ? a_rsp_last_key : b_rsp_last_key, answered.last_key));
          end
          if ((a_rsp_valid ? a_rsp_iv : b_rsp_iv) !== answered.iv) begin
            fail($sformatf("tag %h: IV %h, expected %h", answered.tag, a_rsp_valid ? a_rsp_iv : b_rsp_iv,
                           answered.iv));
          end
          if (answered.rk0 && (a_rsp_valid ? a_rsp_rk0 : b_rsp_rk0) !== answered.key) begin
            fail($sformatf("tag %h: round key 0 %h, expected %h", answered.tag, a_rsp_valid ? a_rsp_rk0 : b_rsp_rk0,
                           answered.key));
          end
          if (answered.rk0) begin
            if (answered.latency == MISS_CYCLES) begin
              misses++;
            end else begin
              hits++;
            end
            cache_valid = 1'b1;
            cache_tag = answered.tag;
          end
          a_answers += a_rsp_valid;
          b_answers += b_rsp_valid;
          sequencer_idle = 1'b1;
        end
      end

      // Key load done: the keys are in the macros now
      if (ldkey_done) begin
        if (!load_busy) begin
          fail("ldkey_done without a key load");
        end else begin
          if (load_now.alone && cycle - 1 - load_now.pulsed != LOAD_CYCLES) begin
            fail($sformatf("key load done after %0d cycles, expected %0d", cycle - 1 - load_now.pulsed, LOAD_CYCLES));
          end
          if (cycle - 1 - load_now.pulsed > longest_load) begin
            longest_load = cycle - 1 - load_now.pulsed;
          end
          stored_key[load_now.tag] = last_round_key(load_now.key);
          stored_iv[load_now.tag] = load_now.iv;
          loaded_key[load_now.tag] = load_now.key;
          stored[load_now.tag] = 1'b1;
          if (cache_tag == load_now.tag) begin
            cache_valid = 1'b0;
          end
          load_busy = 1'b0;
          loads++;
        end
      end

      // Lookups taken at this edge, port a first, none while a key load waits
      a_accept = a_req_valid && a_req_ready;
      b_accept = b_req_valid && b_req_ready;
      if (a_accept && b_accept) begin
        fail("both ports accepted at once");
      end
      if ((a_req_ready || b_req_ready) && (load_busy || !sequencer_idle)) begin
        fail("lookup port ready while the sequencer is busy");
      end
      if (b_req_ready && a_req_valid) begin
        fail("port b ready while port a asks");
      end
      if (a_accept || b_accept) begin
        outstanding.push_back(make_lookup(b_accept, a_accept ? {a_req_said, a_req_parity} : {b_req_said, b_req_parity},
                                          a_accept ? a_req_rk0 : b_req_rk0));
        sequencer_idle = 1'b0;
        if (a_accept) begin
          a_wanted = 1'b0;
        end else begin
          b_wanted = 1'b0;
        end
      end

      // Commands
      command_sent = 1'b0;
      if (ldkey_valid) begin
        if (load_busy) begin
          fail("bench issued a key load while one is in flight");
        end
        load_now.tag = {cmd_said, cmd_parity};
        load_now.key = cmd_key;
        load_now.iv = cmd_iv;
        load_now.pulsed = cycle;
        load_now.alone = idle_before && !a_accept && !b_accept;
        load_busy = 1'b1;
        model_valid[{cmd_said, cmd_parity}] = 1'b0;
      end
      if (actkey_valid) begin
        model_valid[{cmd_said, cmd_key_sequence[0]}] = 1'b1;
        model_sequence[{cmd_said, cmd_key_sequence[0]}] = cmd_key_sequence;
        activations++;
      end
    end
    cycle++;
  end

  // Read timing at the macros. Both read registers must load at the second
  // edge after the read of their word, with no access at the edge between, as
  // the multicycle path from the macro outputs assumes. Nothing is taken while
  // the reset is asserted, and the key schedule unit is idle whenever it is
  // asked.
  bit [1:0] read_edges = '0;
  bit [1:0] access_edges = '0;
  int       captures = 0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (u_dut.u_last_key_gate.enable || u_dut.u_iv_gate.enable) begin
        captures++;
        if (!read_edges[1] || access_edges[0]) begin
          fail("read register loaded other than at the second edge after its read");
        end
      end
    end
    if (checking && !rst_n && (a_req_ready || b_req_ready)) begin
      fail("lookup port ready in reset");
    end
    if (checking && rst_n && u_dut.u_key_sched.req_valid && !u_dut.u_key_sched.req_ready) begin
      fail("key schedule unit asked while busy");
    end
    read_edges = {read_edges[0], u_dut.u_ram0.enable && !u_dut.u_ram0.write};
    access_edges = {access_edges[0], u_dut.u_ram0.enable || u_dut.u_ram1.enable};
  end

  // Driver: the next cycle's inputs, after the falling edge
  always @(negedge clk) begin
    command_t command;

    // Requests stay up until they are taken
    if (!a_wanted && rst_n && a_percent > 0 && $urandom_range(99, 0) < a_percent) begin
      a_wanted = random_stored_tag(a_tag);
      a_rk0 = 1'($urandom_range(1, 0));
    end
    if (!b_wanted && rst_n && b_percent > 0 && $urandom_range(99, 0) < b_percent) begin
      b_wanted = random_stored_tag(b_tag);
      b_rk0 = 1'($urandom_range(1, 0));
    end
    a_req_valid = a_wanted;
    a_req_said = a_wanted ? a_tag[7:1] : 7'($urandom_range(127, 0));
    a_req_parity = a_wanted ? a_tag[0] : 1'($urandom_range(1, 0));
    a_req_rk0 = a_wanted ? a_rk0 : 1'($urandom_range(1, 0));
    b_req_valid = b_wanted;
    b_req_said = b_wanted ? b_tag[7:1] : 7'($urandom_range(127, 0));
    b_req_parity = b_wanted ? b_tag[0] : 1'($urandom_range(1, 0));
    b_req_rk0 = b_wanted ? b_rk0 : 1'($urandom_range(1, 0));

    // One command a cycle, and no key load while one is in flight
    ldkey_valid = 1'b0;
    actkey_valid = 1'b0;
    cmd_said = 7'($urandom_range(127, 0));
    cmd_parity = 1'($urandom_range(1, 0));
    cmd_key_sequence = 4'($urandom_range(15, 0));
    cmd_key = random_block();
    cmd_iv = random_block();
    if (commands.size() == 0 && rst_n && command_percent > 0 && $urandom_range(99, 0) < command_percent) begin
      command.load = $urandom_range(99, 0) >= activate_percent;
      command.tag = random_tag();
      command.key_sequence = {3'($urandom_range(7, 0)), command.tag[0]};
      command.key = random_block();
      command.iv = random_block();
      if (!(command.load && load_busy)) begin
        commands.push_back(command);
      end
    end
    if (commands.size() > 0 && rst_n && !(commands[0].load && load_busy)) begin
      command = commands.pop_front();
      command_sent = 1'b1;
      ldkey_valid = command.load;
      actkey_valid = !command.load;
      cmd_said = command.tag[7:1];
      cmd_parity = command.tag[0];
      cmd_key_sequence = command.load ? cmd_key_sequence : command.key_sequence;
      cmd_key = command.key;
      cmd_iv = command.iv;
    end

    // Flag probes, mostly on the SAIDs in use
    match_said = 7'(random_tag() >> 1);
    match_key_sequence = 4'($urandom_range(15, 0));
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (a_wanted || b_wanted || commands.size() > 0 || command_sent || outstanding.size() > 0 || load_busy) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic load(input logic [7:0] tag, input logic [127:0] key, input logic [127:0] iv);
    commands.push_back('{1'b1, tag, 4'd0, key, iv});
    wait_idle();
  endtask

  task automatic activate(input logic [7:0] tag, input logic [3:0] key_sequence);
    commands.push_back('{1'b0, tag, key_sequence, '0, '0});
    wait_idle();
  endtask

  // One lookup on one port, alone
  task automatic lookup(input bit port_b, input logic [7:0] tag, input bit rk0);
    if (port_b) begin
      b_tag = tag;
      b_rk0 = rk0;
      b_wanted = 1'b1;
    end else begin
      a_tag = tag;
      a_rk0 = rk0;
      a_wanted = 1'b1;
    end
    wait_idle();
  endtask

  task automatic reset_pulse(input int cycles);
    #(PERIOD / 4);
    rst_n = 1'b0;
    outstanding.delete();
    commands.delete();
    a_wanted = 1'b0;
    b_wanted = 1'b0;
    if (load_busy) begin
      stored[load_now.tag] = 1'b0;
      load_busy = 1'b0;
    end
    sequencer_idle = 1'b1;
    cache_valid = 1'b0;
    for (int tag = 0; tag < 256; tag++) begin
      model_valid[tag] = 1'b0;
    end
    wait_cycles(cycles);
    #(PERIOD / 8);
    rst_n = 1'b1;
  endtask

  // Every flag probed, with the probes of the driver held off
  task automatic check_all_flags(input string what);
    int flags_set;
    flags_set = 0;
    for (int tag = 0; tag < 256; tag++) begin
      for (int high = 0; high < 8; high++) begin
        @(negedge clk);
        #1ps;
        match_said = 7'(tag >> 1);
        match_key_sequence = {3'(high), 1'(tag)};
        #1ps;
        if (match !== model_match(match_said, match_key_sequence)) begin
          fail($sformatf("%s: match %b for SAID %0d sequence %0d", what, match, match_said, match_key_sequence));
        end
        flags_set += match;
      end
    end
    $display("%s: all 2048 flags probed, %0d set", what, flags_set);
  endtask

  initial begin
    build_sbox();
    if (last_round_key(A1_KEY) !== A1_LAST_KEY) begin
      fail("bench key expansion does not give FIPS 197 A.1");
    end
    for (int tag = 0; tag < 256; tag++) begin
      stored_key[tag] = 'x;
      stored_iv[tag] = 'x;
      stored[tag] = 1'b0;
      model_valid[tag] = 1'b0;
      model_sequence[tag] = '0;
      loaded_key[tag] = 'x;
    end
    for (int i = 0; i < 6; i++) begin
      tags.push_back(8'($urandom_range(255, 0)));
      tags.push_back(tags[$] ^ 8'h01);
    end

    // Reset from the flops' initial values
    wait_cycles(2);
    #(PERIOD / 4);
    rst_n = 1'b0;
    wait_cycles(3);
    #(PERIOD / 8);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(2);
    check_all_flags("after reset");

    // LDKEY of the published key: its last round key and IV come back, with
    // round key 0 recovered on a miss and then from the cache
    load(8'h2a, A1_KEY, 128'h000102030405060708090a0b0c0d0e0f);
    if (stored_key[8'h2a] !== A1_LAST_KEY) begin
      fail("key load did not complete");
    end
    lookup(1'b0, 8'h2a, 1'b0);
    lookup(1'b0, 8'h2a, 1'b1);
    lookup(1'b1, 8'h2a, 1'b1);
    lookup(1'b1, 8'h2a, 1'b0);
    if (a_answers != 2 || b_answers != 2 || misses != 1 || hits != 1) begin
      fail($sformatf("first lookups: %0d a, %0d b, %0d misses, %0d hits", a_answers, b_answers, misses, hits));
    end
    $display("LDKEY in %0d cycles, lookup in %0d, round key 0 in %0d on a miss and %0d on a hit",
             LOAD_CYCLES, LOOKUP_CYCLES, MISS_CYCLES, LOOKUP_CYCLES);

    // Every tag of the set loaded, then ACTKEY of each parity
    foreach (tags[i]) begin
      load(tags[i], random_block(), random_block());
    end
    foreach (tags[i]) begin
      activate(tags[i], {3'($urandom_range(7, 0)), tags[i][0]});
    end
    for (int i = 0; i < 6; i++) begin
      activate(tags[2 * i], {3'(i), tags[2 * i][0]});
    end
    check_all_flags("after ACTKEY");

    // LDKEY clears its parity at once and only that one
    load(tags[0], random_block(), random_block());
    check_all_flags("after LDKEY");

    // A key load on the cached tag must not leave its old round key 0 behind
    lookup(1'b0, tags[1], 1'b1);
    load(tags[1], random_block(), random_block());
    lookup(1'b0, tags[1], 1'b1);
    lookup(1'b0, tags[1], 1'b1);

    // Both ports at once: port a first
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      a_wanted = random_stored_tag(a_tag);
      b_wanted = random_stored_tag(b_tag);
      a_rk0 = 1'(i);
      b_rk0 = 1'(i >> 1);
      wait_idle();
    end
    $display("both ports: %0d answers on a, %0d on b", a_answers, b_answers);

    // A key load at each cycle of a lookup in flight on port b, with a lookup
    // of the same tag behind it on port a
    for (int offset = 0; offset <= 12; offset++) begin
      logic [7:0] tag;
      tag = tags[2 + offset % 4];
      lookup(1'b1, tag, 1'b1);
      @(negedge clk);
      b_tag = tag;
      b_rk0 = 1'b1;
      b_wanted = 1'b1;
      repeat (offset) @(negedge clk);
      commands.push_back('{1'b1, tag, 4'd0, random_block(), random_block()});
      @(negedge clk);
      a_tag = tag;
      a_rk0 = 1'($urandom_range(1, 0));
      a_wanted = 1'b1;
      wait_idle();
      lookup(1'b0, tag, 1'b1);
    end
    $display("LDKEY against lookups in flight: checked, longest key load %0d cycles", longest_load);

    // Random traffic on both ports with commands
    command_percent = 4;
    for (int mix = 0; mix < 4; mix++) begin
      a_percent = (mix == 0) ? 40 : (mix == 1) ? 10 : (mix == 2) ? 60 : 0;
      b_percent = (mix == 0) ? 40 : (mix == 1) ? 60 : (mix == 2) ? 10 : 50;
      wait_cycles(6000);
    end
    a_percent = 0;
    b_percent = 0;
    command_percent = 0;
    wait_idle();
    $display("random traffic: %0d answers on a, %0d on b, %0d hits, %0d misses, %0d loads, %0d activations",
             a_answers, b_answers, hits, misses, loads, activations);

    // Reset in the middle of lookups and key loads, then a lookup at once
    for (int trial = 0; trial < 30; trial++) begin
      a_percent = 50;
      b_percent = 50;
      command_percent = 10;
      wait_cycles($urandom_range(30, 1));
      reset_pulse($urandom_range(3, 1));
      a_percent = 0;
      b_percent = 0;
      command_percent = 0;
      @(negedge clk);
      a_wanted = random_stored_tag(a_tag);
      a_rk0 = 1'($urandom_range(1, 0));
      b_wanted = random_stored_tag(b_tag);
      b_rk0 = 1'($urandom_range(1, 0));
      wait_idle();
    end
    check_all_flags("after resets");
    foreach (tags[i]) begin
      if (stored[tags[i]]) begin
        lookup(1'($urandom_range(1, 0)), tags[i], 1'b1);
      end
    end

    if (a_answers < 1000 || b_answers < 500 || hits < 100 || misses < 100 || loads < 50 || matched < 200) begin
      fail("too little traffic");
    end
    checking = 1'b0;
    $display("%0d answers on a, %0d on b (%0d hits, %0d misses), %0d loads, %0d activations, %0d of %0d probes matched",
             a_answers, b_answers, hits, misses, loads, activations, matched, match_probes);
    $display("%0d read registers loaded, each at the second edge after its read", captures);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    checking = 1'b0;
    $display("watchdog: bench stalled at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
