`timescale 1ns / 1ps
// Unit testbench of the key schedule unit, against the FIPS 197 key expansions
module key_sched_tb;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 20000;

  // FIPS 197 Appendix A.1 and Appendix C.1 (AES-128): round keys 0 and 10
  localparam logic [127:0] A1_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] A1_LAST_KEY = 128'hd014f9a8c9ee2589e13f0cc8b6630ca6;
  localparam logic [127:0] C1_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] C1_LAST_KEY = 128'h13111d7fe3944a17f307a78b4d2b30c5;

  typedef struct packed {
    logic         forward;
    logic [7:0]   tag;
    logic [127:0] key;
  } request_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_forward = 1'b0;
  logic [127:0] req_key = '0;
  logic [7:0]   req_tag = '0;
  logic         res_valid;
  logic         res_forward;
  logic [7:0]   res_tag;
  logic [127:0] res_key;
  logic         invalidate = 1'b0;
  logic [7:0]   invalidate_tag = '0;

  key_sched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_forward    (req_forward),
    .req_key        (req_key),
    .req_tag        (req_tag),
    .res_valid      (res_valid),
    .res_forward    (res_forward),
    .res_tag        (res_tag),
    .res_key        (res_key),
    .invalidate     (invalidate),
    .invalidate_tag (invalidate_tag)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Bench state
  int       errors = 0;
  int       cycle = 0;
  int       answers = 0;
  int       hits = 0;
  bit       checking = 1'b0;
  bit       accepted = 1'b0;
  int       offer_percent = 100;
  int       invalidate_percent = 0;
  request_t pending [$];
  request_t offered;
  logic [7:0] invalidate_queue [$];
  int       plan_offset = -1;
  logic [7:0] plan_tag = '0;
  int       last_accept = -100;
  int       last_latency = 0;

  // Model of the unit as its ports specify it
  bit       model_ready = 1'b0;
  bit       model_busy = 1'b0;
  int       model_count = 0;
  request_t model_request;
  bit       model_stale = 1'b0;
  bit       model_pulse = 1'b0;
  bit       model_hit = 1'b0;
  logic [127:0] model_answer = '0;
  bit       cache_valid = 1'b0;
  logic [7:0] cache_tag = '0;
  logic [127:0] cache_key = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Answers known from the published expansions
  function automatic logic [127:0] expansion(input request_t request);
    if (request.forward && request.key == A1_KEY) begin
      return A1_LAST_KEY;
    end
    if (request.forward && request.key == C1_KEY) begin
      return C1_LAST_KEY;
    end
    if (!request.forward && request.key == A1_LAST_KEY) begin
      return A1_KEY;
    end
    if (!request.forward && request.key == C1_LAST_KEY) begin
      return C1_KEY;
    end
    return 'x;
  endfunction

  function automatic request_t make_request(input bit forward, input logic [7:0] tag, input bit second_key);
    request_t request;
    request.forward = forward;
    request.tag = tag;
    if (forward) begin
      request.key = second_key ? C1_KEY : A1_KEY;
    end else begin
      request.key = second_key ? C1_LAST_KEY : A1_LAST_KEY;
    end
    return request;
  endfunction

  // Few tags, so that hits and invalidations collide often
  function automatic logic [7:0] random_tag();
    logic [7:0] tags [4] = '{8'h00, 8'h15, 8'h80, 8'hff};
    return tags[$urandom_range(3, 0)];
  endfunction

  function automatic request_t random_request();
    return make_request($urandom_range(2, 0) == 0, random_tag(), 1'($urandom_range(1, 0)));
  endfunction

  // The model takes one clock edge
  function automatic void model_edge(input bit accept, input request_t request, input bit inv, input logic [7:0] inv_tag);
    bit done;
    bit fill;
    done = 1'b0;
    fill = 1'b0;
    model_pulse = 1'b0;
    if (model_busy) begin
      if (inv && inv_tag == model_request.tag) begin
        model_stale = 1'b1;
      end
      if (model_count == 0 && !model_request.forward && cache_valid && cache_tag == model_request.tag) begin
        done = 1'b1;
        model_hit = 1'b1;
        model_answer = cache_key;
      end else if (model_count == 4) begin
        done = 1'b1;
        model_hit = 1'b0;
        model_answer = expansion(model_request);
        fill = !model_request.forward && !model_stale;
      end
      model_count++;
    end
    if (fill) begin
      cache_valid = 1'b1;
      cache_tag = model_request.tag;
      cache_key = model_answer;
    end else if (inv && inv_tag == cache_tag) begin
      cache_valid = 1'b0;
    end
    if (accept) begin
      model_busy = 1'b1;
      model_ready = 1'b0;
      model_count = 0;
      model_request = request;
      model_stale = inv && inv_tag == request.tag;
    end else if (done) begin
      model_busy = 1'b0;
      model_ready = 1'b1;
      model_pulse = 1'b1;
    end else if (!model_busy) begin
      model_ready = 1'b1;
    end
  endfunction

  always @(negedge rst_n) begin
    model_ready = 1'b0;
    model_busy = 1'b0;
    model_pulse = 1'b0;
    cache_valid = 1'b0;
  end

  // Check this cycle, drive the next inputs, then step the model over the coming edge
  always @(negedge clk) begin
    bit accept;
    if (accepted) begin
      req_valid = 1'b0;
    end
    if (checking) begin
      if ($isunknown({req_ready, res_valid, res_forward, res_tag, res_key})) begin
        fail("unknown value on an output");
      end
      if (req_ready !== model_ready) begin
        fail($sformatf("req_ready %b, expected %b", req_ready, model_ready));
      end
      if (res_valid !== model_pulse) begin
        fail($sformatf("res_valid %b, expected %b", res_valid, model_pulse));
      end
      if (model_pulse) begin
        answers++;
        hits += model_hit;
        last_latency = cycle - last_accept;
        if (res_key !== model_answer || res_tag !== model_request.tag || res_forward !== model_request.forward) begin
          fail($sformatf("answer %h tag %h forward %b, expected %h tag %h forward %b",
                         res_key, res_tag, res_forward, model_answer, model_request.tag, model_request.forward));
        end
      end
    end

    if (!req_valid && pending.size() > 0 && $urandom_range(99, 0) < offer_percent) begin
      offered = pending.pop_front();
      req_valid = 1'b1;
      req_forward = offered.forward;
      req_tag = offered.tag;
      req_key = offered.key;
    end else if (!req_valid) begin
      req_forward = 1'($urandom_range(1, 0));
      req_tag = 8'($urandom_range(255, 0));
      req_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    accept = req_valid && req_ready && rst_n;
    if (accept) begin
      last_accept = cycle + 1;
    end
    invalidate = 1'b0;
    invalidate_tag = 8'($urandom_range(255, 0));
    if (invalidate_queue.size() > 0) begin
      invalidate = 1'b1;
      invalidate_tag = invalidate_queue.pop_front();
    end else if ($urandom_range(99, 0) < invalidate_percent) begin
      invalidate = 1'b1;
      invalidate_tag = random_tag();
    end
    if (plan_offset >= 0 && cycle + 1 - last_accept == plan_offset) begin
      invalidate = 1'b1;
      invalidate_tag = plan_tag;
      plan_offset = -1;
    end

    if (rst_n) begin
      model_edge(accept, offered, invalidate, invalidate_tag);
    end
    accepted = accept;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (pending.size() > 0 || req_valid || model_busy || invalidate_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  // One request alone, with its latency in cycles from the accepting edge
  task automatic request(input request_t one, input int latency, input string what);
    int answers_before;
    answers_before = answers;
    pending.push_back(one);
    wait_drained();
    if (answers != answers_before + 1 || last_latency != latency) begin
      fail($sformatf("%s: latency %0d, expected %0d", what, last_latency, latency));
    end
  endtask

  task automatic release_reset();
    #(PERIOD / 8);
    rst_n = 1'b1;
  endtask

  // Reset asserted between edges and released just after an edge
  task automatic pulse_reset(input int cycles);
    #(PERIOD / 4);
    rst_n = 1'b0;
    wait_cycles(cycles);
    release_reset();
  endtask

  initial begin
    request_t garbage;

    wait_cycles(3);
    checking = 1'b1;
    wait_cycles(1);
    release_reset();
    offer_percent = 100;

    // Forward and backward misses
    request(make_request(1'b1, 8'h15, 1'b0), 5, "forward A.1");
    request(make_request(1'b1, 8'h15, 1'b1), 5, "forward C.1");
    request(make_request(1'b0, 8'h15, 1'b0), 5, "backward A.1 miss");
    $display("forward and backward: %0d cycles", last_latency);

    // A hit answers from the cache in one cycle, whatever key comes with it
    request(make_request(1'b0, 8'h15, 1'b0), 1, "backward A.1 hit");
    garbage = make_request(1'b0, 8'h15, 1'b0);
    garbage.key = 128'h0123456789abcdeffedcba9876543210;
    request(garbage, 1, "hit with another key");
    $display("cache hit: %0d cycle", last_latency);

    // Forward requests leave the cache alone
    request(make_request(1'b1, 8'h15, 1'b1), 5, "forward on the cached tag");
    request(make_request(1'b0, 8'h15, 1'b0), 1, "hit after a forward request");
    request(make_request(1'b1, 8'h40, 1'b1), 5, "forward C.1 tag 40");
    request(make_request(1'b0, 8'h40, 1'b1), 5, "backward after a forward request on its tag");

    // One entry, so a new tag evicts the old
    request(make_request(1'b0, 8'h15, 1'b0), 5, "evicted tag");
    request(make_request(1'b0, 8'h15, 1'b0), 1, "refilled tag");

    // Invalidation by tag
    invalidate_queue.push_back(8'h16);
    wait_drained();
    request(make_request(1'b0, 8'h15, 1'b0), 1, "hit after another tag's invalidation");
    invalidate_queue.push_back(8'h15);
    wait_drained();
    request(make_request(1'b0, 8'h15, 1'b0), 5, "miss after invalidation");

    // A key load while the request is in flight keeps the answer out of the cache
    for (int offset = 0; offset <= 6; offset++) begin
      invalidate_queue.push_back(8'h22);
      wait_drained();
      plan_offset = offset;
      plan_tag = 8'h22;
      request(make_request(1'b0, 8'h22, 1'b1), 5, $sformatf("invalidated %0d cycles after acceptance", offset));
      request(make_request(1'b0, 8'h22, 1'b1), 5, "request after the invalidation");
    end
    $display("invalidation in flight: checked");

    // Back to back, each taken in the cycle of the previous answer
    for (int i = 0; i < 12; i++) begin
      pending.push_back(make_request(i % 3 == 0, 8'h30 + 8'(i % 2), i % 4 < 2));
    end
    wait_drained();

    // Random traffic with random invalidations
    offer_percent = 60;
    invalidate_percent = 15;
    for (int i = 0; i < 400; i++) begin
      pending.push_back(random_request());
    end
    wait_drained();
    $display("random traffic: %0d answers, %0d hits", answers, hits);

    // Reset in mid-request, a request in the first cycle after it, and the cache cleared
    invalidate_percent = 0;
    offer_percent = 100;
    request(make_request(1'b0, 8'h55, 1'b0), 5, "fill before reset");
    pending.push_back(make_request(1'b0, 8'h66, 1'b1));
    wait_cycles(3);
    pulse_reset(2);
    request(make_request(1'b0, 8'h55, 1'b0), 5, "miss after reset");
    pending.push_back(make_request(1'b1, 8'h01, 1'b1));
    wait_cycles(1);
    pulse_reset(1);
    wait_drained();

    // Resets at random points of random traffic
    offer_percent = 70;
    invalidate_percent = 10;
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 4; j++) begin
        pending.push_back(random_request());
      end
      wait_cycles($urandom_range(20, 1));
      pulse_reset($urandom_range(3, 1));
    end
    wait_drained();

    if (answers < 430 || hits < 20) begin
      fail($sformatf("%0d answers and %0d hits, too few", answers, hits));
    end
    checking = 1'b0;
    $display("%0d answers checked (%0d hits), %0d errors", answers, hits, errors);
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
