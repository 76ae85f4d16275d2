// Allocation order of the quarantine descriptors. For every pair of descriptors
// one flop says which of the two was allocated first, and one says whether they
// belong to the same flow. Both are rewritten for every pair of a descriptor
// when it is allocated, so a pair is right whenever both of its descriptors are
// live. From them come the oldest live descriptor, the oldest candidate and, for
// each descriptor, whether an older live descriptor of its own flow is held.
module quarantine_order #(
  parameter int COUNT = 16
) (
  input  logic             clk,

  input  logic             allocate,
  input  logic [COUNT-1:0] allocate_select,
  input  logic [COUNT-1:0] allocate_same_flow,

  input  logic [COUNT-1:0] live,
  input  logic [COUNT-1:0] candidate,

  output logic [COUNT-1:0] ahead,
  output logic [COUNT-1:0] oldest,
  output logic [COUNT-1:0] pick
);

  localparam int PAIRS = COUNT * (COUNT - 1) / 2;

  // Pair (low, high), low < high, in a flat vector
  function automatic int pair(input int low, input int high);
    return low * (2 * COUNT - low - 1) / 2 + (high - low - 1);
  endfunction

  // earlier: low was allocated before high
  logic [PAIRS-1:0] earlier;
  logic [PAIRS-1:0] same_flow;

  // older_than[d][i]: descriptor i was allocated before descriptor d
  logic [COUNT-1:0][COUNT-1:0] older_than;
  logic [COUNT-1:0][COUNT-1:0] same_as;

  // Pair update at an allocation
  always_ff @(posedge clk) begin
    for (int low = 0; low < COUNT; low++) begin
      for (int high = low + 1; high < COUNT; high++) begin
        if (allocate && allocate_select[high]) begin
          earlier[pair(low, high)] <= 1'b1;
          same_flow[pair(low, high)] <= allocate_same_flow[low];
        end else if (allocate && allocate_select[low]) begin
          earlier[pair(low, high)] <= 1'b0;
          same_flow[pair(low, high)] <= allocate_same_flow[high];
        end
      end
    end
  end

  // Both views of each pair
  always_comb begin
    older_than = '0;
    same_as = '0;
    for (int low = 0; low < COUNT; low++) begin
      for (int high = low + 1; high < COUNT; high++) begin
        older_than[high][low] = earlier[pair(low, high)];
        older_than[low][high] = !earlier[pair(low, high)];
        same_as[high][low] = same_flow[pair(low, high)];
        same_as[low][high] = same_flow[pair(low, high)];
      end
    end
  end

  // Results per descriptor
  always_comb begin
    for (int index = 0; index < COUNT; index++) begin
      ahead[index] = |(live & older_than[index] & same_as[index]);
      oldest[index] = live[index] && !(|(live & older_than[index]));
      pick[index] = candidate[index] && !(|(candidate & older_than[index]));
    end
  end

endmodule
