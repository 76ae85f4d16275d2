`timescale 1ns / 1ps
// Unit testbench of the scheduler: lane rotation, busy lanes, replay jobs in free cycles, the order queue
module scheduler_tb;
  import sailor_pkg::*;

  parameter int LANES = 5;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int DEPTH = 16;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    p_job_valid = 1'b0;
  logic                    p_job_ready;
  job_t                    p_job = '0;
  logic                    q_job_valid = 1'b0;
  logic                    q_job_ready;
  job_t                    q_job = '0;
  logic [LANES-1:0]        lane_job_valid;
  logic [LANES-1:0]        lane_job_ready;
  logic                    lane_job_encrypt;
  logic [127:0]            lane_job_data;
  logic [127:0]            lane_job_key;
  logic [127:0]            lane_job_mask;
  logic [LANES-1:0]        lane_res_valid;
  logic [LANES-1:0]        lane_res_taken = '0;
  logic [LANES-1:0][127:0] lane_res_data;
  logic                    ord_valid;
  logic                    ord_ready = 1'b0;
  order_t                  ord;

  scheduler #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .p_job_valid      (p_job_valid),
    .p_job_ready      (p_job_ready),
    .p_job            (p_job),
    .q_job_valid      (q_job_valid),
    .q_job_ready      (q_job_ready),
    .q_job            (q_job),
    .lane_job_valid   (lane_job_valid),
    .lane_job_ready   (lane_job_ready),
    .lane_job_encrypt (lane_job_encrypt),
    .lane_job_data    (lane_job_data),
    .lane_job_key     (lane_job_key),
    .lane_job_mask    (lane_job_mask),
    .ord_valid        (ord_valid),
    .ord_ready        (ord_ready),
    .ord              (ord)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_stub u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (1'b0),
      .job_valid   (lane_job_valid[lane]),
      .job_ready   (lane_job_ready[lane]),
      .job_encrypt (lane_job_encrypt),
      .job_data    (lane_job_data),
      .job_key     (lane_job_key),
      .job_mask    (lane_job_mask),
      .res_valid   (lane_res_valid[lane]),
      .res_taken   (lane_res_taken[lane]),
      .res_data    (lane_res_data[lane])
    );
  end

  always #(PERIOD / 2) clk = ~clk;

  typedef struct packed {
    logic [LANES-1:0] valid;
    logic             encrypt;
    logic [127:0]     data;
    logic [127:0]     key;
    logic [127:0]     mask;
  } dispatch_t;

  typedef struct packed {
    logic [2:0]   lane;
    logic [127:0] value;
  } result_t;

  // Reference model
  int           model_last = LANES - 1;
  order_t       model_queue [$];
  result_t      model_results [$];

  int errors = 0;
  int cycle = 0;
  int parser_jobs = 0;
  int replay_jobs = 0;
  int lane_jobs = 0;
  int skipped_busy = 0;
  int waited_for_lane = 0;
  int waited_for_queue = 0;
  int replay_held_back = 0;
  int popped = 0;
  int results = 0;

  // Stimulus settings
  int parser_percent = 50;
  int replay_percent = 50;
  int take_result_percent = 100;
  int order_ready_percent = 100;
  int lane_kind_percent = 60;

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic bit uses_lane(input job_kind_e kind);
    return (kind == JOB_BLOCK) || (kind == JOB_RESIDUAL);
  endfunction

  function automatic int rotation(input int last, input logic [LANES-1:0] free);
    int lane;
    for (int step = 1; step <= LANES; step++) begin
      lane = (last + step) % LANES;
      if (free[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic job_t random_job(input bit replay);
    job_t job;
    job.kind = ($urandom_range(99, 0) < lane_kind_percent) ? job_kind_e'($urandom_range(1, 0))
                                                           : job_kind_e'($urandom_range(6, 2));
    job.data = random_block();
    job.chain = random_block();
    job.key = random_block();
    job.bytes = 5'($urandom_range(16, 1));
    job.frame_first = 1'($urandom_range(1, 0));
    job.frame_last = 1'($urandom_range(1, 0));
    job.replay = replay;
    job.flow = 9'($urandom());
    job.channel = 4'($urandom());
    job.tag = 4'($urandom());
    job.status = {$urandom(), $urandom()};
    return job;
  endfunction

  function automatic order_t expected_entry(input job_t job, input int lane);
    order_t entry;
    entry.kind = job.kind;
    entry.lane = uses_lane(job.kind) ? 3'(lane) : 3'd0;
    entry.data = job.data;
    if (uses_lane(job.kind) && job.frame_last) begin
      entry.data[127:64] = job.status;
    end
    entry.bytes = job.bytes;
    entry.frame_first = job.frame_first;
    entry.frame_last = job.frame_last;
    entry.replay = job.replay;
    entry.flow = job.flow;
    entry.channel = job.channel;
    entry.tag = job.tag;
    return entry;
  endfunction

  // Checks and the model, from the values just before each edge
  always @(posedge clk) begin
    logic [LANES-1:0] free;
    bit               any_free;
    bit               space;
    bit               expected_p_ready;
    bit               expected_q_ready;
    job_t             job;
    bit               taken;
    int               lane;
    dispatch_t        expected;
    int               pending;
    cycle <= cycle + 1;
    if (!rst_n) begin
      model_last = LANES - 1;
      model_queue.delete();
      model_results.delete();
    end else begin
      if ($isunknown({p_job_ready, q_job_ready, lane_job_valid, ord_valid})) begin
        fail("unknown value on a control output");
      end

      // Ready, as the model expects it
      free = lane_job_ready;
      any_free = (free != '0);
      space = (model_queue.size() < DEPTH);
      expected_p_ready = space && (!uses_lane(p_job.kind) || any_free);
      expected_q_ready = !p_job_valid && space && (!uses_lane(q_job.kind) || any_free);
      if (p_job_ready !== expected_p_ready) begin
        fail($sformatf("p_job_ready %b, expected %b", p_job_ready, expected_p_ready));
      end
      if (q_job_ready !== expected_q_ready) begin
        fail($sformatf("q_job_ready %b, expected %b", q_job_ready, expected_q_ready));
      end
      if (p_job_valid && q_job_valid) begin
        replay_held_back++;
      end
      if (p_job_valid && !p_job_ready) begin
        if (!space) begin
          waited_for_queue++;
        end else begin
          waited_for_lane++;
        end
      end

      // Order queue head and pop
      if (ord_valid !== (model_queue.size() != 0)) begin
        fail($sformatf("ord_valid %b with %0d entries", ord_valid, model_queue.size()));
      end else if (ord_valid && (ord !== model_queue[0])) begin
        fail($sformatf("order entry %p, expected %p", ord, model_queue[0]));
      end
      if (ord_valid && ord_ready) begin
        void'(model_queue.pop_front());
        popped++;
      end

      // Lane results, in the order each lane took its jobs. One queue holds
      // every lane's, because Verilator 5.046 mixes up pushes with a variable
      // index into an array of queues.
      for (int index = 0; index < LANES; index++) begin
        if (lane_res_valid[index] && lane_res_taken[index]) begin
          pending = -1;
          for (int entry = model_results.size() - 1; entry >= 0; entry--) begin
            if (model_results[entry].lane == 3'(index)) begin
              pending = entry;
            end
          end
          if (pending < 0) begin
            fail($sformatf("lane %0d gives a result without a job", index));
          end else begin
            if (lane_res_data[index] !== model_results[pending].value) begin
              fail($sformatf("lane %0d result %h, expected %h", index, lane_res_data[index],
                             model_results[pending].value));
            end
            model_results.delete(pending);
          end
          results++;
        end
      end

      // The job taken at this edge
      taken = 1'b0;
      if (p_job_valid && expected_p_ready) begin
        job = p_job;
        taken = 1'b1;
        parser_jobs++;
      end else if (q_job_valid && expected_q_ready) begin
        job = q_job;
        taken = 1'b1;
        replay_jobs++;
      end
      lane = -1;
      expected = '0;
      if (taken && uses_lane(job.kind)) begin
        lane = rotation(model_last, free);
        if (lane != (model_last + 1) % LANES) begin
          skipped_busy++;
        end
        model_last = lane;
        lane_jobs++;
        expected.valid[lane] = 1'b1;
        expected.key = job.key;
        expected.encrypt = (job.kind == JOB_RESIDUAL);
        expected.data = (job.kind == JOB_RESIDUAL) ? job.chain : job.data;
        expected.mask = (job.kind == JOB_RESIDUAL) ? job.data : job.chain;
        model_results.push_back({3'(lane), expected.data ^ expected.key ^ expected.mask
                                 ^ {127'd0, expected.encrypt}});
      end
      if (taken) begin
        model_queue.push_back(expected_entry(job, lane));
      end

      // The lane takes its job at the same edge as the scheduler
      if (lane_job_valid !== expected.valid) begin
        fail($sformatf("lane_job_valid %b, expected %b", lane_job_valid, expected.valid));
      end else if (expected.valid != '0) begin
        if ({lane_job_encrypt, lane_job_data, lane_job_key, lane_job_mask}
            !== {expected.encrypt, expected.data, expected.key, expected.mask}) begin
          fail("dispatched job differs");
        end
      end
      if ((lane_job_valid & ~lane_job_ready) != '0) begin
        fail($sformatf("job dispatched to a lane that is not ready: valid %b ready %b",
                       lane_job_valid, lane_job_ready));
      end
    end
  end

  // Sources hold a job until it is taken, as the parser and the quarantine do
  always @(negedge clk) begin
    if (rst_n) begin
      if (!p_job_valid || p_job_ready) begin
        p_job_valid = ($urandom_range(99, 0) < parser_percent);
        p_job = random_job(1'b0);
      end
      if (!q_job_valid || q_job_ready) begin
        q_job_valid = ($urandom_range(99, 0) < replay_percent);
        q_job = random_job(1'b1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_res_taken[lane] = lane_res_valid[lane] && ($urandom_range(99, 0) < take_result_percent);
      end
      ord_ready = ($urandom_range(99, 0) < order_ready_percent);
    end
  end

  task automatic phase(input int cycles, input int parser, input int replay, input int take_result,
                       input int order_ready, input int lane_kind);
    parser_percent = parser;
    replay_percent = replay;
    take_result_percent = take_result;
    order_ready_percent = order_ready;
    lane_kind_percent = lane_kind;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Free lanes, then busy lanes, then a slow consumer that fills the queue
    phase(3000, 50, 50, 100, 100, 60);
    phase(3000, 90, 50, 20, 100, 90);
    phase(3000, 70, 70, 50, 10, 50);
    // The parser leaves no cycle: no replay job may pass
    phase(1000, 100, 100, 100, 100, 0);
    // The parser is silent: replay jobs take every cycle
    phase(2000, 0, 100, 100, 100, 60);
    // A core reset in the middle of traffic
    #1ns;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    phase(3000, 60, 60, 60, 60, 60);
    phase(200, 0, 0, 100, 100, 0);

    $display("lanes %0d: parser jobs %0d, replay jobs %0d, lane jobs %0d, busy lanes skipped %0d", LANES,
             parser_jobs, replay_jobs, lane_jobs, skipped_busy);
    $display("waits for a lane %0d, for a queue entry %0d, replay held back %0d, entries popped %0d, lane results %0d",
             waited_for_lane, waited_for_queue, replay_held_back, popped, results);
    if (parser_jobs < 1000 || replay_jobs < 1000 || skipped_busy < 100 || waited_for_lane < 100
        || waited_for_queue < 100 || replay_held_back < 100 || results < 1000) begin
      fail("too few events of some kind");
    end
    if (model_results.size() != 0) begin
      fail($sformatf("%0d lane jobs gave no result", model_results.size()));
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
