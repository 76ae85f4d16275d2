// One AES-128 round, forward or inverse, with the final round's form
//
// Both directions substitute the bytes of the state first, so the forward and
// inverse tables sit straight behind the state register and the row shifts are
// wiring. The inverse round adds its key before InvMixColumns (the cipher of
// FIPS 197 Section 5.3), so the round key is used as the schedule gives it.
module aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         encrypt,
  input  logic         last,
  output logic [127:0] next_state
);

  // Multiply by x in GF(2^8)
  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    mix_column[15:8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    mix_column[7:0] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  endfunction

  // Coefficients 0e, 0b, 0d and 09 from x, x^2 and x^3 of each byte
  function automatic logic [31:0] inv_mix_column(input logic [31:0] column);
    logic [7:0] a [4];
    logic [7:0] x1 [4];
    logic [7:0] x2 [4];
    logic [7:0] x3 [4];
    logic [7:0] by9 [4];
    logic [7:0] by11 [4];
    logic [7:0] by13 [4];
    logic [7:0] by14 [4];
    for (int i = 0; i < 4; i++) begin
      a[i] = column[31 - 8*i -: 8];
      x1[i] = xtime(a[i]);
      x2[i] = xtime(x1[i]);
      x3[i] = xtime(x2[i]);
      by9[i] = x3[i] ^ a[i];
      by11[i] = x3[i] ^ x1[i] ^ a[i];
      by13[i] = x3[i] ^ x2[i] ^ a[i];
      by14[i] = x3[i] ^ x2[i] ^ x1[i];
    end
    inv_mix_column[31:24] = by14[0] ^ by11[1] ^ by13[2] ^ by9[3];
    inv_mix_column[23:16] = by9[0] ^ by14[1] ^ by11[2] ^ by13[3];
    inv_mix_column[15:8] = by13[0] ^ by9[1] ^ by14[2] ^ by11[3];
    inv_mix_column[7:0] = by11[0] ^ by13[1] ^ by9[2] ^ by14[3];
  endfunction

  logic [127:0] forward_sub;
  logic [127:0] inverse_sub;
  logic [127:0] forward_shifted;
  logic [127:0] inverse_shifted;
  logic [127:0] forward_mixed;
  logic [127:0] inverse_keyed;
  logic [127:0] inverse_mixed;
  logic [127:0] forward_next;
  logic [127:0] inverse_next;

  // Byte substitution, byte 0 in bits 127:120
  for (genvar i = 0; i < 16; i++) begin : g_sub
    aes_sbox u_sbox (
      .byte_in  (state[127 - 8*i -: 8]),
      .byte_out (forward_sub[127 - 8*i -: 8])
    );
    aes_inv_sbox u_inv_sbox (
      .byte_in  (state[127 - 8*i -: 8]),
      .byte_out (inverse_sub[127 - 8*i -: 8])
    );
  end

  // Row shifts, byte 4c+r of the state in row r, column c
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign forward_shifted[127 - 8*(4*c + r) -: 8] = forward_sub[127 - 8*(4*((c + r) % 4) + r) -: 8];
      assign inverse_shifted[127 - 8*(4*c + r) -: 8] = inverse_sub[127 - 8*(4*((c + 4 - r) % 4) + r) -: 8];
    end
    assign forward_mixed[127 - 32*c -: 32] = mix_column(forward_shifted[127 - 32*c -: 32]);
    assign inverse_mixed[127 - 32*c -: 32] = inv_mix_column(inverse_keyed[127 - 32*c -: 32]);
  end

  // Key addition
  assign forward_next = (last ? forward_shifted : forward_mixed) ^ round_key;
  assign inverse_keyed = inverse_shifted ^ round_key;
  assign inverse_next = last ? inverse_keyed : inverse_mixed;

  assign next_state = encrypt ? forward_next : inverse_next;

endmodule
