// Configuration packet decode of the parser
//
// The first beat of a packet holds the instruction word and, for LDKEY, the header of
// the key segment. Later beats are counted, and for LDKEY the four key and IV beats are
// handed to the parser's shared registers as they pass. At the end of the packet the
// command, its fields and its reply word follow from what was kept.
module parser_config
  import sailor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         next,
  input  logic [63:0]  data,
  input  logic [3:0]   bytes,

  output logic         store_high,
  output logic         store_key,
  output logic         store_iv,

  output logic         ldkey,
  output logic         actkey,
  output logic         timeout,
  output logic         success,
  output logic [63:0]  reply,
  output logic [6:0]   said,
  output logic         parity,
  output logic [3:0]   key_sequence,
  output logic [8:0]   bind_flow,
  output logic [6:0]   bind_said,
  output logic         bound,
  output logic [15:0]  timeout_value
);

  logic [31:0] instruction;
  logic        segment_right;
  logic [2:0]  beats;
  logic        short;
  logic [3:0]  opcode;
  logic        segment_header_right;
  logic        needed;
  logic        binding;

  // Key segment header: type key, EOI, EOT, last, 32 bytes
  assign segment_header_right = (data[31:28] == SEGMENT_TYPE_KEY)
                             && (data[26:24] == 3'b111)
                             && (data[15:0] == 16'd32);

  // Beats 1 to 4 of an LDKEY are needed, any other command needs only the first
  assign opcode = instruction[31:28];
  assign needed = (opcode == OPCODE_LDKEY) && (beats < 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
      short <= 1'b0;
    end else if (start) begin
      beats <= 3'd1;
      short <= (bytes != 4'd8);
    end else if (next && (beats < 3'd5)) begin
      beats <= beats + 3'd1;
      short <= short || (needed && (bytes != 4'd8));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      instruction <= data[63:32];
      segment_right <= segment_header_right;
    end
  end

  // Key beats 1, 2 and IV beats 3, 4 of an LDKEY, high word first
  assign store_high = beats[0];
  assign store_key = next && needed && (beats <= 3'd2);
  assign store_iv = next && needed && (beats >= 3'd3);

  // Decode
  assign ldkey = (opcode == OPCODE_LDKEY);
  assign actkey = (opcode == OPCODE_ACTKEY);
  assign binding = (opcode == OPCODE_BIND);
  assign timeout = (opcode == OPCODE_TIMEOUT);

  always_comb begin
    success = 1'b0;
    if (ldkey) begin
      success = !instruction[19] && segment_right && (beats == 3'd5) && !short;
    end else if (actkey || binding || timeout) begin
      success = !short;
    end
  end

  assign said = instruction[27:21];
  assign parity = instruction[20];
  assign key_sequence = instruction[20:17];
  assign bind_flow = instruction[27:19];
  assign bind_said = instruction[18:12];
  assign bound = instruction[11];
  assign timeout_value = instruction[15:0];

  assign reply = {success ? REPLY_SUCCESS : REPLY_FAILURE, opcode, instruction[27:0], 28'd0};

endmodule
