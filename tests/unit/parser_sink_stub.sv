// Behavioural job sink for the parser's unit testbench: the scheduler's order queue and
// egress's running CRC, write-back counter and forwarding window
//
// Jobs retire in order after a random delay. The running CRC is a simple mix of the
// data of each job, kept once per stream as egress keeps it and once per flow as the
// truth, so a segment start that brings back the wrong CRC is caught at once.
module parser_sink_stub
  import sailor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,

  output logic        wb_valid,
  output logic [8:0]  wb_flow,
  output logic [31:0] wb_crc,
  output logic [3:0]  wb_count,

  input  int          ready_percent,
  input  int          delay_min,
  input  int          delay_max
);

  typedef struct packed {
    logic [8:0]  flow;
    logic [31:0] crc;
    logic [3:0]  count;
    logic        used;
  } window_t;

  job_t        queue [$];
  longint      retire_at [$];
  longint      cycle;
  longint      last_retire;
  logic        ready_draw;
  logic [31:0] live_crc;
  logic [31:0] truth [FLOWS];
  logic        open [FLOWS];
  window_t     window [WRITEBACK_WINDOW];
  int          mismatches;
  int          forwarded;
  int          segment_starts;
  int          segment_ends;

  function automatic logic [31:0] mix(input logic [31:0] crc, input logic [127:0] data);
    mix = {crc[30:0], crc[31]} ^ data[127:96] ^ data[95:64] ^ data[63:32] ^ data[31:0] ^ 32'h0104_c11d;
  endfunction

  always_ff @(posedge clk) begin
    ready_draw <= ($urandom_range(99) < ready_percent);
  end

  // Ready moves only at clock edges
  logic room;

  assign job_ready = ready_draw && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      last_retire <= 0;
      wb_valid <= 1'b0;
      wb_count <= '0;
      mismatches <= 0;
      forwarded <= 0;
      segment_starts <= 0;
      segment_ends <= 0;
      for (int index = 0; index < WRITEBACK_WINDOW; index++) begin
        window[index].used <= 1'b0;
      end
      for (int index = 0; index < FLOWS; index++) begin
        open[index] <= 1'b0;
      end
      queue.delete();
      retire_at.delete();
      room <= 1'b0;
    end else begin
      longint due;
      cycle <= cycle + 1;
      wb_valid <= 1'b0;

      if (job_valid && job_ready) begin
        due = cycle + longint'($urandom_range(delay_max, delay_min));
        if (due <= last_retire) begin
          due = last_retire + 1;
        end
        last_retire <= due;
        queue.push_back(job);
        retire_at.push_back(due);
      end

      if ((queue.size() > 0) && (retire_at[0] <= cycle)) begin
        job_t head;
        head = queue.pop_front();
        void'(retire_at.pop_front());
        case (head.kind)
          JOB_CLEAR: begin
            live_crc <= mix(32'hffff_ffff, head.data);
            truth[head.flow] <= mix(32'hffff_ffff, head.data);
            open[head.flow] <= 1'b1;
          end
          JOB_BLOCK, JOB_RESIDUAL: begin
            if (!head.replay) begin
              live_crc <= mix(live_crc, head.data);
              truth[head.flow] <= mix(truth[head.flow], head.data);
              if (!open[head.flow] || (live_crc != truth[head.flow])) begin
                mismatches <= mismatches + 1;
                $display("parser_sink_stub: running CRC of flow %0d wrong at a %s job", head.flow, head.kind.name());
              end
              if (head.frame_last) begin
                open[head.flow] <= 1'b0;
              end
            end
          end
          JOB_STATUS: begin
            open[head.flow] <= 1'b0;
          end
          JOB_SEGMENT_START: begin
            logic [31:0] restored;
            logic        hit;
            restored = head.data[31:0];
            hit = 1'b0;
            for (int age = WRITEBACK_WINDOW - 1; age >= 0; age--) begin
              if (window[age].used && (window[age].flow == head.flow)
                  && (4'(window[age].count - head.tag) < 4'(WRITEBACK_WINDOW))) begin
                restored = window[age].crc;
                hit = 1'b1;
              end
            end
            live_crc <= restored;
            segment_starts <= segment_starts + 1;
            if (hit) begin
              forwarded <= forwarded + 1;
            end
            if (open[head.flow] && (restored != truth[head.flow])) begin
              mismatches <= mismatches + 1;
              $display("parser_sink_stub: segment start of flow %0d restored %h, last CRC was %h (tag %0d, count %0d)",
                       head.flow, restored, truth[head.flow], head.tag, wb_count);
            end
          end
          JOB_SEGMENT_END: begin
            wb_valid <= 1'b1;
            wb_flow <= head.flow;
            wb_crc <= live_crc;
            for (int age = WRITEBACK_WINDOW - 1; age > 0; age--) begin
              window[age] <= window[age-1];
            end
            window[0] <= '{flow: head.flow, crc: live_crc, count: wb_count, used: 1'b1};
            wb_count <= wb_count + 4'd1;
            segment_ends <= segment_ends + 1;
          end
          default: begin
          end
        endcase
      end
      room <= (queue.size() < 16);
    end
  end

endmodule
