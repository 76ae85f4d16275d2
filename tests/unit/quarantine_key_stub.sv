// Stand-in for the key table's second lookup port in the quarantine bench: a
// ready that the first port can take away, one lookup at a time answered after
// a few cycles, and key material that changes with every LDKEY of its SAID and
// parity (key_material below)
module quarantine_key_stub (
  input  logic         clk,
  input  logic         rst_n,

  input  int           ready_percent,
  input  int           latency_min,
  input  int           latency_max,

  input  logic         key_event_valid,
  input  logic         key_event_activate,
  input  logic [6:0]   key_event_said,
  input  logic [3:0]   key_event_key_sequence,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [6:0]   req_said,
  input  logic         req_parity,
  input  logic         req_rk0,
  output logic         rsp_valid,
  output logic [127:0] rsp_last_key,
  output logic [127:0] rsp_iv,
  output logic [127:0] rsp_rk0
);

  // Loads of each SAID and parity so far
  int unsigned loads [128][2];

  bit       busy;
  int       countdown;
  logic [6:0] said;
  logic     parity;
  logic     rk0;

  // Material of a key: kind 0 last round key, 1 IV, 2 round key 0
  function automatic logic [127:0] key_material(input int kind, input logic [6:0] key_said,
                                                input logic key_parity, input int unsigned load);
    logic [31:0] word;
    word = {8'(kind), 1'b0, key_said, 7'd0, key_parity, 8'(load)};
    return {word, ~word, word ^ 32'h5A5A_A5A5, word + 32'h0101_0101};
  endfunction

  initial begin
    foreach (loads[s, p]) begin
      loads[s][p] = 0;
    end
  end

  always @(posedge clk) begin
    if (key_event_valid && !key_event_activate) begin
      loads[key_event_said][key_event_key_sequence[0]] += 1;
    end
  end

  // Ready is drawn anew for every cycle, low while a lookup runs
  always @(negedge clk) begin
    req_ready <= rst_n && !busy && ($urandom_range(99, 0) < ready_percent);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      if (req_valid && req_ready) begin
        busy <= 1'b1;
        countdown <= $urandom_range(latency_max, latency_min);
        said <= req_said;
        parity <= req_parity;
        rk0 <= req_rk0;
      end else if (busy && (countdown > 0)) begin
        countdown <= countdown - 1;
      end else if (busy) begin
        busy <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_last_key <= key_material(0, said, parity, loads[said][parity]);
        rsp_iv <= key_material(1, said, parity, loads[said][parity]);
        rsp_rk0 <= rk0 ? key_material(2, said, parity, loads[said][parity]) : 128'(0);
      end
    end
  end

endmodule
