// Behavioural key table for the parser's unit testbench: flags, lookups and key loads
//
// Round key 0 is the loaded key, and the last round key is a fixed scramble of it, so
// that the testbench can tell the two apart without AES. Responses are driven with
// noise outside the cycle of rsp_valid.
module parser_key_stub
  import sailor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [6:0]   req_said,
  input  logic         req_parity,
  input  logic         req_rk0,
  output logic         rsp_valid,
  output logic [127:0] rsp_last_key,
  output logic [127:0] rsp_iv,
  output logic [127:0] rsp_rk0,

  input  logic [6:0]   match_said,
  input  logic [3:0]   match_key_sequence,
  output logic         match,

  input  logic         ldkey_valid,
  output logic         ldkey_done,
  input  logic         actkey_valid,
  input  logic [6:0]   cmd_said,
  input  logic         cmd_parity,
  input  logic [3:0]   cmd_key_sequence,
  input  logic [127:0] cmd_key,
  input  logic [127:0] cmd_iv,

  input  int           latency_min,
  input  int           latency_max
);

  logic [127:0] keys [SAIDS][2];
  logic [127:0] ivs [SAIDS][2];
  logic         valid [SAIDS][2];
  logic [3:0]   activated [SAIDS][2];

  int           countdown;
  logic         busy;
  logic [6:0]   said;
  logic         parity;
  logic         rk0;
  int           load_countdown;
  logic [6:0]   load_said;
  logic         load_parity;
  logic [127:0] load_key;
  logic [127:0] load_iv;
  int           lookups;
  int           loads;
  int           activations;

  function automatic logic [127:0] last_round_key(input logic [127:0] key);
    last_round_key = {key[63:0], key[127:64]} ^ 128'h5a5a_0f0f_3c3c_a5a5_c3c3_f0f0_9696_6969;
  endfunction

  function automatic logic [127:0] initial_key(input int index, input int side);
    initial_key = {4{8'(index), 8'(side), 16'h4b45}};
  endfunction

  function automatic logic [127:0] initial_iv(input int index, input int side);
    initial_iv = {4{8'(index), 8'(side), 16'h4956}};
  endfunction

  // Keys survive a reset, the flags do not
  initial begin
    for (int index = 0; index < SAIDS; index++) begin
      for (int side = 0; side < 2; side++) begin
        keys[index][side] = initial_key(index, side);
        ivs[index][side] = initial_iv(index, side);
      end
    end
  end

  assign match = valid[match_said][match_key_sequence[0]]
              && (activated[match_said][match_key_sequence[0]] == match_key_sequence);
  assign req_ready = !busy && (load_countdown == 0) && !ldkey_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      countdown <= 0;
      rsp_valid <= 1'b0;
      load_countdown <= 0;
      ldkey_done <= 1'b0;
      lookups <= 0;
      loads <= 0;
      activations <= 0;
      for (int index = 0; index < SAIDS; index++) begin
        valid[index][0] <= 1'b0;
        valid[index][1] <= 1'b0;
        activated[index][0] <= '0;
        activated[index][1] <= '0;
      end
    end else begin
      rsp_valid <= 1'b0;
      ldkey_done <= 1'b0;

      // Lookup
      if (req_valid && req_ready) begin
        busy <= 1'b1;
        said <= req_said;
        parity <= req_parity;
        rk0 <= req_rk0;
        countdown <= $urandom_range(latency_max, latency_min) + (req_rk0 ? 4 : 0);
        lookups <= lookups + 1;
      end else if (busy && (countdown > 1)) begin
        countdown <= countdown - 1;
      end else if (busy) begin
        busy <= 1'b0;
        rsp_valid <= 1'b1;
      end

      // Key load, after the lookup in flight
      if (ldkey_valid) begin
        valid[cmd_said][cmd_parity] <= 1'b0;
        load_said <= cmd_said;
        load_parity <= cmd_parity;
        load_key <= cmd_key;
        load_iv <= cmd_iv;
        load_countdown <= 7;
        loads <= loads + 1;
      end else if (load_countdown > 1) begin
        load_countdown <= load_countdown - 1;
      end else if (load_countdown == 1) begin
        ldkey_done <= 1'b1;
        load_countdown <= 0;
      end

      if (actkey_valid) begin
        valid[cmd_said][cmd_key_sequence[0]] <= 1'b1;
        activated[cmd_said][cmd_key_sequence[0]] <= cmd_key_sequence;
        activations <= activations + 1;
      end
    end
  end

  // Key memory, written when a load ends
  always @(posedge clk) begin
    if (rst_n && !ldkey_valid && (load_countdown == 1)) begin
      keys[load_said][load_parity] <= load_key;
      ivs[load_said][load_parity] <= load_iv;
    end
  end

  // Answers, noise outside the answering cycle
  always_comb begin
    if (rsp_valid) begin
      rsp_last_key = last_round_key(keys[said][parity]);
      rsp_iv = ivs[said][parity];
      rsp_rk0 = rk0 ? keys[said][parity] : {4{32'hdead_0000}};
    end else begin
      rsp_last_key = {4{32'hbad0_0001}};
      rsp_iv = {4{32'hbad0_0002}};
      rsp_rk0 = {4{32'hbad0_0003}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ldkey_valid && (load_countdown != 0)) begin
      $error("parser_key_stub: LDKEY while a key load runs");
    end
  end

endmodule
