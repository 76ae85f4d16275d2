`timescale 1ns/1ps

// Scan shift through every chain of a stitched sailor_bpi netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 16384;
  localparam int WINDOW = 128;
  localparam real HALF_PERIOD = 20.0;

  // Pins
  logic        clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ing_ready;
  wire         egr_valid;
  wire  [63:0] egr_data;
  wire         egr_first;
  wire         egr_last;
  wire  [3:0]  egr_bytes;
  wire  [1:0]  egr_kind;
  wire  [3:0]  egr_channel;
  wire  [8:0]  egr_flow;

  // Shift mode: both enables high, resets released, functional inputs quiet
  sailor_bpi dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ing_clk     (ing_clk),
    .ing_rst_n   (1'b1),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_data    (64'd0),
    .ing_first   (1'b0),
    .ing_last    (1'b0),
    .ing_bytes   (4'd0),
    .ing_channel (4'd0),
    .ing_flow    (9'd0),
    .ing_cfg     (1'b0),
    .egr_valid   (egr_valid),
    .egr_ready   (1'b0),
    .egr_data    (egr_data),
    .egr_first   (egr_first),
    .egr_last    (egr_last),
    .egr_bytes   (egr_bytes),
    .egr_kind    (egr_kind),
    .egr_channel (egr_channel),
    .egr_flow    (egr_flow),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chains as the flow stitched them
  int    planned_length [CHAINS];
  string planned_clock [CHAINS];
  int    listed_flops [CHAINS];

  task automatic read_plan(input string path);
    int    handle;
    int    line_number = 0;
    int    current = -1;
    int    chain;
    int    length;
    string clock;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot read %s", path);

    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "  ") begin
        if (current < 0)
          $fatal(1, "scan shift: %s line %0d lists a flop before any chain", path, line_number);
        listed_flops[current]++;
      end else if ($sscanf(line, "chain %d %s %d", chain, clock, length) == 3) begin
        if (chain != current + 1 || chain >= CHAINS)
          $fatal(1, "scan shift: %s line %0d names chain %0d after chain %0d", path, line_number, chain, current);
        current = chain;
        planned_length[chain] = length;
        planned_clock[chain] = clock;
      end else if (line != "\n") begin
        $fatal(1, "scan shift: %s line %0d cannot be parsed: %s", path, line_number, line);
      end
    end
    $fclose(handle);

    if (current != CHAINS - 1)
      $fatal(1, "scan shift: %s lists %0d chains, the design has %0d", path, current + 1, CHAINS);
    for (int c = 0; c < CHAINS; c++)
      if (listed_flops[c] != planned_length[c])
        $fatal(1, "scan shift: %s gives chain %0d a length of %0d but lists %0d flops",
               path, c, planned_length[c], listed_flops[c]);
  endtask

  // Shift a pseudo-random stream into every chain. Each scan_out is sampled
  // in the low phase before an edge, beside the scan_in bit for that edge, so
  // a chain of n flops returns bit t of its stream as bit t + n.
  bit sent [CHAINS][HISTORY];
  bit received [CHAINS][HISTORY];

  task automatic shift(input bit core_clock, input bit ingress_clock, input int cycles, input int run);
    bit [31:0] state [CHAINS];

    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h9E37_79B9 ^ (32'(run) << 8) ^ 32'(c);

    for (int t = 0; t < cycles; t++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        received[c][t] = scan_out[c];
        sent[c][t] = state[c][31];
        scan_in[c] = state[c][31];
      end
      #(HALF_PERIOD - 1.0);
      clk = core_clock;
      ing_clk = ingress_clock;
      #(HALF_PERIOD);
      clk = 1'b0;
      ing_clk = 1'b0;
    end
  endtask

  // Smallest delay at which the output repeats the input over at least
  // WINDOW cycles, or -1
  function automatic int delay_of(input int c, input int cycles);
    for (int d = 0; d + WINDOW <= cycles; d++) begin
      int t = d;
      while (t < cycles && received[c][t] == sent[c][t - d])
        t++;
      if (t == cycles)
        return d;
    end
    return -1;
  endfunction

  initial begin
    string plan_path;
    int    longest = 0;
    int    total = 0;
    int    cycles;
    int    both [CHAINS];
    int    core_only [CHAINS];
    int    ingress_only [CHAINS];
    int    faulty = 0;
    int    netlist_flops;
    int    shifted = 0;

    if (!$value$plusargs("chains=%s", plan_path))
      $fatal(1, "scan shift: no chain listing given (+chains=FILE)");
    if (!$value$plusargs("netlist_flops=%d", netlist_flops) || netlist_flops <= 0)
      $fatal(1, "scan shift: no count of the netlist's flops given (+netlist_flops=N)");
    read_plan(plan_path);
    for (int c = 0; c < CHAINS; c++) begin
      longest = planned_length[c] > longest ? planned_length[c] : longest;
      total += planned_length[c];
    end

    // Long enough to find a chain of twice the longest planned length
    cycles = 2 * longest + WINDOW;
    if (cycles > HISTORY)
      $fatal(1, "scan shift: %0d cycles needed, the testbench keeps %0d", cycles, HISTORY);

    // Both clocks, then each clock alone to tell which one moves a chain
    shift(1'b1, 1'b1, cycles, 1);
    for (int c = 0; c < CHAINS; c++)
      both[c] = delay_of(c, cycles);
    shift(1'b1, 1'b0, cycles, 2);
    for (int c = 0; c < CHAINS; c++)
      core_only[c] = delay_of(c, cycles);
    shift(1'b0, 1'b1, cycles, 3);
    for (int c = 0; c < CHAINS; c++)
      ingress_only[c] = delay_of(c, cycles);

    $display("scan shift: %0d chains of %0d flops listed, %0d cycles of %.0f ns in each of three runs",
             CHAINS, total, cycles, 2.0 * HALF_PERIOD);
    $display("%-6s %-7s %-8s %-12s %s", "chain", "length", "clock", "planned", "result");
    for (int c = 0; c < CHAINS; c++) begin
      string clock;
      string length;
      string result;

      result = "";
      if (core_only[c] >= 0 && ingress_only[c] < 0)
        clock = "clk";
      else if (ingress_only[c] >= 0 && core_only[c] < 0)
        clock = "ing_clk";
      else if (core_only[c] >= 0 && ingress_only[c] >= 0)
        clock = "none";
      else if (both[c] >= 0)
        clock = "mixed";
      else
        clock = "-";
      length = both[c] >= 0 ? $sformatf("%0d", both[c]) : "-";

      if (both[c] < 0)
        result = $sformatf("broken: no copy of the input within %0d cycles", cycles - WINDOW);
      else if (both[c] != planned_length[c])
        result = $sformatf("length %0d, planned %0d", both[c], planned_length[c]);
      else if (clock == "mixed")
        result = "shifts only with both clocks: mixes clk and ing_clk";
      else if (clock != planned_clock[c])
        result = $sformatf("clocked by %s, planned %s", clock, planned_clock[c]);
      else if ((clock == "clk" && core_only[c] != both[c]) || (clock == "ing_clk" && ingress_only[c] != both[c]))
        result = "length differs with one clock";

      if (result != "")
        faulty++;
      if (both[c] > 0)
        shifted += both[c];
      $display("%-6d %-7s %-8s %-12s %s", c, length, clock, $sformatf("%0d %s", planned_length[c], planned_clock[c]),
               result == "" ? "ok" : result);
    end

    $display("scan shift: %0d flops shifted through the chains, %0d flops in the netlist", shifted, netlist_flops);
    if (faulty > 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains faulty", faulty, CHAINS);
    if (shifted != netlist_flops)
      $fatal(1, "scan shift: FAIL, %0d flops of the netlist are on no chain", netlist_flops - shifted);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
