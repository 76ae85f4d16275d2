// Byte gearbox of the parser: carried bytes of a field plus new bytes of the head beat
//
// The field being assembled (a MAC header, the clear bytes or a cipher block) keeps
// its first fill bytes in the carried register. The take bytes of the head beat from
// byte offset on are placed behind them, up to 23 bytes, so that a cipher block and the
// start of the next one come out of one beat. Every byte past fill + take is 0, so a
// residual or the clear bytes leave zero-padded without a mask of their own.
module parser_gearbox (
  input  logic [119:0] carried,
  input  logic [3:0]   fill,
  input  logic [63:0]  beat,
  input  logic [2:0]   offset,
  input  logic [3:0]   take,
  output logic [183:0] merged,
  output logic [4:0]   count
);

  logic [183:0] padded;

  assign padded = {carried, 64'd0};
  assign count = {1'b0, fill} + {1'b0, take};

  always_comb begin
    for (int position = 0; position < 23; position++) begin
      logic [4:0] source;
      source = 5'(position) + {2'b00, offset} - {1'b0, fill};
      if (5'(position) < {1'b0, fill}) begin
        merged[183-8*position -: 8] = padded[183-8*position -: 8];
      end else if (5'(position) < count) begin
        merged[183-8*position -: 8] = beat[63-8*source[2:0] -: 8];
      end else begin
        merged[183-8*position -: 8] = 8'h00;
      end
    end
  end

endmodule
