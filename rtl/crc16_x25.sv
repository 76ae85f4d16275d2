// CRC-16 of ITU-T X.25 over a fixed number of bytes, first byte in the top bits
//
// The CRC is linear in its data, so each result bit is the parity of a fixed set of
// data bits, inverted where the CRC of all-zero data has a 1. The sets are worked out
// at elaboration by running the bit-serial form, so each bit is one flat parity tree.
module crc16_x25 #(
  parameter int BYTES = 6
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  localparam int WIDTH = 8 * BYTES;

  // Reflected form: each byte enters bit 0 first, polynomial 0x1021 reversed
  function automatic logic [15:0] serial(input logic [WIDTH-1:0] value, input logic [15:0] start);
    logic [15:0] state;
    state = start;
    for (int index = 0; index < BYTES; index++) begin
      state = state ^ {8'h00, value[8*(BYTES-1-index) +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = state[0] ? ((state >> 1) ^ 16'h8408) : (state >> 1);
      end
    end
    return state;
  endfunction

  function automatic logic [WIDTH-1:0] taps(input int result_bit);
    logic [WIDTH-1:0] mask;
    logic [15:0]      column;
    for (int data_bit = 0; data_bit < WIDTH; data_bit++) begin
      column = serial(WIDTH'(1) << data_bit, 16'h0000);
      mask[data_bit] = column[result_bit];
    end
    return mask;
  endfunction

  localparam logic [15:0] ZERO_CRC = ~serial('0, 16'hffff);

  for (genvar result_bit = 0; result_bit < 16; result_bit++) begin : g_bit
    localparam logic [WIDTH-1:0] TAPS = taps(result_bit);
    assign crc[result_bit] = ZERO_CRC[result_bit] ^ (^(data & TAPS));
  end

endmodule
