// Behavioural context store for the parser's unit testbench
module parser_context_stub
  import sailor_pkg::*;
#(
  parameter int SWEEP_CYCLES = 256
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       req_valid,
  output logic       req_ready,
  input  logic       req_write,
  input  logic [8:0] req_flow,
  input  context_t   req_data,
  input  context_t   req_mask,
  output logic       rsp_valid,
  output context_t   rsp_data,
  output logic       sweep_busy,

  input  logic       wb_valid,
  input  logic [8:0] wb_flow,
  input  logic [31:0] wb_crc,

  input  int         ready_percent
);

  context_t  words [FLOWS];
  int        sweep_count;
  logic      ready_draw;
  logic      read_stage;
  logic      read_flow_valid;
  logic [8:0] read_flow;
  int        reads;
  int        writes;
  int        bank_conflicts;

  // Ready: low during the sweep, when egress writes the same bank, and at random
  always_ff @(posedge clk) begin
    ready_draw <= ($urandom_range(99) < ready_percent);
  end

  assign req_ready = !sweep_busy && ready_draw && !(wb_valid && (wb_flow[0] == req_flow[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= SWEEP_CYCLES;
      sweep_busy <= 1'b1;
      read_stage <= 1'b0;
      rsp_valid <= 1'b0;
      reads <= 0;
      writes <= 0;
      bank_conflicts <= 0;
    end else begin
      if (sweep_count > 0) begin
        words[2*(SWEEP_CYCLES-sweep_count)] <= '0;
        words[2*(SWEEP_CYCLES-sweep_count)+1] <= '0;
        sweep_count <= sweep_count - 1;
      end
      sweep_busy <= (sweep_count > 1);

      // A read accepted at one edge is at the macro pins after the next and
      // handed over in the cycle after that
      read_stage <= req_valid && req_ready && !req_write;
      rsp_valid <= read_stage;
      if (read_stage) begin
        rsp_data <= words[read_flow];
      end

      if (req_valid && req_ready) begin
        if (req_write) begin
          words[req_flow] <= (words[req_flow] & ~req_mask) | (req_data & req_mask);
          writes <= writes + 1;
        end else begin
          read_flow <= req_flow;
          reads <= reads + 1;
        end
      end
      if (wb_valid) begin
        words[wb_flow].crc <= wb_crc;
      end
      if (req_valid && wb_valid && (wb_flow[0] == req_flow[0])) begin
        bank_conflicts <= bank_conflicts + 1;
      end
    end
  end

  // An egress write-back and a parser write of the same word in one cycle would
  // need both masks; the bank rule keeps them apart
  always_ff @(posedge clk) begin
    if (rst_n && req_valid && req_ready && wb_valid && (wb_flow == req_flow)) begin
      $error("parser_context_stub: parser and egress access flow %0d in one cycle", req_flow);
    end
  end

endmodule
