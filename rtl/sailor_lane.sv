// AES-128 lane: CBC decryption and the residual pass, one round a cycle
//
// A job enters the state register with its first key addition, then runs ten
// rounds while the key register is stepped one round ahead, backward from round
// key 10 for a decryption and forward from round key 0 for a residual pass. The
// mask joins the key of the tenth round, so the CBC XOR (or the XOR with the
// residual bytes) costs no time in the round loop. A finished result waits in
// its own register, and a job that completes while it is still full holds in
// its tenth round.
module sailor_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_encrypt,
  input  logic [127:0] job_data,
  input  logic [127:0] job_key,
  input  logic [127:0] job_mask,
  output logic         res_valid,
  input  logic         res_taken,
  output logic [127:0] res_data
);

  // Round constants, FIPS 197 Section 5.2
  function automatic logic [7:0] round_constant(input logic [3:0] index);
    case (index)
      4'd1: round_constant = 8'h01;
      4'd2: round_constant = 8'h02;
      4'd3: round_constant = 8'h04;
      4'd4: round_constant = 8'h08;
      4'd5: round_constant = 8'h10;
      4'd6: round_constant = 8'h20;
      4'd7: round_constant = 8'h40;
      4'd8: round_constant = 8'h80;
      4'd9: round_constant = 8'h1b;
      4'd10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  endfunction

  logic         ready;
  logic         busy;
  logic         encrypt;
  logic [3:0]   round;
  logic         last_round;
  logic         accept;
  logic         advance;
  logic         finish;

  logic [3:0]   key_round;
  logic         step_forward;
  logic [3:0]   rcon_index;
  logic [127:0] step_input;
  logic [127:0] step_output;
  logic         fold_mask;
  logic [127:0] key_next;
  logic [127:0] round_output;

  logic         state_clk;
  logic         key_clk;
  logic         mask_clk;
  logic         result_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] mask;
  logic [127:0] result;

  // Handshake. Ready is a flop of its own, so that it is low in reset.
  assign job_ready = ready;
  assign accept = job_valid && ready;
  assign advance = busy && !last_round;
  assign finish = busy && last_round && (!res_valid || res_taken);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      encrypt <= 1'b0;
      round <= 4'd0;
      last_round <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      ready <= !accept && (!busy || finish);
      if (accept) begin
        busy <= 1'b1;
        encrypt <= job_encrypt;
        round <= 4'd1;
        last_round <= 1'b0;
      end else if (advance) begin
        round <= round + 4'd1;
        last_round <= (round == 4'd9);
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        res_valid <= 1'b1;
      end else if (res_taken) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Key step, one round ahead of the state. While the lane is ready the step
  // takes the job's key, and job_valid reaches only the clock gates, which keeps
  // that input off the deep paths.
  assign key_round = ready ? 4'd1 : round + 4'd1;
  assign step_forward = ready ? job_encrypt : encrypt;
  assign rcon_index = step_forward ? key_round : 4'd11 - key_round;
  assign step_input = ready ? job_key : round_key;

  aes_key_step u_key_step (
    .key_in  (step_input),
    .forward (step_forward),
    .rcon    (round_constant(rcon_index)),
    .key_out (step_output)
  );

  // The mask rides on the last round key
  assign fold_mask = busy && (round == 4'd9);
  assign key_next = step_output ^ (fold_mask ? mask : 128'd0);

  // Round
  aes_round u_round (
    .state      (state),
    .round_key  (round_key),
    .encrypt    (encrypt),
    .last       (last_round),
    .next_state (round_output)
  );

  // Clock gates
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (accept || advance),
    .test_enable (scan_mode),
    .gated_clk   (state_clk)
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept || advance),
    .test_enable (scan_mode),
    .gated_clk   (key_clk)
  );

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (mask_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_mode),
    .gated_clk   (result_clk)
  );

  // State, key, mask and result registers
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 128'd0;
    end else begin
      state <= ready ? job_data ^ job_key : round_output;
    end
  end

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_key <= 128'd0;
    end else begin
      round_key <= key_next;
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 128'd0;
    end else begin
      mask <= job_mask;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 128'd0;
    end else begin
      result <= round_output;
    end
  end

  assign res_data = result;

endmodule
