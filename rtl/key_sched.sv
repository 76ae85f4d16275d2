// Shared AES-128 key schedule unit, two expansion steps a cycle
//
// A forward request turns a loaded cipher key into round key 10, and a backward
// request recovers round key 0 from round key 10, in five cycles either way. The
// last backward answer is kept in a one-entry cache under its {SAID, parity} tag,
// which answers a matching backward request in one cycle, and a key load to that
// tag clears it.
module key_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_forward,
  input  logic [127:0] req_key,
  input  logic [7:0]   req_tag,
  output logic         res_valid,
  output logic         res_forward,
  output logic [7:0]   res_tag,
  output logic [127:0] res_key,
  input  logic         invalidate,
  input  logic [7:0]   invalidate_tag
);

  // Round constants, FIPS 197 Section 5.2
  function automatic logic [7:0] round_constant(input logic [3:0] index);
    case (index)
      4'd1: round_constant = 8'h01;
      4'd2: round_constant = 8'h02;
      4'd3: round_constant = 8'h04;
      4'd4: round_constant = 8'h08;
      4'd5: round_constant = 8'h10;
      4'd6: round_constant = 8'h20;
      4'd7: round_constant = 8'h40;
      4'd8: round_constant = 8'h80;
      4'd9: round_constant = 8'h1b;
      4'd10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  endfunction

  logic         ready;
  logic         busy;
  logic         forward;
  logic [7:0]   tag;
  logic [2:0]   step;
  logic         fill_allowed;
  logic         accept;
  logic         hit;
  logic         done;
  logic         fill;
  logic         tag_invalidated;

  logic [3:0]   first_index;
  logic [3:0]   second_index;
  logic [127:0] middle_key;
  logic [127:0] stepped_key;

  logic         key_clk;
  logic         cache_clk;
  logic [127:0] key;
  logic         cache_valid;
  logic [7:0]   cache_tag;
  logic [127:0] cache_key;

  // Handshake and cache lookup. Ready is a flop of its own, so that it is low in reset.
  assign req_ready = ready;
  assign accept = req_valid && ready;
  assign hit = busy && (step == 3'd0) && !forward && cache_valid && (cache_tag == tag);
  assign done = hit || (busy && (step == 3'd4));
  assign tag_invalidated = invalidate && (invalidate_tag == tag);

  // A key load to the tag of a backward request in flight makes its answer stale.
  // It is still returned to the requester, which asked with the old key, but it
  // must not enter the cache. Forward requests start with fill_allowed low.
  assign fill = busy && (step == 3'd4) && fill_allowed && !tag_invalidated;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      forward <= 1'b0;
      tag <= 8'd0;
      step <= 3'd0;
      fill_allowed <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      ready <= !accept && (!busy || done);
      res_valid <= done;
      if (accept) begin
        busy <= 1'b1;
        forward <= req_forward;
        tag <= req_tag;
        step <= 3'd0;
        fill_allowed <= !req_forward && !(invalidate && (invalidate_tag == req_tag));
      end else if (busy) begin
        step <= step + 3'd1;
        if (done) begin
          busy <= 1'b0;
        end
        if (tag_invalidated) begin
          fill_allowed <= 1'b0;
        end
      end
    end
  end

  // Two key steps
  assign first_index = forward ? {step, 1'b0} + 4'd1 : 4'd10 - {step, 1'b0};
  assign second_index = forward ? {step, 1'b0} + 4'd2 : 4'd9 - {step, 1'b0};

  aes_key_step u_first_step (
    .key_in  (key),
    .forward (forward),
    .rcon    (round_constant(first_index)),
    .key_out (middle_key)
  );

  aes_key_step u_second_step (
    .key_in  (middle_key),
    .forward (forward),
    .rcon    (round_constant(second_index)),
    .key_out (stepped_key)
  );

  // Key register
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept || busy),
    .test_enable (scan_mode),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= 128'd0;
    end else if (accept) begin
      key <= req_key;
    end else if (hit) begin
      key <= cache_key;
    end else begin
      key <= stepped_key;
    end
  end

  // Cache
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_tag <= 8'd0;
    end else if (fill) begin
      cache_valid <= 1'b1;
      cache_tag <= tag;
    end else if (invalidate && (invalidate_tag == cache_tag)) begin
      cache_valid <= 1'b0;
    end
  end

  clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_mode),
    .gated_clk   (cache_clk)
  );

  always_ff @(posedge cache_clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_key <= 128'd0;
    end else begin
      cache_key <= stepped_key;
    end
  end

  assign res_forward = forward;
  assign res_tag = tag;
  assign res_key = key;

endmodule
