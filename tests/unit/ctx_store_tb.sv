`timescale 1ns / 1ps
// Unit testbench of the context store: sweep, masked reads and writes, CRC write-back priority
module ctx_store_tb;
  import sailor_pkg::*;

  localparam time PERIOD = 8ns;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RANDOM_CYCLES = 12000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [8:0]  req_flow = '0;
  context_t    req_data = '0;
  context_t    req_mask = '0;
  logic        rsp_valid;
  context_t    rsp_data;
  logic        sweep_busy;
  logic        wb_valid = 1'b0;
  logic [8:0]  wb_flow = '0;
  logic [31:0] wb_crc = '0;

  ctx_store dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_flow   (req_flow),
    .req_data   (req_data),
    .req_mask   (req_mask),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .sweep_busy (sweep_busy),
    .wb_valid   (wb_valid),
    .wb_flow    (wb_flow),
    .wb_crc     (wb_crc)
  );

  always #(PERIOD / 2) clk = ~clk;

  // The floorplan finds the macros by these paths; a missing one fails to compile
  wire [9:0][63:0] macro_outputs = {
    dut.u_bank1_ram4.u_macro.A_DOUT, dut.u_bank1_ram3.u_macro.A_DOUT, dut.u_bank1_ram2.u_macro.A_DOUT,
    dut.u_bank1_ram1.u_macro.A_DOUT, dut.u_bank1_ram0.u_macro.A_DOUT, dut.u_bank0_ram4.u_macro.A_DOUT,
    dut.u_bank0_ram3.u_macro.A_DOUT, dut.u_bank0_ram2.u_macro.A_DOUT, dut.u_bank0_ram1.u_macro.A_DOUT,
    dut.u_bank0_ram0.u_macro.A_DOUT
  };

  // Reference model of the store, updated at each edge from the values before it
  logic [319:0] model [512];
  bit           model_sweep = 1'b1;
  int           model_sweep_address = 0;
  bit [1:0]     response_due = '0;
  logic [319:0] response_data [2];

  int errors = 0;
  int cycle = 0;
  int reads = 0;
  int writes = 0;
  int writebacks = 0;
  int refused = 0;
  int parallel = 0;
  int sweep_length = 0;
  bit accepted = 1'b0;

  function automatic void fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  always @(posedge clk) begin
    bit expected_ready;
    cycle <= cycle + 1;
    accepted = 1'b0;
    if (!rst_n) begin
      if (sweep_busy !== 1'b1) begin
        fail("sweep_busy low in reset");
      end
      if (rsp_valid !== 1'b0) begin
        fail("rsp_valid high in reset");
      end
      model_sweep = 1'b1;
      model_sweep_address = 0;
      response_due = '0;
    end else begin
      expected_ready = !model_sweep && !(wb_valid && (wb_flow[0] == req_flow[0]));
      if ($isunknown({req_ready, rsp_valid, sweep_busy})) begin
        fail("unknown value on a control output");
      end
      if (sweep_busy !== model_sweep) begin
        fail($sformatf("sweep_busy %b, expected %b", sweep_busy, model_sweep));
      end
      if (req_ready !== expected_ready) begin
        fail($sformatf("req_ready %b, expected %b", req_ready, expected_ready));
      end
      if (rsp_valid !== response_due[1]) begin
        fail($sformatf("rsp_valid %b, expected %b", rsp_valid, response_due[1]));
      end else if (rsp_valid && (rsp_data !== response_data[1])) begin
        fail($sformatf("rsp_data %h, expected %h", rsp_data, response_data[1]));
      end
      response_due[1] = response_due[0];
      response_data[1] = response_data[0];
      response_due[0] = 1'b0;

      if (model_sweep) begin
        sweep_length++;
        model[{model_sweep_address[7:0], 1'b0}] = '0;
        model[{model_sweep_address[7:0], 1'b1}] = '0;
        model_sweep_address++;
        if (model_sweep_address == 256) begin
          model_sweep = 1'b0;
        end
      end else begin
        if (wb_valid) begin
          model[wb_flow][63:32] = wb_crc;
          writebacks++;
          if (req_valid && (wb_flow[0] == req_flow[0])) begin
            refused++;
          end
          if (req_valid && (wb_flow[0] != req_flow[0])) begin
            parallel++;
          end
        end
        if (req_valid && expected_ready) begin
          accepted = 1'b1;
          if (req_write) begin
            model[req_flow] = (model[req_flow] & ~req_mask) | (req_data & req_mask);
            writes++;
          end else begin
            response_due[0] = 1'b1;
            response_data[0] = model[req_flow];
            reads++;
          end
        end
      end
    end
  end

  // Stimulus, driven after the falling edge
  task automatic request(input bit write, input logic [8:0] flow, input logic [319:0] data,
                         input logic [319:0] mask);
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_flow = flow;
    req_data = data;
    req_mask = mask;
    @(posedge clk);
    while (!req_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  function automatic logic [319:0] random_word();
    logic [319:0] word;
    for (int part = 0; part < 10; part++) begin
      word[32 * part +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [319:0] random_mask();
    logic [319:0] mask;
    case ($urandom_range(3, 0))
      0: mask = '1;
      1: mask = random_word();
      2: mask = random_word() & random_word();
      default: begin
        mask = '0;
        for (int part = 0; part < 40; part++) begin
          mask[8 * part +: 8] = ($urandom_range(1, 0) == 1) ? 8'hff : 8'h00;
        end
      end
    endcase
    return mask;
  endfunction

  function automatic logic [8:0] random_flow();
    // A few flows on both banks, so that accesses meet
    return $urandom_range(3, 0) == 0 ? 9'($urandom_range(511, 0)) : 9'($urandom_range(7, 0));
  endfunction

  // The reset falls between edges, as from the reset synchronizer's flop
  task automatic reset_and_sweep();
    #1ns;
    rst_n = 1'b0;
    req_valid = 1'b0;
    wb_valid = 1'b0;
    sweep_length = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (model_sweep) begin
      @(negedge clk);
      // Requests during the sweep must be refused
      req_valid = 1'($urandom_range(1, 0));
      req_write = 1'($urandom_range(1, 0));
      req_flow = random_flow();
      req_data = random_word();
      req_mask = '1;
    end
    req_valid = 1'b0;
    if (sweep_length != 256) begin
      fail($sformatf("sweep took %0d cycles", sweep_length));
    end
  endtask

  // Every flow reads back as zero after a sweep
  task automatic read_all();
    for (int flow = 0; flow < 512; flow++) begin
      request(1'b0, 9'(flow), '0, '0);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int flow;
    reset_and_sweep();
    read_all();
    // Each of the ten macros has been read, so every output is known
    if ($isunknown(macro_outputs)) begin
      fail("a macro output is unknown after reading every flow");
    end

    // A write-back and a parser read of one flow meet: the write-back goes first
    for (int trial = 0; trial < 8; trial++) begin
      flow = $urandom_range(511, 0);
      request(1'b1, 9'(flow), random_word(), '1);
      @(negedge clk);
      wb_valid = 1'b1;
      wb_flow = 9'(flow);
      wb_crc = $urandom();
      req_valid = 1'b1;
      req_write = 1'b0;
      req_flow = 9'(flow);
      @(negedge clk);
      wb_valid = 1'b0;
      @(posedge clk);
      while (!req_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      req_valid = 1'b0;
      // The other bank is served in the same cycle
      wb_valid = 1'b1;
      wb_flow = 9'(flow);
      wb_crc = $urandom();
      req_valid = 1'b1;
      req_flow = 9'(flow ^ 1);
      @(negedge clk);
      wb_valid = 1'b0;
      req_valid = 1'b0;
      repeat (3) @(negedge clk);
    end

    // Random traffic
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      @(negedge clk);
      if (!req_valid || accepted) begin
        req_valid = ($urandom_range(99, 0) < 60);
        req_write = 1'($urandom_range(1, 0));
        req_flow = random_flow();
        req_data = random_word();
        req_mask = random_mask();
      end
      wb_valid = ($urandom_range(99, 0) < 25);
      wb_flow = random_flow();
      wb_crc = $urandom();
      if (step == RANDOM_CYCLES / 2) begin
        @(negedge clk);
        req_valid = 1'b0;
        wb_valid = 1'b0;
        reset_and_sweep();
        read_all();
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    wb_valid = 1'b0;
    repeat (4) @(negedge clk);

    $display("reads %0d, writes %0d, write-backs %0d, refused for a write-back %0d, served beside one %0d",
             reads, writes, writebacks, refused, parallel);
    if (reads < 1000 || writes < 1000 || writebacks < 1000 || refused < 100 || parallel < 100) begin
      fail("too few accesses of some kind");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
