// Behavioural quarantine for the parser's unit testbench: descriptors, slots and queries
//
// Descriptors stay live until the testbench releases them, so whether a flow holds
// PDUs and whether a request fits follow from the stream alone. The replayable query
// answers from a mask that the testbench sets.
module parser_quarantine_stub
  import sailor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0]        query_flow,
  output logic              flow_held,
  output logic              flow_replayable,
  input  logic              alloc_valid,
  output logic              alloc_ready,
  input  quarantine_alloc_t alloc,
  output logic              alloc_done,
  output logic              alloc_ok,
  output logic [3:0]        alloc_id,
  output logic [3:0]        alloc_generation,
  input  logic              write_valid,
  output logic              write_ready,
  input  quarantine_write_t write,
  output logic              write_staged,
  input  logic              abandon_valid,
  input  logic [8:0]        abandon_flow,
  input  logic              timeout_valid,
  input  logic [15:0]       timeout_value,

  input  logic [FLOWS-1:0]  replayable,
  input  logic [QUARANTINE_DESCRIPTORS-1:0] release_mask,
  input  int                ready_percent
);

  typedef struct {
    logic        live;
    logic [8:0]  flow;
    logic [3:0]  generation;
    int          slots;
    int          written;
    logic        complete;
    logic        aborted;
    logic [3:0]  code;
  } descriptor_t;

  descriptor_t descriptors [QUARANTINE_DESCRIPTORS];
  int          slots_used;
  int          pending;
  logic        answer_ok;
  logic [3:0]  answer_id;
  logic        ready_draw;
  int          stale_writes;
  int          orphan_writes;
  logic [15:0] timeout;

  function automatic int slot_count(input logic [10:0] length);
    int encrypted;
    encrypted = int'(length) - 12;
    slot_count = 1 + encrypted / 16 + ((encrypted % 16) != 0 ? 1 : 0);
  endfunction

  always_comb begin
    flow_held = 1'b0;
    for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
      if (descriptors[index].live && (descriptors[index].flow == query_flow)) begin
        flow_held = 1'b1;
      end
    end
  end

  assign flow_replayable = replayable[query_flow];

  always_ff @(posedge clk) begin
    ready_draw <= ($urandom_range(99) < ready_percent);
  end

  assign alloc_ready = (pending == 0);
  assign write_ready = ready_draw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
        descriptors[index].live <= 1'b0;
        descriptors[index].generation <= '0;
      end
      slots_used <= 0;
      pending <= 0;
      alloc_done <= 1'b0;
      stale_writes <= 0;
      orphan_writes <= 0;
      write_staged <= 1'b0;
      timeout <= 16'd1024;
    end else begin
      alloc_done <= 1'b0;

      // Allocation, answered two to four cycles later
      if (alloc_valid && alloc_ready) begin
        int free_index;
        free_index = -1;
        for (int index = QUARANTINE_DESCRIPTORS - 1; index >= 0; index--) begin
          if (!descriptors[index].live) begin
            free_index = index;
          end
        end
        answer_ok <= (free_index >= 0) && (slots_used + slot_count(alloc.length) <= QUARANTINE_SLOTS);
        answer_id <= 4'(free_index);
        pending <= $urandom_range(4, 2);
      end else if (pending > 1) begin
        pending <= pending - 1;
      end else if (pending == 1) begin
        pending <= 0;
        alloc_done <= 1'b1;
        alloc_ok <= answer_ok;
        alloc_id <= answer_id;
        alloc_generation <= descriptors[answer_id].generation + 4'd1;
        if (answer_ok) begin
          descriptors[answer_id].live <= 1'b1;
          descriptors[answer_id].flow <= alloc.flow;
          descriptors[answer_id].generation <= descriptors[answer_id].generation + 4'd1;
          descriptors[answer_id].slots <= slot_count(alloc.length);
          descriptors[answer_id].written <= 0;
          descriptors[answer_id].complete <= 1'b0;
          descriptors[answer_id].aborted <= 1'b0;
          slots_used <= slots_used + slot_count(alloc.length);
        end
      end

      // Slot writes, each staged for a cycle or, while write_ready is low, longer
      write_staged <= (write_valid && write_ready) || (write_staged && !write_ready);
      if (write_valid && write_ready) begin
        if (!descriptors[write.id].live) begin
          orphan_writes <= orphan_writes + 1;
        end else if ((descriptors[write.id].generation != write.generation)
                     || (descriptors[write.id].flow != write.flow) || descriptors[write.id].complete) begin
          stale_writes <= stale_writes + 1;
        end else if (write.abort) begin
          descriptors[write.id].complete <= 1'b1;
          descriptors[write.id].aborted <= 1'b1;
          descriptors[write.id].code <= write.abort_code;
        end else begin
          descriptors[write.id].written <= descriptors[write.id].written + 1;
          descriptors[write.id].complete <= write.last;
        end
      end

      // BIND closes the PDU of its flow still arriving
      if (abandon_valid) begin
        for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
          if (descriptors[index].live && !descriptors[index].complete
              && (descriptors[index].flow == abandon_flow)) begin
            descriptors[index].complete <= 1'b1;
            descriptors[index].aborted <= 1'b1;
            descriptors[index].code <= STATUS_OK;
          end
        end
      end

      if (timeout_valid) begin
        timeout <= timeout_value;
      end

      if (release_mask != '0) begin
        int kept;
        kept = 0;
        for (int index = 0; index < QUARANTINE_DESCRIPTORS; index++) begin
          if (release_mask[index]) begin
            descriptors[index].live <= 1'b0;
          end else if (descriptors[index].live) begin
            kept = kept + descriptors[index].slots;
          end
        end
        slots_used <= kept;
      end
    end
  end

endmodule
