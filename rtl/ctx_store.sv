// Flow context store: two banks of five 256x64 macros
//
// Flow bit 0 picks the bank and bits 8:1 the address, and macro i of a bank
// holds context bits [64i+63:64i]. The parser port reads or writes a whole word
// under a bit mask, and egress writes its CRC into macro 0 through the mask
// without waiting, so a parser request to that bank in the same cycle is
// refused. After reset the sweep writes zeros to every address of both banks,
// one address a cycle, and the parser port stays refused until it is done.
module ctx_store
  import sailor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [8:0]  req_flow,
  input  context_t    req_data,
  input  context_t    req_mask,
  output logic        rsp_valid,
  output context_t    rsp_data,
  output logic        sweep_busy,

  input  logic        wb_valid,
  input  logic [8:0]  wb_flow,
  input  logic [31:0] wb_crc
);

  localparam int MACROS = 5;

  // The CRC field within macro 0
  localparam logic [63:0] CRC_MASK = 64'hffff_ffff_0000_0000;

  logic [7:0]                sweep_address;
  logic                      parser_access;
  logic [1:0]                parser_here;
  logic [1:0]                writeback_here;
  logic [1:0][MACROS-1:0]    enable;
  logic [1:0][MACROS-1:0]    write;
  logic [1:0][MACROS-1:0][7:0]  address;
  logic [1:0][MACROS-1:0][63:0] write_data;
  logic [1:0][MACROS-1:0][63:0] write_mask;
  logic [1:0][MACROS-1:0][63:0] read_data;
  logic [1:0][MACROS-1:0][63:0] captured;
  logic                      read_pending;
  logic                      read_bank;
  logic                      rsp_bank;

  // Sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Parser port
  assign req_ready = !sweep_busy && !(wb_valid && (wb_flow[0] == req_flow[0]));
  assign parser_access = req_valid && req_ready;

  // Macro inputs: the sweep, then the CRC write-back on macro 0, then the parser
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      parser_here[bank] = parser_access && (req_flow[0] == bank[0]);
      writeback_here[bank] = wb_valid && (wb_flow[0] == bank[0]);
      for (int macro = 0; macro < MACROS; macro++) begin
        if (sweep_busy) begin
          enable[bank][macro] = 1'b1;
          write[bank][macro] = 1'b1;
          address[bank][macro] = sweep_address;
          write_data[bank][macro] = 64'd0;
          write_mask[bank][macro] = '1;
        end else if ((macro == 0) && writeback_here[bank]) begin
          enable[bank][macro] = 1'b1;
          write[bank][macro] = 1'b1;
          address[bank][macro] = wb_flow[8:1];
          write_data[bank][macro] = {wb_crc, 32'd0};
          write_mask[bank][macro] = CRC_MASK;
        end else begin
          enable[bank][macro] = parser_here[bank];
          write[bank][macro] = req_write;
          address[bank][macro] = req_flow[8:1];
          write_data[bank][macro] = req_data[64 * macro +: 64];
          write_mask[bank][macro] = req_mask[64 * macro +: 64];
        end
      end
    end
  end

  // Macros, placed by these instance names
  sram_256x64 u_bank0_ram0 (
    .clk        (clk),
    .enable     (enable[0][0]),
    .write      (write[0][0]),
    .address    (address[0][0]),
    .write_data (write_data[0][0]),
    .write_mask (write_mask[0][0]),
    .read_data  (read_data[0][0])
  );

  sram_256x64 u_bank0_ram1 (
    .clk        (clk),
    .enable     (enable[0][1]),
    .write      (write[0][1]),
    .address    (address[0][1]),
    .write_data (write_data[0][1]),
    .write_mask (write_mask[0][1]),
    .read_data  (read_data[0][1])
  );

  sram_256x64 u_bank0_ram2 (
    .clk        (clk),
    .enable     (enable[0][2]),
    .write      (write[0][2]),
    .address    (address[0][2]),
    .write_data (write_data[0][2]),
    .write_mask (write_mask[0][2]),
    .read_data  (read_data[0][2])
  );

  sram_256x64 u_bank0_ram3 (
    .clk        (clk),
    .enable     (enable[0][3]),
    .write      (write[0][3]),
    .address    (address[0][3]),
    .write_data (write_data[0][3]),
    .write_mask (write_mask[0][3]),
    .read_data  (read_data[0][3])
  );

  sram_256x64 u_bank0_ram4 (
    .clk        (clk),
    .enable     (enable[0][4]),
    .write      (write[0][4]),
    .address    (address[0][4]),
    .write_data (write_data[0][4]),
    .write_mask (write_mask[0][4]),
    .read_data  (read_data[0][4])
  );

  sram_256x64 u_bank1_ram0 (
    .clk        (clk),
    .enable     (enable[1][0]),
    .write      (write[1][0]),
    .address    (address[1][0]),
    .write_data (write_data[1][0]),
    .write_mask (write_mask[1][0]),
    .read_data  (read_data[1][0])
  );

  sram_256x64 u_bank1_ram1 (
    .clk        (clk),
    .enable     (enable[1][1]),
    .write      (write[1][1]),
    .address    (address[1][1]),
    .write_data (write_data[1][1]),
    .write_mask (write_mask[1][1]),
    .read_data  (read_data[1][1])
  );

  sram_256x64 u_bank1_ram2 (
    .clk        (clk),
    .enable     (enable[1][2]),
    .write      (write[1][2]),
    .address    (address[1][2]),
    .write_data (write_data[1][2]),
    .write_mask (write_mask[1][2]),
    .read_data  (read_data[1][2])
  );

  sram_256x64 u_bank1_ram3 (
    .clk        (clk),
    .enable     (enable[1][3]),
    .write      (write[1][3]),
    .address    (address[1][3]),
    .write_data (write_data[1][3]),
    .write_mask (write_mask[1][3]),
    .read_data  (read_data[1][3])
  );

  sram_256x64 u_bank1_ram4 (
    .clk        (clk),
    .enable     (enable[1][4]),
    .write      (write[1][4]),
    .address    (address[1][4]),
    .write_data (write_data[1][4]),
    .write_mask (write_mask[1][4]),
    .read_data  (read_data[1][4])
  );

  // Read capture. The flops at the macro pins load every cycle, because a
  // macro's output holds between reads, and this keeps the enable mux off the
  // 5.2 ns access path. A read accepted at edge t is in them from edge t+1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // Response, one cycle after the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_bank <= 1'b0;
    end else begin
      read_pending <= parser_access && !req_write;
      read_bank <= req_flow[0];
      rsp_valid <= read_pending;
      rsp_bank <= read_bank;
    end
  end

  // Zero outside the response cycle, so a macro that has not been read yet
  // shows no unknown bits to the parser
  assign rsp_data = rsp_valid ? captured[rsp_bank] : '0;

endmodule
