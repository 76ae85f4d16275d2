// Key table: last round key and IV of each SAID and parity, and the key flags
//
// Two 512x64 macros hold the keys (u_ram0 bits 127:64, u_ram1 bits 63:0), the
// last round key at {SAID, parity, 0} and the IV at {SAID, parity, 1}. One
// sequencer serves one lookup or one key load at a time. A lookup reads both
// words in two-cycle reads and, when asked, has the key schedule unit recover
// round key 0 from the last round key. A key load writes the IV, runs the key
// forward and then writes the last round key.
module key_table
  import sailor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         a_req_valid,
  output logic         a_req_ready,
  input  logic [6:0]   a_req_said,
  input  logic         a_req_parity,
  input  logic         a_req_rk0,
  output logic         a_rsp_valid,
  output logic [127:0] a_rsp_last_key,
  output logic [127:0] a_rsp_iv,
  output logic [127:0] a_rsp_rk0,

  input  logic         b_req_valid,
  output logic         b_req_ready,
  input  logic [6:0]   b_req_said,
  input  logic         b_req_parity,
  input  logic         b_req_rk0,
  output logic         b_rsp_valid,
  output logic [127:0] b_rsp_last_key,
  output logic [127:0] b_rsp_iv,
  output logic [127:0] b_rsp_rk0,

  input  logic [6:0]   match_said,
  input  logic [3:0]   match_key_sequence,
  output logic         match,

  input  logic         ldkey_valid,
  output logic         ldkey_done,
  input  logic         actkey_valid,
  input  logic [6:0]   cmd_said,
  input  logic         cmd_parity,
  input  logic [3:0]   cmd_key_sequence,
  input  logic [127:0] cmd_key,
  input  logic [127:0] cmd_iv,

  output logic         key_event_valid,
  output logic         key_event_activate,
  output logic [6:0]   key_event_said,
  output logic [3:0]   key_event_key_sequence
);

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    KEY_READ   = 4'd1,
    KEY_HOLD   = 4'd2,
    IV_READ    = 4'd3,
    IV_HOLD    = 4'd4,
    IV_CAPTURE = 4'd5,
    RESPOND    = 4'd6,
    LOAD_START = 4'd7,
    LOAD_WAIT  = 4'd8
  } state_e;

  // Flag table. Bit 0 of a key sequence is its parity, so only bits 3:1 are
  // kept.
  logic [SAIDS-1:0][1:0]      key_valid;
  logic [SAIDS-1:0][1:0][2:0] key_sequence;
  logic                       match_parity;

  // Sequencer
  state_e       state;
  logic         running;
  logic         idle;
  logic         ready;
  logic         accept_a;
  logic         accept_b;
  logic         start_load;
  logic         rk0;
  logic         port_b;
  logic         load_pending;
  logic         respond;

  // Key load command
  logic         command_clk;
  logic [6:0]   command_said;
  logic         command_parity;
  logic [127:0] command_key;
  logic [127:0] command_iv;

  // Macros
  logic         ram_enable;
  logic         ram_write;
  logic [8:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // Read registers
  logic         last_key_clk;
  logic         iv_clk;
  logic [127:0] last_key;
  logic [127:0] iv;

  // Key schedule unit
  logic         schedule_req_valid;
  logic         schedule_req_forward;
  logic [127:0] schedule_req_key;
  logic         schedule_res_valid;
  logic [127:0] schedule_res_key;

  // Flag table updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= '0;
    end else begin
      for (int s = 0; s < SAIDS; s++) begin
        for (int p = 0; p < 2; p++) begin
          if (actkey_valid && (cmd_said == 7'(s)) && (cmd_key_sequence[0] == 1'(p))) begin
            key_valid[s][p] <= 1'b1;
          end else if (ldkey_valid && (cmd_said == 7'(s)) && (cmd_parity == 1'(p))) begin
            key_valid[s][p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SAIDS; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (actkey_valid && (cmd_said == 7'(s)) && (cmd_key_sequence[0] == 1'(p))) begin
          key_sequence[s][p] <= cmd_key_sequence[3:1];
        end
      end
    end
  end

  assign match_parity = match_key_sequence[0];
  assign match = key_valid[match_said][match_parity]
              && (key_sequence[match_said][match_parity] == match_key_sequence[3:1]);

  // Events for the quarantine, in the cycle of the command
  assign key_event_valid = ldkey_valid || actkey_valid;
  assign key_event_activate = actkey_valid;
  assign key_event_said = cmd_said;
  assign key_event_key_sequence = actkey_valid ? cmd_key_sequence : {3'b000, cmd_parity};

  // Lookup ports, a before b. Nothing is taken in reset, so that the macro
  // address holds through a reset that falls between a read and its capture.
  assign idle = (state == IDLE) && running;
  assign ready = idle && !load_pending;
  assign a_req_ready = ready;
  assign b_req_ready = ready && !a_req_valid;
  assign accept_a = a_req_valid && ready;
  assign accept_b = b_req_valid && b_req_ready;
  assign start_load = idle && !accept_a && !accept_b && (ldkey_valid || load_pending);

  // The response waits for round key 0 only when it was asked for
  assign respond = (state == RESPOND) && (!rk0 || schedule_res_valid);
  assign a_rsp_valid = respond && !port_b;
  assign b_rsp_valid = respond && port_b;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      state <= IDLE;
    end else begin
      running <= 1'b1;
      case (state)
        IDLE: begin
          if (accept_a || accept_b) begin
            state <= KEY_READ;
          end else if (start_load) begin
            state <= LOAD_START;
          end
        end
        KEY_READ: begin
          state <= KEY_HOLD;
        end
        KEY_HOLD: begin
          state <= IV_READ;
        end
        IV_READ: begin
          state <= IV_HOLD;
        end
        IV_HOLD: begin
          state <= IV_CAPTURE;
        end
        IV_CAPTURE: begin
          state <= RESPOND;
        end
        RESPOND: begin
          if (respond) begin
            state <= IDLE;
          end
        end
        LOAD_START: begin
          state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (schedule_res_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept_a) begin
      rk0 <= a_req_rk0;
      port_b <= 1'b0;
    end else if (accept_b) begin
      rk0 <= b_req_rk0;
      port_b <= 1'b1;
    end
  end

  // Key loads. The command is kept because a lookup in flight finishes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      ldkey_done <= 1'b0;
    end else begin
      ldkey_done <= (state == LOAD_WAIT) && schedule_res_valid;
      if (ldkey_valid) begin
        load_pending <= 1'b1;
      end else if ((state == LOAD_WAIT) && schedule_res_valid) begin
        load_pending <= 1'b0;
      end
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (ldkey_valid),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_said <= cmd_said;
    command_parity <= cmd_parity;
    command_key <= cmd_key;
    command_iv <= cmd_iv;
  end

  // Macro address, {SAID, parity} of the access in progress and the word. It
  // takes no reset and changes only when an access starts.
  always_ff @(posedge clk) begin
    if (accept_a) begin
      ram_address <= {a_req_said, a_req_parity, 1'b0};
    end else if (accept_b) begin
      ram_address <= {b_req_said, b_req_parity, 1'b0};
    end else if (start_load && ldkey_valid) begin
      ram_address <= {cmd_said, cmd_parity, 1'b1};
    end else if (start_load) begin
      ram_address <= {command_said, command_parity, 1'b1};
    end else if (state == KEY_HOLD) begin
      ram_address[0] <= 1'b1;
    end else if (state == LOAD_START) begin
      ram_address[0] <= 1'b0;
    end
  end

  // Macro access. Word 1 is the IV, written from the command, and word 0 the
  // last round key, written from the key schedule unit.
  assign ram_enable = (state == KEY_READ)
                   || (state == IV_READ)
                   || (state == LOAD_START)
                   || ((state == LOAD_WAIT) && schedule_res_valid);
  assign ram_write = (state == LOAD_START) || (state == LOAD_WAIT);
  assign ram_write_data = ram_address[0] ? command_iv : schedule_res_key;

  sram_512x64 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[127:64])
  );

  sram_512x64 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[63:0])
  );

  // Read registers, loaded at the second edge after each read
  clock_gate u_last_key_gate (
    .clk         (clk),
    .enable      (state == IV_READ),
    .test_enable (scan_mode),
    .gated_clk   (last_key_clk)
  );

  always_ff @(posedge last_key_clk) begin
    last_key <= ram_read_data;
  end

  clock_gate u_iv_gate (
    .clk         (clk),
    .enable      (state == IV_CAPTURE),
    .test_enable (scan_mode),
    .gated_clk   (iv_clk)
  );

  always_ff @(posedge iv_clk) begin
    iv <= ram_read_data;
  end

  // Key schedule unit: forward for a key load, backward for round key 0. The
  // sequencer is its only user and waits for every answer, so it is always
  // ready when asked. A key load clears the cache entry of its tag when it
  // starts, after any backward request of an earlier lookup has filled it.
  assign schedule_req_valid = (state == LOAD_START) || ((state == IV_HOLD) && rk0);
  assign schedule_req_forward = (state == LOAD_START);
  assign schedule_req_key = schedule_req_forward ? command_key : last_key;

  key_sched u_key_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .req_valid      (schedule_req_valid),
    .req_ready      (),
    .req_forward    (schedule_req_forward),
    .req_key        (schedule_req_key),
    .req_tag        (ram_address[8:1]),
    .res_valid      (schedule_res_valid),
    .res_forward    (),
    .res_tag        (),
    .res_key        (schedule_res_key),
    .invalidate     (state == LOAD_START),
    .invalidate_tag (ram_address[8:1])
  );

  // Responses, shared by both ports
  assign a_rsp_last_key = last_key;
  assign a_rsp_iv = iv;
  assign a_rsp_rk0 = schedule_res_key;
  assign b_rsp_last_key = last_key;
  assign b_rsp_iv = iv;
  assign b_rsp_rk0 = schedule_res_key;

endmodule
