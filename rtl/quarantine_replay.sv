// Replay engine of the quarantine, serving one descriptor at a time. A PDU that
// was closed early or has timed out leaves as one status word, and one that was
// abandoned leaves with none. Any other has its
// key looked up through the key table's second port and its slots read in order,
// each leaving as a clear, block or residual job with replay set. Slot reads take
// two cycles and run up to two slots ahead of the jobs, one in the job register
// and one in a spare register, so a slot leaves every two cycles while the
// scheduler keeps taking them.
module quarantine_replay
  import sailor_pkg::*;
#(
  parameter int COUNT = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [COUNT-1:0] pick,
  input  logic             pick_status,
  output logic [COUNT-1:0] engine,
  output logic             leave,

  input  logic [8:0]       engine_flow,
  input  logic [3:0]       engine_channel,
  input  logic [6:0]       engine_said,
  input  logic [3:0]       engine_key_sequence,
  input  logic [13:0]      engine_sid,
  input  logic [10:0]      engine_length,
  input  logic [8:0]       engine_first_slot,
  input  logic [3:0]       engine_code,
  input  logic             engine_key_ready,

  output logic             kt_req_valid,
  input  logic             kt_req_ready,
  output logic [6:0]       kt_req_said,
  output logic             kt_req_parity,
  output logic             kt_req_rk0,
  input  logic             kt_rsp_valid,
  input  logic [127:0]     kt_rsp_last_key,
  input  logic [127:0]     kt_rsp_iv,
  input  logic [127:0]     kt_rsp_rk0,

  output logic             read_want,
  output logic [8:0]       read_address,
  input  logic             read_go,
  output logic             read_hold,
  input  logic [127:0]     read_data,

  output logic             job_valid,
  input  logic             job_ready,
  output job_t             job
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    START   = 3'd1,
    STATUS  = 3'd2,
    REQUEST = 3'd3,
    LOOKUP  = 3'd4,
    SEND    = 3'd5
  } state_e;

  state_e       state;
  logic         status_only;
  logic         silent;
  logic         spoiled;

  // PDU shape
  logic [10:0]  encrypted;
  logic [7:0]   slots;
  logic         residual;

  // Slot reads and job loads
  logic [7:0]   reads_left;
  logic [7:0]   loads_left;
  logic         loading_first;
  logic         capture;
  logic         spare_valid;
  logic [127:0] spare;
  logic         taken;
  logic         advance;
  logic         load;
  logic [127:0] load_data;
  job_kind_e    load_kind;

  // Job registers
  job_kind_e    job_kind;
  logic [4:0]   job_bytes;
  logic         job_first;
  logic         job_last;
  logic [127:0] job_data;
  logic [127:0] job_chain;
  logic [127:0] last_key;
  logic [127:0] round_key0;

  function automatic logic [63:0] status_word(input logic [3:0] code, input logic [3:0] key_sequence,
                                              input logic [6:0] said, input logic [13:0] sid,
                                              input logic [10:0] length);
    status_word = {code, key_sequence, said, 1'b1, sid, 2'd0, length, 21'd0};
  endfunction

  assign encrypted = engine_length - 11'd12;
  assign residual = (encrypted[3:0] != 4'd0);
  assign slots = 8'd1 + {1'b0, encrypted[10:4]} + {7'd0, residual};

  // Engine
  assign taken = job_valid && job_ready;
  assign silent = status_only && (engine_code == STATUS_OK);
  assign leave = (taken && (job_last || (job_kind == JOB_STATUS))) || ((state == START) && silent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      engine <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick != '0) begin
            engine <= pick;
            state <= START;
          end
        end
        START: begin
          if (silent) begin
            engine <= '0;
            state <= IDLE;
          end else begin
            state <= status_only ? STATUS : REQUEST;
          end
        end
        STATUS: begin
          if (leave) begin
            engine <= '0;
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (kt_req_ready) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (kt_rsp_valid && (spoiled || !engine_key_ready)) begin
            engine <= '0;
            state <= IDLE;
          end else if (kt_rsp_valid) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (leave) begin
            engine <= '0;
            state <= IDLE;
          end
        end
        default: begin
          engine <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

  // A key command that clears the key of the PDU between its choice and the
  // lookup's answer may have been loaded behind the lookup or ahead of it, so
  // the engine lets the PDU go back to waiting.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      status_only <= pick_status;
      spoiled <= 1'b0;
    end else if (!engine_key_ready) begin
      spoiled <= 1'b1;
    end
  end

  // Key lookup
  assign kt_req_valid = (state == REQUEST);
  assign kt_req_said = engine_said;
  assign kt_req_parity = engine_key_sequence[0];
  assign kt_req_rk0 = residual;

  // Slot reads. A read needs a free register at its capture, counting the job
  // register, the spare register and the read about to land.
  assign read_want = (state == SEND)
                  && (reads_left != 8'd0)
                  && !read_hold
                  && !(job_valid && spare_valid)
                  && !(job_valid && capture)
                  && !(spare_valid && capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= 1'b0;
      capture <= 1'b0;
    end else begin
      read_hold <= read_go;
      capture <= read_hold;
    end
  end

  // The address moves on at the read's second edge, since it must hold for both
  always_ff @(posedge clk) begin
    if (state == START) begin
      read_address <= engine_first_slot;
      reads_left <= slots;
    end else if (read_hold) begin
      read_address <= read_address + 9'd1;
      reads_left <= reads_left - 8'd1;
    end
  end

  // Job loads, from the spare register first
  assign advance = !job_valid || taken;
  assign load = (state == SEND) && advance && (spare_valid || capture);
  assign load_data = spare_valid ? spare : read_data;

  always_comb begin
    if (loading_first) begin
      load_kind = JOB_CLEAR;
    end else if ((loads_left == 8'd1) && residual) begin
      load_kind = JOB_RESIDUAL;
    end else begin
      load_kind = JOB_BLOCK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if ((state == START) && status_only && !silent) begin
        job_valid <= 1'b1;
      end else if (load) begin
        job_valid <= 1'b1;
      end else if (taken) begin
        job_valid <= 1'b0;
      end

      if (load) begin
        spare_valid <= 1'b0;
      end else if (capture) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // A read lands only while the spare register is empty or being emptied, so
  // the spare takes every landing read, whether the job register takes it too
  always_ff @(posedge clk) begin
    if (capture) begin
      spare <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      loads_left <= slots;
      loading_first <= 1'b1;
    end else if (load) begin
      loads_left <= loads_left - 8'd1;
      loading_first <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The read rule above keeps the spare register free for every landing read
  property spare_free_at_capture;
    @(posedge clk) disable iff (!rst_n) capture |-> !spare_valid;
  endproperty

  assert property (spare_free_at_capture)
    else $error("%m: a slot read landed while the spare register was full");
`endif

  // Job contents
  always_ff @(posedge clk) begin
    if ((state == START) && status_only) begin
      job_kind <= JOB_STATUS;
      job_data <= {status_word(engine_code, engine_key_sequence, engine_said, engine_sid, engine_length), 64'd0};
      job_bytes <= 5'd0;
      job_first <= 1'b0;
      job_last <= 1'b0;
    end else if (load) begin
      job_kind <= load_kind;
      job_data <= load_data;
      job_first <= loading_first;
      job_last <= (loads_left == 8'd1);
      case (load_kind)
        JOB_CLEAR: job_bytes <= 5'd12;
        JOB_RESIDUAL: job_bytes <= {1'b0, encrypted[3:0]};
        default: job_bytes <= 5'd16;
      endcase
    end
  end

  // Chaining: the IV, then each block's ciphertext once its job is taken
  always_ff @(posedge clk) begin
    if ((state == LOOKUP) && kt_rsp_valid) begin
      job_chain <= kt_rsp_iv;
    end else if (taken && (job_kind == JOB_BLOCK)) begin
      job_chain <= job_data;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOOKUP) && kt_rsp_valid) begin
      last_key <= kt_rsp_last_key;
      round_key0 <= kt_rsp_rk0;
    end
  end

  // Job as the scheduler sees it. The residual job carries round key 0 in the
  // key field. The status template rides on every data job and only the last
  // one's is read.
  always_comb begin
    job = '0;
    job.kind = job_kind;
    job.data = job_data;
    job.chain = job_chain;
    job.key = (job_kind == JOB_RESIDUAL) ? round_key0 : last_key;
    job.bytes = job_bytes;
    job.frame_first = job_first;
    job.frame_last = job_last;
    job.replay = 1'b1;
    job.flow = engine_flow;
    job.channel = engine_channel;
    job.status = status_word(STATUS_OK, engine_key_sequence, engine_said, engine_sid, engine_length);
  end

endmodule
