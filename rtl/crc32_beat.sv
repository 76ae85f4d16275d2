// CRC-32 of IEEE 802.3 over one egress beat, and the frame check after it
//
// The register runs reflected from 0xffffffff and is never inverted, so a
// frame followed by its own CRC leaves the residue 0xdebb20e3. A beat of 8 or 4
// bytes gives the exact next register, which is the one written back at a
// segment end. Any other length is the last beat of a residual, so only the
// check is needed: it goes through the 8-byte network with its zero padding,
// and is compared with the residue moved on by the same number of zero bytes.
module crc32_beat (
  input  logic [31:0] state,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [31:0] next_state,
  output logic        residue_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hedb88320;
  localparam logic [31:0] RESIDUE = 32'hdebb20e3;

  typedef logic [31:0][95:0] matrix_t;
  typedef logic [8:0][31:0] residues_t;

  // Bit-serial update, first byte in [63:56] and low bit first; used only to
  // build the constants below
  function automatic logic [31:0] serial(input logic [31:0] start, input logic [63:0] bytes,
                                         input int count_bytes);
    logic [31:0] value;
    logic feedback;
    value = start;
    for (int position = 0; position < 8 * count_bytes; position++) begin
      feedback = value[0] ^ bytes[56 - 8 * (position / 8) + (position % 8)];
      value = (value >> 1) ^ (feedback ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // Row i lists the bits of {state, data} whose sum gives next_state[i]
  function automatic matrix_t matrix(input int count_bytes);
    matrix_t result;
    logic [95:0] unit;
    logic [31:0] column;
    for (int position = 0; position < 96; position++) begin
      unit = 96'd1 << position;
      column = serial(unit[95:64], unit[63:0], count_bytes);
      for (int row = 0; row < 32; row++) begin
        result[row][position] = column[row];
      end
    end
    return result;
  endfunction

  function automatic residues_t residues();
    residues_t result;
    for (int length = 0; length <= 8; length++) begin
      result[length] = (length == 4) ? RESIDUE : serial(RESIDUE, 64'd0, 8 - length);
    end
    return result;
  endfunction

  localparam matrix_t WIDE = matrix(8);
  localparam matrix_t NARROW = matrix(4);
  localparam residues_t EXPECTED = residues();

  logic [95:0] inputs;
  logic [31:0] wide_state;
  logic [31:0] narrow_state;

  assign inputs = {state, data};

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      wide_state[row] = ^(inputs & WIDE[row]);
      narrow_state[row] = ^(inputs & NARROW[row]);
    end
  end

  assign next_state = (count == 4'd4) ? narrow_state : wide_state;
  assign residue_match = (next_state == EXPECTED[count]);

endmodule
