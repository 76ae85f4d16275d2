`timescale 1ns / 1ps
// Unit testbench of the AES lane, against FIPS 197 and NIST SP 800-38A vectors
module lane_tb;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 40000;

  // FIPS 197 Appendix C.1 (AES-128), with round key 10 from its round[10].k_sch
  localparam logic [127:0] C1_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] C1_LAST_KEY = 128'h13111d7fe3944a17f307a78b4d2b30c5;
  localparam logic [127:0] C1_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] C1_CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  // FIPS 197 Appendix A.1, the key of NIST SP 800-38A and its round key 10
  localparam logic [127:0] A1_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] A1_LAST_KEY = 128'hd014f9a8c9ee2589e13f0cc8b6630ca6;

  // NIST SP 800-38A Appendix F.2.1 and F.2.2 (CBC-AES128)
  localparam logic [127:0] CBC_IV = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] CBC_PLAIN [4] = '{
    128'h6bc1bee22e409f96e93d7e117393172a,
    128'hae2d8a571e03ac9c9eb76fac45af8e51,
    128'h30c81c46a35ce411e5fbc1191a0a52ef,
    128'hf69f2445df4f9b17ad2b417be66c3710
  };
  localparam logic [127:0] CBC_CIPHER [4] = '{
    128'h7649abac8119b246cee98e9b12e9197d,
    128'h5086cb9b507219ee95db113a917678b2,
    128'h73bed6b8e3c1743b7116e69e22229516,
    128'h3ff1caa1681fac09120eca307586e1a7
  };

  typedef struct packed {
    logic         encrypt;
    logic [127:0] data;
    logic [127:0] key;
    logic [127:0] mask;
    logic [127:0] expected;
  } job_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_encrypt = 1'b0;
  logic [127:0] job_data = '0;
  logic [127:0] job_key = '0;
  logic [127:0] job_mask = '0;
  logic         res_valid;
  logic         res_taken = 1'b0;
  logic [127:0] res_data;

  sailor_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_encrypt (job_encrypt),
    .job_data    (job_data),
    .job_key     (job_key),
    .job_mask    (job_mask),
    .res_valid   (res_valid),
    .res_taken   (res_taken),
    .res_data    (res_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Bench state
  int   errors = 0;
  int   cycle = 0;
  int   results = 0;
  bit   checking = 1'b0;
  bit   accepted = 1'b0;
  int   offer_percent = 100;
  int   take_percent = 100;
  bit   take_enable = 1'b1;
  job_t pending [$];
  job_t offered;
  int   accept_cycles [$];
  int   result_cycles [$];

  // Handshake model, the lane as its ports specify it
  bit   model_ready = 1'b0;
  bit   model_busy = 1'b0;
  int   model_round = 0;
  bit   model_res_valid = 1'b0;
  job_t model_job;
  logic [127:0] model_result = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Jobs from the published vectors, with an extra mask folded into both sides
  function automatic job_t cbc_decrypt_job(input int block, input logic [127:0] extra);
    job_t job;
    job.encrypt = 1'b0;
    job.data = CBC_CIPHER[block];
    job.key = A1_LAST_KEY;
    job.mask = (block == 0 ? CBC_IV : CBC_CIPHER[block - 1]) ^ extra;
    job.expected = CBC_PLAIN[block] ^ extra;
    return job;
  endfunction

  function automatic job_t cbc_encrypt_job(input int block, input logic [127:0] extra);
    job_t job;
    job.encrypt = 1'b1;
    job.data = CBC_PLAIN[block] ^ (block == 0 ? CBC_IV : CBC_CIPHER[block - 1]);
    job.key = A1_KEY;
    job.mask = extra;
    job.expected = CBC_CIPHER[block] ^ extra;
    return job;
  endfunction

  function automatic job_t c1_job(input bit encrypt, input logic [127:0] extra);
    job_t job;
    job.encrypt = encrypt;
    job.data = encrypt ? C1_PLAIN : C1_CIPHER;
    job.key = encrypt ? C1_KEY : C1_LAST_KEY;
    job.mask = extra;
    job.expected = (encrypt ? C1_CIPHER : C1_PLAIN) ^ extra;
    return job;
  endfunction

  // Residual bytes, left-aligned and zero-padded
  function automatic logic [127:0] residual(input logic [127:0] bytes, input int count);
    logic [127:0] keep;
    keep = ~(128'd0) << (8 * (16 - count));
    return bytes & keep;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic job_t random_job();
    int choice;
    logic [127:0] extra;
    choice = $urandom_range(9, 0);
    extra = random_block();
    if (choice < 4) begin
      return cbc_decrypt_job(choice, extra);
    end
    if (choice < 8) begin
      return cbc_encrypt_job(choice - 4, residual(extra, $urandom_range(15, 1)));
    end
    return c1_job(choice[0], extra);
  endfunction

  // The model takes one clock edge
  function automatic void model_edge(input bit accept, input bit take, input job_t job);
    bit finished;
    finished = 1'b0;
    if (accept) begin
      model_busy = 1'b1;
      model_round = 1;
      model_ready = 1'b0;
      model_job = job;
    end else if (model_busy && model_round < 10) begin
      model_round++;
    end else if (model_busy && (!model_res_valid || take)) begin
      finished = 1'b1;
      model_busy = 1'b0;
      model_ready = 1'b1;
    end else if (!model_busy) begin
      model_ready = 1'b1;
    end
    if (finished) begin
      model_res_valid = 1'b1;
      model_result = model_job.expected;
    end else if (take) begin
      model_res_valid = 1'b0;
    end
  endfunction

  always @(negedge rst_n) begin
    model_ready = 1'b0;
    model_busy = 1'b0;
    model_round = 0;
    model_res_valid = 1'b0;
  end

  // Check this cycle, drive the next inputs, then step the model over the coming edge
  always @(negedge clk) begin
    bit accept;
    bit take;
    if (accepted) begin
      job_valid = 1'b0;
    end
    if (checking) begin
      if ($isunknown({job_ready, res_valid, res_data})) begin
        fail("unknown value on an output");
      end
      if (job_ready !== model_ready) begin
        fail($sformatf("job_ready %b, expected %b", job_ready, model_ready));
      end
      if (res_valid !== model_res_valid) begin
        fail($sformatf("res_valid %b, expected %b", res_valid, model_res_valid));
      end
      if (model_res_valid && res_data !== model_result) begin
        fail($sformatf("res_data %h, expected %h", res_data, model_result));
      end
    end

    if (!job_valid && pending.size() > 0 && $urandom_range(99, 0) < offer_percent) begin
      offered = pending.pop_front();
      job_valid = 1'b1;
      job_encrypt = offered.encrypt;
      job_data = offered.data;
      job_key = offered.key;
      job_mask = offered.mask;
    end else if (!job_valid) begin
      job_encrypt = 1'($urandom_range(1, 0));
      job_data = random_block();
      job_key = random_block();
      job_mask = random_block();
    end
    res_taken = res_valid && take_enable && ($urandom_range(99, 0) < take_percent);

    accept = job_valid && job_ready && rst_n;
    take = res_valid && res_taken && rst_n;
    if (accept) begin
      accept_cycles.push_back(cycle + 1);
    end
    if (take) begin
      results++;
    end
    if (rst_n) begin
      model_edge(accept, take, offered);
      if (model_res_valid && !res_valid) begin
        result_cycles.push_back(cycle + 1);
      end
    end
    accepted = accept;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (pending.size() > 0 || job_valid || model_busy || model_res_valid) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  // Reset asserted between edges and released just after an edge
  task automatic pulse_reset(input int cycles);
    #(PERIOD / 4);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(PERIOD / 8);
    rst_n = 1'b1;
  endtask

  // Tables against the field: inverse in GF(2^8), then the affine map
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= x;
      end
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] sbox_reference(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(value, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    result = 8'h63;
    for (int i = 0; i < 5; i++) begin
      result ^= 8'((16'(inverse) << i) | (16'(inverse) >> (8 - i)));
    end
    return result;
  endfunction

  logic [7:0] table_input = 8'h00;
  logic [7:0] table_forward;
  logic [7:0] table_inverse;

  aes_sbox u_table_forward (
    .byte_in  (table_input),
    .byte_out (table_forward)
  );

  aes_inv_sbox u_table_inverse (
    .byte_in  (table_forward),
    .byte_out (table_inverse)
  );

  task automatic check_tables();
    for (int value = 0; value < 256; value++) begin
      table_input = 8'(value);
      #1;
      if (table_forward !== sbox_reference(8'(value))) begin
        fail($sformatf("S-box(%h) = %h, field gives %h", value, table_forward, sbox_reference(8'(value))));
      end
      if (table_inverse !== 8'(value)) begin
        fail($sformatf("inverse S-box(%h) = %h, expected %h", table_forward, table_inverse, value));
      end
    end
  endtask

  task automatic expect_spacing(input int first, input int count, input int spacing, input string what);
    for (int i = first + 1; i < first + count; i++) begin
      if (accept_cycles[i] - accept_cycles[i - 1] != spacing) begin
        fail($sformatf("%s: jobs accepted at cycles %0d and %0d", what, accept_cycles[i - 1], accept_cycles[i]));
      end
    end
  endtask

  initial begin
    int first;
    int expected_results;

    check_tables();
    $display("tables checked");

    // Reset, then one job of each kind alone
    wait_cycles(3);
    checking = 1'b1;
    wait_cycles(1);
    #(PERIOD / 8);
    rst_n = 1'b1;
    pending.push_back(c1_job(1'b0, 128'd0));
    pending.push_back(c1_job(1'b1, 128'd0));
    pending.push_back(cbc_decrypt_job(0, 128'd0));
    pending.push_back(cbc_encrypt_job(0, 128'd0));
    offer_percent = 20;
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      if (result_cycles[i] - accept_cycles[i] != 10) begin
        fail($sformatf("latency %0d cycles", result_cycles[i] - accept_cycles[i]));
      end
    end
    $display("single jobs: latency %0d cycles", result_cycles[0] - accept_cycles[0]);

    // Back to back, decryption, residual pass and the residual bytes, taken at once
    first = accept_cycles.size();
    offer_percent = 100;
    for (int block = 0; block < 4; block++) begin
      pending.push_back(cbc_decrypt_job(block, 128'd0));
      pending.push_back(cbc_encrypt_job(block, 128'd0));
    end
    pending.push_back(cbc_encrypt_job(3, residual(CBC_PLAIN[1], 5)));
    pending.push_back(c1_job(1'b1, residual(CBC_PLAIN[2], 15)));
    pending.push_back(c1_job(1'b0, 128'd0));
    pending.push_back(cbc_decrypt_job(2, 128'd0));
    wait_drained();
    expect_spacing(first, 12, 11, "back to back");
    $display("back to back: 12 jobs in %0d cycles", accept_cycles[first + 11] - accept_cycles[first] + 11);

    // A result held for 30 cycles, while the next job waits in its tenth round
    first = accept_cycles.size();
    take_enable = 1'b0;
    pending.push_back(cbc_decrypt_job(3, 128'd0));
    pending.push_back(cbc_encrypt_job(1, residual(CBC_PLAIN[0], 9)));
    pending.push_back(cbc_decrypt_job(1, 128'd0));
    wait_cycles(40);
    if (accept_cycles.size() != first + 2 || accept_cycles[first + 1] - accept_cycles[first] != 11) begin
      fail("second job not accepted 11 cycles after the first while the first result waits");
    end
    if (job_ready) begin
      fail("lane ready while a finished job holds");
    end
    take_enable = 1'b1;
    take_percent = 100;
    wait_drained();
    $display("held result: next job accepted after %0d cycles", accept_cycles[first + 1] - accept_cycles[first]);

    // Random traffic with random gaps and late takes
    offer_percent = 50;
    take_percent = 30;
    for (int i = 0; i < 300; i++) begin
      pending.push_back(random_job());
    end
    wait_drained();
    $display("random traffic: %0d results so far", results);

    // Reset in mid-job, and a job offered in the first cycle after reset
    take_percent = 100;
    offer_percent = 100;
    pending.push_back(cbc_decrypt_job(2, 128'd0));
    pending.push_back(cbc_encrypt_job(2, 128'd0));
    wait_cycles(6);
    pulse_reset(2);
    wait_drained();
    take_enable = 1'b0;
    pending.push_back(c1_job(1'b0, 128'd0));
    pending.push_back(c1_job(1'b1, 128'd0));
    wait_cycles(30);
    pulse_reset(1);
    take_enable = 1'b1;
    wait_drained();

    // Resets at random points of random traffic
    offer_percent = 70;
    take_percent = 40;
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 5; j++) begin
        pending.push_back(random_job());
      end
      wait_cycles($urandom_range(40, 1));
      pulse_reset($urandom_range(3, 1));
    end
    wait_drained();

    expected_results = 4 + 12 + 3 + 300;
    if (results < expected_results) begin
      fail($sformatf("%0d results, expected at least %0d", results, expected_results));
    end
    checking = 1'b0;
    $display("%0d results checked, %0d errors", results, errors);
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
