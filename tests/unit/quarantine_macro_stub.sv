// Strict stand-in for the 512x64 SRAM macro in the quarantine bench: it stores
// as the kit's model does, but its read data is valid only in the cycle before
// the second edge after the read and is garbage at every other time, so a
// capture at any other edge reads garbage
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_value;
  logic [63:0] garbage;
  int          edges_since_read = 2;

  always @(posedge A_CLK) begin
    garbage <= {$urandom(), $urandom()};
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      edges_since_read <= 2;
    end else if (A_MEN && A_REN) begin
      read_value <= memory[A_ADDR];
      edges_since_read <= 0;
    end else if (edges_since_read < 2) begin
      edges_since_read <= edges_since_read + 1;
    end else begin
      edges_since_read <= 2;
    end
  end

  assign A_DOUT = (edges_since_read == 1) ? read_value : garbage;

  // BIST and delay pins are tied off by the wrapper
  logic unused;
  assign unused = &{A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
                    A_BIST_BM};

endmodule
