// Quarantine timeout. Time counts in ticks of 256 core cycles, and each
// descriptor keeps the tick of its allocation. One descriptor a cycle is
// compared, in rotation, so that every expired flag is at most 19 cycles old
// against a tick of 256. A wait that reaches the top of the 16-bit count is
// marked saturated, so a later TIMEOUT command still sees the whole wait.
module quarantine_timer #(
  parameter int COUNT = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     timeout_valid,
  input  logic [15:0]              timeout_value,

  input  logic                     allocate,
  input  logic [$clog2(COUNT)-1:0] allocate_id,

  output logic [COUNT-1:0]         expired
);

  localparam logic [15:0] TIMEOUT_AFTER_RESET = 16'd1024;

  logic [15:0]                     timeout;
  logic [7:0]                      prescale;
  logic [15:0]                     now;
  logic [COUNT-1:0][15:0]          stamp;
  logic [COUNT-1:0]                saturated;
  logic [$clog2(COUNT)-1:0]        scan;
  logic                            select_valid;
  logic [$clog2(COUNT)-1:0]        select_id;
  logic [15:0]                     select_stamp;
  logic                            select_saturated;
  logic [8:0]                      wait_low;
  logic [7:0]                      wait_high;
  logic [7:0]                      wait_high_borrow;
  logic [15:0]                     wait_ticks;
  logic                            compare_valid;
  logic [$clog2(COUNT)-1:0]        compare_id;
  logic [15:0]                     compare_wait;
  logic                            compare_saturated;
  logic                            wait_full;
  logic                            scan_expired;

  // Timeout setting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_AFTER_RESET;
    end else if (timeout_valid) begin
      timeout <= timeout_value;
    end
  end

  // Ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      now <= '0;
    end else begin
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF) begin
        now <= now + 16'd1;
      end
    end
  end

  // Arrival stamps
  always_ff @(posedge clk) begin
    if (allocate) begin
      stamp[allocate_id] <= now;
    end
  end

  // Rotating comparison in three stages: the stamp of one descriptor, its
  // wait, then the compare. The stamp is taken at the tick in progress, so a
  // wait of more than the timeout in whole ticks is at least the timeout in
  // cycles. A step whose descriptor is allocated before its compare is
  // dropped, since it used the old stamp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
      select_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      scan <= scan + 1'b1;
      select_valid <= !(allocate && (allocate_id == scan));
      compare_valid <= select_valid && !(allocate && (allocate_id == select_id));
    end
  end

  always_ff @(posedge clk) begin
    select_id <= scan;
    select_stamp <= stamp[scan];
    select_saturated <= saturated[scan];
    compare_id <= select_id;
    compare_wait <= wait_ticks;
    compare_saturated <= select_saturated;
  end

  // The wait as two 8-bit halves, the upper one formed for both borrows
  assign wait_low = {1'b0, now[7:0]} + {1'b0, ~select_stamp[7:0]} + 9'd1;
  assign wait_high_borrow = now[15:8] + ~select_stamp[15:8];
  assign wait_high = now[15:8] + ~select_stamp[15:8] + 8'd1;
  assign wait_ticks = {wait_low[8] ? wait_high : wait_high_borrow, wait_low[7:0]};

  assign wait_full = compare_saturated || (compare_wait == 16'hFFFF);
  assign scan_expired = (timeout != 16'd0) && (wait_full || (compare_wait > timeout));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
      expired <= '0;
    end else begin
      if (compare_valid) begin
        saturated[compare_id] <= wait_full;
        expired[compare_id] <= scan_expired;
      end
      if (allocate) begin
        saturated[allocate_id] <= 1'b0;
        expired[allocate_id] <= 1'b0;
      end
    end
  end

endmodule
