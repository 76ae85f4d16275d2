// Job scheduler: lane dispatch in rotation and the order queue to egress
//
// One job is taken a cycle, from the parser when it offers one and otherwise
// from the quarantine's replay engine. A cipher block or residual pass goes to
// the first free lane after the last one used, straight into the lane's
// state register, and every job, lane or not, enters the 16-entry order
// queue that egress releases in order. A job waits while its lane or a queue
// entry is missing. The head of the queue is a register of its own, so that
// egress starts its decisions from flops.
module scheduler
  import sailor_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             p_job_valid,
  output logic             p_job_ready,
  input  job_t             p_job,
  input  logic             q_job_valid,
  output logic             q_job_ready,
  input  job_t             q_job,

  output logic [LANES-1:0] lane_job_valid,
  input  logic [LANES-1:0] lane_job_ready,
  output logic             lane_job_encrypt,
  output logic [127:0]     lane_job_data,
  output logic [127:0]     lane_job_key,
  output logic [127:0]     lane_job_mask,

  output logic             ord_valid,
  input  logic             ord_ready,
  output order_t           ord
);

  localparam int DEPTH = 16;

  function automatic logic uses_lane(input job_kind_e kind);
    return (kind == JOB_BLOCK) || (kind == JOB_RESIDUAL);
  endfunction

  logic [LANES-1:0] free;
  logic             any_free;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] next_lanes;
  logic [2:0]       next_lane;
  logic             queue_space;
  job_t             job;
  logic             job_uses_lane;
  logic             offered;
  logic             take;
  logic             dispatch;
  order_t           entry;

  order_t [DEPTH-1:0] queue;
  logic [3:0]         write_pointer;
  logic [3:0]         after_head;
  logic [4:0]         count;
  logic [4:0]         next_count;
  logic               pop;

  // Free lanes
  assign free = lane_job_ready;
  assign any_free = |free;

  // Rotation: the lowest free lane above the last one used, else the lowest
  // free lane. after_last marks the lanes above the last one used.
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] lanes);
    logic [LANES-1:0] below;
    below = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane - 1] | lanes[lane - 1];
    end
    return lanes & ~below;
  endfunction

  always_comb begin
    logic [LANES-1:0] upper;
    upper = free & after_last;
    next_lanes = (upper != '0) ? lowest(upper) : lowest(free);
    next_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_lanes[lane]) begin
        next_lane = next_lane | 3'(lane);
      end
    end
  end

  // Source: the parser first, the quarantine only in cycles the parser leaves
  assign queue_space = (count != 5'(DEPTH));
  assign p_job_ready = queue_space && (!uses_lane(p_job.kind) || any_free);
  assign q_job_ready = !p_job_valid && queue_space && (!uses_lane(q_job.kind) || any_free);

  assign job = p_job_valid ? p_job : q_job;
  assign job_uses_lane = uses_lane(job.kind);
  assign offered = p_job_valid || q_job_valid;
  assign take = (p_job_valid && p_job_ready) || (q_job_valid && q_job_ready);
  assign dispatch = take && job_uses_lane;

  // Dispatch. The job goes from the parser's or the quarantine's output
  // register straight into the lane's state register, which adds the first
  // round key, because the latency budget has one cycle for both.
  assign lane_job_valid = dispatch ? next_lanes : '0;
  assign lane_job_key = job.key;
  assign lane_job_encrypt = (job.kind == JOB_RESIDUAL);
  assign lane_job_data = (job.kind == JOB_RESIDUAL) ? job.chain : job.data;
  assign lane_job_mask = (job.kind == JOB_RESIDUAL) ? job.data : job.chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (dispatch) begin
      after_last <= ~((next_lanes << 1) - LANES'(1));
    end
  end

  // Order entry. A lane job's data is not needed by egress, which takes the
  // lane's result, so the status word of a frame's last block rides there.
  always_comb begin
    entry.kind = job.kind;
    entry.lane = job_uses_lane ? next_lane : 3'd0;
    entry.data = job.data;
    if (job_uses_lane && job.frame_last) begin
      entry.data[127:64] = job.status;
    end
    entry.bytes = job.bytes;
    entry.frame_first = job.frame_first;
    entry.frame_last = job.frame_last;
    entry.replay = job.replay;
    entry.flow = job.flow;
    entry.channel = job.channel;
    entry.tag = job.tag;
  end

  // Order queue
  assign pop = ord_valid && ord_ready;
  assign next_count = count + 5'(take) - 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      after_head <= 4'd1;
      count <= 5'd0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        after_head <= after_head + 4'd1;
      end
      count <= next_count;
    end
  end

  // The free entry at the write pointer takes every offered job, and only the
  // pointer waits for the job to be taken, for the reason above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (offered && queue_space) begin
      queue[write_pointer] <= entry;
    end
  end

  // Head register, a copy of the oldest entry. It takes the entry after it on a
  // pop, and while the queue is empty it loads the offered job, taken or not,
  // with ord_valid telling which. The late ord_ready only picks between values
  // that come from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ord_valid <= 1'b0;
      ord <= '0;
    end else begin
      ord_valid <= (next_count != 5'd0);
      if (pop) begin
        ord <= (count == 5'd1) ? entry : queue[after_head];
      end else if (count == 5'd0) begin
        ord <= entry;
      end
    end
  end

endmodule
