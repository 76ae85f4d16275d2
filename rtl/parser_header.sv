// MAC header checks of a data PDU with its BPI+ upstream extended header, one flag each
module parser_header (
  input  logic [87:0] header,
  input  logic [13:0] segment_sid,
  output logic        hcs_right,
  output logic        format_right,
  output logic        length_right,
  output logic        version_right,
  output logic        sid_right,
  output logic        enabled,
  output logic [10:0] length,
  output logic [3:0]  key_sequence,
  output logic [13:0] sid
);

  logic [7:0]  frame_control;
  logic [7:0]  parameter_byte;
  logic [15:0] length_field;
  logic [7:0]  extended_type;
  logic [3:0]  version;
  logic        enable;
  logic [15:0] hcs;
  logic [15:0] hcs_expected;
  logic [15:0] pdu_length;

  // Fields
  assign frame_control = header[87:80];
  assign parameter_byte = header[79:72];
  assign length_field = header[71:56];
  assign extended_type = header[55:48];
  assign key_sequence = header[47:44];
  assign version = header[43:40];
  assign enable = header[39];
  assign sid = header[37:24];
  assign hcs = {header[7:0], header[15:8]};

  crc16_x25 #(
    .BYTES (9)
  ) u_hcs (
    .data (header[87:16]),
    .crc  (hcs_expected)
  );

  // LEN counts the extended header's 5 bytes too
  assign pdu_length = length_field - 16'd5;
  assign length = pdu_length[10:0];

  // Checks
  assign hcs_right = (hcs == hcs_expected);
  assign format_right = (frame_control == 8'h01) && (parameter_byte == 8'd5) && (extended_type == 8'h34);
  assign length_right = (length_field >= 16'd23) && (length_field <= 16'd2052);
  assign version_right = (version == 4'd1);
  assign sid_right = (sid == segment_sid);
  assign enabled = enable;

endmodule
