// Stand-in for the scheduler's replay input in the quarantine bench: takes a
// job in a share of the cycles, as the parser leaves them, and checks that an
// offered job holds until it is taken
module quarantine_sink_stub
  import sailor_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  int   ready_percent,
  input  logic job_valid,
  output logic job_ready,
  input  job_t job,
  output int   violations
);

  logic offered;
  job_t held;

  initial begin
    violations = 0;
  end

  always @(negedge clk) begin
    job_ready <= rst_n && ($urandom_range(99, 0) < ready_percent);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      if (offered && !job_valid) begin
        $display("ERROR: replay job withdrawn before it was taken");
        violations <= violations + 1;
      end else if (offered && (job !== held)) begin
        $display("ERROR: replay job changed before it was taken");
        violations <= violations + 1;
      end
      offered <= job_valid && !job_ready;
      held <= job;
    end
  end

endmodule
