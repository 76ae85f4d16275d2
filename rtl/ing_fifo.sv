// Ingress FIFO: 16 beats from the ingress clock into the core clock
//
// Beats sit in flip-flops written on ing_clk, and Gray pointers cross through
// two-flop synchronizers, so a beat is visible from the second clk edge after
// its write. Either reset clears the FIFO as one unit by a handshake. The
// resetting side stops and raises a request, and the other side stops, clears
// its pointer and its copy of the far pointer and answers. Only on that answer
// does the resetting side clear its own pointer, so a pointer jumps only while
// the far side has stopped. An ingress clear waits while the parser finishes a
// beat that it has begun, tells the core whether the dropped beats ended the
// parser's burst, and first shows at the head the first beat of a burst that
// the reset cut at the pins before the parser reached it.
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
  input  logic        hold_head,
  output logic        cut,
  output logic        cut_ended,
  output logic        cut_waiting
);

  localparam int DEPTH = 16;

  // Write side
  logic       write_request;
  logic       write_answer;
  logic       read_request_seen;
  logic       read_answer_seen;
  logic       write_clear;
  logic       write_run;
  logic [4:0] write_gray;
  logic [4:0] write_binary;
  logic [4:0] write_next;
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
  logic       keeping;
  logic       ingress_clear;
  logic       cut_start;
  logic       cut_given;
  logic [4:0] first_distance;
  logic [4:0] first_pointer;
  logic [4:0] write_seen_binary;
  logic [4:0] held;
  logic       held_end;
  logic       held_open;
  logic [15:0] first_order;
  logic [15:0] last_order;
  logic [15:0] cfg_order;
  logic [15:0] held_marks;
  logic       drop_checked;
  logic       drop_end;
  logic       drop_open;
  logic [4:0] drop_distance;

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

  // The write pointer is held only as a Gray count, and the slot index comes
  // from it. An ingress reset inside the setup window of a pushing edge then
  // leaves the one changing bit at its old or its new value, so the index is
  // never a mix of the two.
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_binary[bit_index] = ^(write_gray >> bit_index);
    end
  end

  assign write_next = write_binary + 5'd1;

  always_ff @(posedge ing_clk) begin
    if (write_clear) begin
      write_gray <= 5'd0;
    end else if (push) begin
      write_gray <= write_next ^ (write_next >> 1);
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
    read_answer <= ingress_clear;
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

  // An ingress clear waits while the parser holds a beat of which it has used
  // some bytes, and that beat stays at the head until it is popped, because
  // frames taken from the FIFO are finished. It then takes a cycle to look at
  // the beats it drops, and waits while the first beat of a burst cut at the
  // pins stands at the head, until the parser has popped it. The write side
  // stays stopped meanwhile, since it clears only on the answer.
  assign keeping = write_request_seen && !read_request && !read_answer
                && (hold_head || cut_waiting || (!cut_given && !(cut_start && !drop_open)));
  assign ingress_clear = write_request_seen && !keeping;
  assign read_clear = ingress_clear || (read_request && write_answer_seen);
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

  assign head_valid = (read_run || (keeping && (hold_head || cut_waiting))) && (read_gray != write_gray_seen);
  assign head = storage[read_binary[3:0]];
  assign take = pop && head_valid;

  assign read_next = read_binary + 5'd1;
  assign read_gray = {read_binary[4], read_gray_low};

  // The read pointer jumps to a cut burst's first beat only while the write
  // side is stopped, as it does at a clear
  assign first_pointer = read_binary + drop_distance;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_binary <= 5'd0;
      read_gray_low <= 4'd0;
    end else if (cut_start && drop_open) begin
      read_binary <= first_pointer;
      read_gray_low <= first_pointer[4:1] ^ first_pointer[3:0];
    end else if (take) begin
      read_binary <= read_next;
      read_gray_low <= read_next[4:1] ^ read_next[3:0];
    end
  end

  // Beats that an ingress clear drops, from the read pointer to the
  // synchronized write pointer, in order. Their end bits tell whether the head
  // burst had ended at the pins: by its last beat, or by the first beat of a
  // later burst. Where the youngest of them with an end bit is the first beat
  // of a data burst, and not its last, that burst was cut at the pins before
  // the parser reached it. The findings are registered and acted on a cycle
  // later, while the dropped beats stand still.
  always_comb begin
    logic [15:0] first_bits;
    logic [15:0] last_bits;
    logic [15:0] cfg_bits;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_seen_binary[bit_index] = ^(write_gray_seen >> bit_index);
    end
    held = write_seen_binary - read_binary;
    for (int index = 0; index < DEPTH; index++) begin
      first_bits[index] = storage[index].first;
      last_bits[index] = storage[index].last;
      cfg_bits[index] = storage[index].cfg;
    end
    first_order = 16'({first_bits, first_bits} >> read_binary[3:0]);
    last_order = 16'({last_bits, last_bits} >> read_binary[3:0]);
    cfg_order = 16'({cfg_bits, cfg_bits} >> read_binary[3:0]);
    for (int distance = 0; distance < DEPTH; distance++) begin
      held_marks[distance] = (first_order[distance] || last_order[distance]) && (5'(distance) < held);
    end
    held_end = |held_marks;
    held_open = 1'b0;
    first_distance = '0;
    for (int distance = 0; distance < DEPTH; distance++) begin
      if (held_marks[distance]) begin
        held_open = first_order[distance] && !last_order[distance] && !cfg_order[distance];
        first_distance = 5'(distance);
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_end <= held_end;
    drop_open <= held_open;
    drop_distance <= first_distance;
  end

  // Cut, once for each clear that an ingress reset starts. Where a burst cut at
  // the pins lies among the dropped beats, its first beat stands at the head
  // (cut_waiting) until the parser pops it, and the parser takes it as a
  // segment of its own. The core reset holds the cut low, so a clear by both
  // resets gives none, and so does the core's own request, which outlasts its
  // reset by a cycle and leaves the pointers of no use.
  assign cut_start = drop_checked && write_request_seen && !read_request && !read_answer && !hold_head && !cut_given;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
      cut_ended <= 1'b0;
      cut_waiting <= 1'b0;
      cut_given <= 1'b0;
      drop_checked <= 1'b0;
    end else begin
      drop_checked <= write_request_seen && !read_request && !read_answer && !hold_head && !cut_given;
      cut <= cut_start;
      cut_ended <= cut_start && drop_end;
      if (cut_start && drop_open) begin
        cut_waiting <= 1'b1;
      end else if (take) begin
        cut_waiting <= 1'b0;
      end
      if (!write_request_seen) begin
        cut_given <= 1'b0;
      end else if (cut_start) begin
        cut_given <= 1'b1;
      end
    end
  end

endmodule
