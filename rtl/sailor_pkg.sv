// Shared types and codes of the SAILOR-BPI core
package sailor_pkg;

  // Sizes
  localparam int FLOWS = 512;
  localparam int SAIDS = 128;
  localparam int QUARANTINE_SLOTS = 512;
  localparam int QUARANTINE_DESCRIPTORS = 16;
  localparam int WRITEBACK_WINDOW = 8;

  // Status codes of the status word
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CRC_ERROR = 4'd1;
  localparam logic [3:0] STATUS_HCS_ERROR = 4'd2;
  localparam logic [3:0] STATUS_HEADER_ERROR = 4'd3;
  localparam logic [3:0] STATUS_LENGTH_ERROR = 4'd4;
  localparam logic [3:0] STATUS_VERSION_ERROR = 4'd5;
  localparam logic [3:0] STATUS_SID_ERROR = 4'd6;
  localparam logic [3:0] STATUS_NOT_ENCRYPTED = 4'd7;
  localparam logic [3:0] STATUS_UNBOUND = 4'd8;
  localparam logic [3:0] STATUS_SEQUENCE_GAP = 4'd9;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd10;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd11;
  localparam logic [3:0] STATUS_OVERFLOW = 4'd12;
  localparam logic [3:0] STATUS_SEGMENT_ERROR = 4'd13;

  // Configuration opcodes and reply codes
  localparam logic [3:0] OPCODE_LDKEY = 4'b0100;
  localparam logic [3:0] OPCODE_ACTKEY = 4'b0111;
  localparam logic [3:0] OPCODE_BIND = 4'b1001;
  localparam logic [3:0] OPCODE_TIMEOUT = 4'b1010;
  localparam logic [3:0] REPLY_SUCCESS = 4'b1110;
  localparam logic [3:0] REPLY_FAILURE = 4'b1111;
  localparam logic [3:0] SEGMENT_TYPE_KEY = 4'b1100;

  // Egress beat kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;

  // Ingress beat as stored in the FIFO
  typedef struct packed {
    logic [63:0]  data;
    logic         first;
    logic         last;
    logic [3:0]   bytes;
    logic [3:0]   channel;
    logic [8:0]   flow;
    logic         cfg;
  } beat_t;

  // Context phases
  typedef enum logic [2:0] {
    PHASE_HEADER = 3'd0,
    PHASE_CLEAR = 3'd1,
    PHASE_CIPHER = 3'd2,
    PHASE_SKIP = 3'd3,
    PHASE_QUARANTINE_CLEAR = 3'd4,
    PHASE_QUARANTINE_CIPHER = 3'd5,
    PHASE_RESYNC = 3'd7
  } phase_e;

  // Context word, 320 bits, five 64-bit macros a bank.
  // Macro 0 holds bits [63:0], macro 4 bits [319:256].
  typedef struct packed {
    logic [127:0] chain;
    logic [120:0] partial;
    logic         parity;
    phase_e       phase;
    logic         cipher;
    logic [1:0]   spare;
    logic [31:0]  crc;
    logic [12:0]  expected_sequence;
    logic [10:0]  remaining;
    logic [6:0]   said;
    logic         bound;
  } context_t;

  localparam int CONTEXT_CRC_LSB = 32;

  // Jobs from the parser or the quarantine to the scheduler
  typedef enum logic [2:0] {
    JOB_BLOCK = 3'd0,
    JOB_RESIDUAL = 3'd1,
    JOB_CLEAR = 3'd2,
    JOB_STATUS = 3'd3,
    JOB_REPLY = 3'd4,
    JOB_SEGMENT_START = 3'd5,
    JOB_SEGMENT_END = 3'd6
  } job_kind_e;

  typedef struct packed {
    job_kind_e    kind;
    logic [127:0] data;
    logic [127:0] chain;
    logic [127:0] key;
    logic [4:0]   bytes;
    logic         frame_first;
    logic         frame_last;
    logic         replay;
    logic [8:0]   flow;
    logic [3:0]   channel;
    logic [3:0]   tag;
    logic [63:0]  status;
  } job_t;

  // Order queue entries from the scheduler to egress
  typedef struct packed {
    job_kind_e    kind;
    logic [2:0]   lane;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         frame_first;
    logic         frame_last;
    logic         replay;
    logic [8:0]   flow;
    logic [3:0]   channel;
    logic [3:0]   tag;
  } order_t;

  // Quarantine descriptor request from the parser
  typedef struct packed {
    logic [8:0]   flow;
    logic [3:0]   channel;
    logic [6:0]   said;
    logic [3:0]   key_sequence;
    logic [13:0]  sid;
    logic [10:0]  length;
    logic         key_ready;
  } quarantine_alloc_t;

  // Quarantine slot write from the parser
  typedef struct packed {
    logic [3:0]   id;
    logic [3:0]   generation;
    logic [8:0]   flow;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic         abort;
    logic [3:0]   abort_code;
  } quarantine_write_t;

endpackage
