// Ingress FIFO: 16 beats from the ingress clock into the core clock
//
// Beats sit in flip-flops written on ing_clk, and Gray pointers cross through
// two-flop synchronizers, so a beat is visible from the second clk edge after
// its write. Either reset clears the FIFO as one unit by a handshake. The
// resetting side stops and raises a request, and the other side stops, clears
// its pointer and its copy of the far pointer and answers. Only on that answer
// does the resetting side clear its own pointer, so a pointer jumps only while
// the far side has stopped.
module ing_fifo
  import sailor_pkg::*;
(
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_first,
  input  logic        ing_last,
  input  logic [3:0]  ing_bytes,
  input  logic [3:0]  ing_channel,
  input  logic [8:0]  ing_flow,
  input  logic        ing_cfg,

  output logic        head_valid,
  output beat_t       head,
  input  logic        pop,
  output logic        cut
);

  localparam int DEPTH = 16;

  // Write side
  logic       write_request;
  logic       write_answer;
  logic       read_request_seen;
  logic       read_answer_seen;
  logic       write_clear;
  logic       write_run;
  logic [4:0] write_binary;
  logic [4:0] write_next;
  logic [3:0] write_gray_low;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic       full;
  logic       push;
  beat_t      beat;
  beat_t      storage [DEPTH];

  // Read side
  logic       read_request;
  logic       read_answer;
  logic       write_request_seen;
  logic       write_answer_seen;
  logic       read_clear;
  logic       read_run;
  logic [4:0] read_binary;
  logic [4:0] read_next;
  logic [3:0] read_gray_low;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic       take;

  // Reset handshake, write side. The request is set by the reset of this side
  // and held until the read side has answered, so the clear is done even
  // where the reset ends first.
  always_ff @(posedge ing_clk or negedge ing_rst_n) begin
    if (!ing_rst_n) begin
      write_request <= 1'b1;
    end else if (read_answer_seen) begin
      write_request <= 1'b0;
    end
  end

  // The answer and the synchronizers take no reset, because a reset of this
  // side must not hide the far side's request or answer. They settle within
  // three edges of power-up, well inside the minimum reset.
  always_ff @(posedge ing_clk) begin
    write_answer <= read_request_seen;
  end

  sync_2ff u_read_request_sync (
    .clk   (ing_clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (read_request),
    .q     (read_request_seen)
  );

  sync_2ff u_read_answer_sync (
    .clk   (ing_clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (read_answer),
    .q     (read_answer_seen)
  );

  // A reset that comes while the answer to the last request is still seen
  // clears at once. That is safe because the pointer is already zero, and the
  // minimum reset keeps the request up until the read side answers it again.
  assign write_clear = read_request_seen || (write_request && read_answer_seen);
  assign write_run = !write_request && !read_answer_seen && !read_request_seen;

  // Write pointer and its copy of the read pointer
  sync_2ff #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (ing_clk),
    .rst_n (1'b1),
    .clear (write_clear),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign ing_ready = write_run && !full;
  assign push = ing_valid && ing_ready;

  // The top bit of a Gray count is the top bit of the binary count, so only
  // the lower four bits have flops of their own.
  assign write_next = write_binary + 5'd1;
  assign write_gray = {write_binary[4], write_gray_low};

  always_ff @(posedge ing_clk) begin
    if (write_clear) begin
      write_binary <= 5'd0;
      write_gray_low <= 4'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray_low <= write_next[4:1] ^ write_next[3:0];
    end
  end

  // Storage
  assign beat.data = ing_data;
  assign beat.first = ing_first;
  assign beat.last = ing_last;
  assign beat.bytes = ing_bytes;
  assign beat.channel = ing_channel;
  assign beat.flow = ing_flow;
  assign beat.cfg = ing_cfg;

  // The free slot at the write pointer takes the inputs at every edge and
  // joins the FIFO only when the pointer moves past it. That keeps ing_valid
  // off the enables of the storage flops.
  always_ff @(posedge ing_clk) begin
    if (!full) begin
      storage[write_binary[3:0]] <= beat;
    end
  end

  // Reset handshake, read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b1;
    end else if (write_answer_seen) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_answer <= write_request_seen;
  end

  sync_2ff u_write_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (write_request),
    .q     (write_request_seen)
  );

  sync_2ff u_write_answer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (write_answer),
    .q     (write_answer_seen)
  );

  assign read_clear = write_request_seen || (read_request && write_answer_seen);
  assign read_run = !read_request && !write_answer_seen && !write_request_seen;

  // Read pointer and its copy of the write pointer
  sync_2ff #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (read_clear),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign head_valid = read_run && (read_gray != write_gray_seen);
  assign head = storage[read_binary[3:0]];
  assign take = pop && head_valid;

  assign read_next = read_binary + 5'd1;
  assign read_gray = {read_binary[4], read_gray_low};

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_binary <= 5'd0;
      read_gray_low <= 4'd0;
    end else if (take) begin
      read_binary <= read_next;
      read_gray_low <= read_next[4:1] ^ read_next[3:0];
    end
  end

  // Cut, once for each clear that an ingress reset starts. The core reset holds
  // it low, so a clear by both resets gives none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else begin
      cut <= write_request_seen && !read_answer;
    end
  end

endmodule
