// Stand-in for sailor_lane in unit benches: its handshake and timing, with the
// result data ^ key ^ mask in place of the cipher
module lane_stub (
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

  logic         ready;
  logic         busy;
  logic [3:0]   round;
  logic [127:0] value;
  logic         accept;
  logic         finish;

  assign job_ready = ready;
  assign accept = job_valid && ready;
  assign finish = busy && (round == 4'd10) && (!res_valid || res_taken);

  // A job accepted at edge t has its result from edge t+10, and one that
  // finishes while the result is still held waits in its last round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      round <= 4'd0;
      value <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      ready <= !accept && (!busy || finish);
      if (accept) begin
        busy <= 1'b1;
        round <= 4'd1;
        value <= job_data ^ job_key ^ job_mask ^ {127'd0, job_encrypt};
      end else if (busy && (round != 4'd10)) begin
        round <= round + 4'd1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        res_valid <= 1'b1;
        res_data <= value;
      end else if (res_taken) begin
        res_valid <= 1'b0;
      end
    end
  end

  // The stand-in has no clock gates to open
  logic unused;
  assign unused = scan_mode;

endmodule
