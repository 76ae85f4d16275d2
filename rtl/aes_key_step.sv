// One AES-128 key expansion step, forward or backward
module aes_key_step (
  input  logic [127:0] key_in,
  input  logic         forward,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] sub_input;
  logic [31:0] rotated;
  logic [31:0] substituted;
  logic [31:0] temp;
  logic [31:0] next0;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;

  assign word0 = key_in[127:96];
  assign word1 = key_in[95:64];
  assign word2 = key_in[63:32];
  assign word3 = key_in[31:0];

  // Going backward, the last word of the earlier key is word3 ^ word2
  assign sub_input = forward ? word3 : word3 ^ word2;
  assign rotated = {sub_input[23:0], sub_input[31:24]};

  // SubWord
  for (genvar i = 0; i < 4; i++) begin : g_sub
    aes_sbox u_sbox (
      .byte_in  (rotated[8*i +: 8]),
      .byte_out (substituted[8*i +: 8])
    );
  end

  assign temp = substituted ^ {rcon, 24'h000000};

  // Forward
  assign next0 = word0 ^ temp;
  assign next1 = word1 ^ next0;
  assign next2 = word2 ^ next1;
  assign next3 = word3 ^ next2;

  // The backward words are plain differences of neighbours, and word 0 takes temp
  assign key_out = forward ? {next0, next1, next2, next3} : {next0, word1 ^ word0, word2 ^ word1, word3 ^ word2};

endmodule
