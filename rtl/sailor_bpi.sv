// SAILOR-BPI: upstream BPI+ decryption block. The ingress FIFO brings bursts
// into the core clock, the parser turns them into jobs, the scheduler spreads
// cipher blocks over the lanes and egress releases the plaintext in order.
module sailor_bpi #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_first,
  input  logic        ing_last,
  input  logic [3:0]  ing_bytes,
  input  logic [3:0]  ing_channel,
  input  logic [8:0]  ing_flow,
  input  logic        ing_cfg,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_first,
  output logic        egr_last,
  output logic [3:0]  egr_bytes,
  output logic [1:0]  egr_kind,
  output logic [3:0]  egr_channel,
  output logic [8:0]  egr_flow,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import sailor_pkg::*;

  // Resets
  logic core_rst_n;
  logic ing_side_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ing_reset_sync (
    .clk       (ing_clk),
    .rst_n_in  (ing_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ing_side_rst_n)
  );

  // A stage pair for each unit takes the core reset to the unit's own flops,
  // so that no reset net spans the die. Every pair releases in the same cycle
  // because its input is already synchronous to clk.
  logic parser_rst_n;

  reset_sync u_parser_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (parser_rst_n)
  );

  logic ctx_rst_n;

  reset_sync u_ctx_store_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctx_rst_n)
  );

  logic key_table_rst_n;

  reset_sync u_key_table_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (key_table_rst_n)
  );

  logic quarantine_rst_n;

  reset_sync u_quarantine_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (quarantine_rst_n)
  );

  logic scheduler_rst_n;

  reset_sync u_scheduler_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (scheduler_rst_n)
  );

  logic egress_rst_n;

  reset_sync u_egress_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (egress_rst_n)
  );

  // Ingress FIFO
  logic  head_valid;
  beat_t head;
  logic  head_pop;
  logic  head_hold;
  logic  fifo_cut;
  logic  fifo_cut_ended;
  logic  cut_waiting;

  ing_fifo u_ing_fifo (
    .ing_clk     (ing_clk),
    .ing_rst_n   (ing_side_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_first   (ing_first),
    .ing_last    (ing_last),
    .ing_bytes   (ing_bytes),
    .ing_channel (ing_channel),
    .ing_flow    (ing_flow),
    .ing_cfg     (ing_cfg),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (head_pop),
    .hold_head   (head_hold),
    .cut         (fifo_cut),
    .cut_ended   (fifo_cut_ended),
    .cut_waiting (cut_waiting)
  );

  // Parser to context store
  logic     ctx_req_valid;
  logic     ctx_req_ready;
  logic     ctx_req_write;
  logic [8:0] ctx_req_flow;
  context_t ctx_req_data;
  context_t ctx_req_mask;
  logic     ctx_rsp_valid;
  context_t ctx_rsp_data;
  logic     ctx_sweep_busy;

  // Egress CRC write-back
  logic       wb_valid;
  logic [8:0] wb_flow;
  logic [31:0] wb_crc;
  logic [3:0] wb_count;

  // Key table lookups
  logic         kta_req_valid;
  logic         kta_req_ready;
  logic [6:0]   kta_req_said;
  logic         kta_req_parity;
  logic         kta_req_rk0;
  logic         kta_rsp_valid;
  logic [127:0] kta_rsp_last_key;
  logic [127:0] kta_rsp_iv;
  logic [127:0] kta_rsp_rk0;
  logic         ktb_req_valid;
  logic         ktb_req_ready;
  logic [6:0]   ktb_req_said;
  logic         ktb_req_parity;
  logic         ktb_req_rk0;
  logic         ktb_rsp_valid;
  logic [127:0] ktb_rsp_last_key;
  logic [127:0] ktb_rsp_iv;
  logic [127:0] ktb_rsp_rk0;

  // Key table flags and commands
  logic [6:0]   kt_match_said;
  logic [3:0]   kt_match_key_sequence;
  logic         kt_match;
  logic         kt_ldkey_valid;
  logic         kt_ldkey_done;
  logic         kt_actkey_valid;
  logic [6:0]   kt_cmd_said;
  logic         kt_cmd_parity;
  logic [3:0]   kt_cmd_key_sequence;
  logic [127:0] kt_cmd_key;
  logic [127:0] kt_cmd_iv;
  logic         key_event_valid;
  logic         key_event_activate;
  logic [6:0]   key_event_said;
  logic [3:0]   key_event_key_sequence;

  // Quarantine requests
  logic [8:0]        q_query_flow;
  logic              q_flow_held;
  logic              q_flow_replayable;
  logic              q_alloc_valid;
  logic              q_alloc_ready;
  quarantine_alloc_t q_alloc;
  logic              q_alloc_done;
  logic              q_alloc_ok;
  logic [3:0]        q_alloc_id;
  logic [3:0]        q_alloc_generation;
  logic              q_write_valid;
  logic              q_write_ready;
  quarantine_write_t q_write;
  logic              q_write_staged;
  logic              q_abandon_valid;
  logic [8:0]        q_abandon_flow;
  logic              q_timeout_valid;
  logic [15:0]       q_timeout_value;

  // Jobs
  logic parser_job_valid;
  logic parser_job_ready;
  job_t parser_job;
  logic replay_job_valid;
  logic replay_job_ready;
  job_t replay_job;

  parser u_parser (
    .clk                   (clk),
    .rst_n                 (parser_rst_n),
    .head_valid            (head_valid),
    .head                  (head),
    .pop                   (head_pop),
    .hold_head             (head_hold),
    .fifo_cut              (fifo_cut),
    .fifo_cut_ended        (fifo_cut_ended),
    .cut_waiting           (cut_waiting),
    .ctx_req_valid         (ctx_req_valid),
    .ctx_req_ready         (ctx_req_ready),
    .ctx_req_write         (ctx_req_write),
    .ctx_req_flow          (ctx_req_flow),
    .ctx_req_data          (ctx_req_data),
    .ctx_req_mask          (ctx_req_mask),
    .ctx_rsp_valid         (ctx_rsp_valid),
    .ctx_rsp_data          (ctx_rsp_data),
    .ctx_sweep_busy        (ctx_sweep_busy),
    .wb_count              (wb_count),
    .kt_req_valid          (kta_req_valid),
    .kt_req_ready          (kta_req_ready),
    .kt_req_said           (kta_req_said),
    .kt_req_parity         (kta_req_parity),
    .kt_req_rk0            (kta_req_rk0),
    .kt_rsp_valid          (kta_rsp_valid),
    .kt_rsp_last_key       (kta_rsp_last_key),
    .kt_rsp_iv             (kta_rsp_iv),
    .kt_rsp_rk0            (kta_rsp_rk0),
    .kt_match_said         (kt_match_said),
    .kt_match_key_sequence (kt_match_key_sequence),
    .kt_match              (kt_match),
    .kt_ldkey_valid        (kt_ldkey_valid),
    .kt_ldkey_done         (kt_ldkey_done),
    .kt_actkey_valid       (kt_actkey_valid),
    .kt_cmd_said           (kt_cmd_said),
    .kt_cmd_parity         (kt_cmd_parity),
    .kt_cmd_key_sequence   (kt_cmd_key_sequence),
    .kt_cmd_key            (kt_cmd_key),
    .kt_cmd_iv             (kt_cmd_iv),
    .q_query_flow          (q_query_flow),
    .q_flow_held           (q_flow_held),
    .q_flow_replayable     (q_flow_replayable),
    .q_alloc_valid         (q_alloc_valid),
    .q_alloc_ready         (q_alloc_ready),
    .q_alloc               (q_alloc),
    .q_alloc_done          (q_alloc_done),
    .q_alloc_ok            (q_alloc_ok),
    .q_alloc_id            (q_alloc_id),
    .q_alloc_generation    (q_alloc_generation),
    .q_write_valid         (q_write_valid),
    .q_write_ready         (q_write_ready),
    .q_write               (q_write),
    .q_write_staged        (q_write_staged),
    .q_abandon_valid       (q_abandon_valid),
    .q_abandon_flow        (q_abandon_flow),
    .q_timeout_valid       (q_timeout_valid),
    .q_timeout_value       (q_timeout_value),
    .job_valid             (parser_job_valid),
    .job_ready             (parser_job_ready),
    .job                   (parser_job)
  );

  ctx_store u_ctx_store (
    .clk        (clk),
    .rst_n      (ctx_rst_n),
    .req_valid  (ctx_req_valid),
    .req_ready  (ctx_req_ready),
    .req_write  (ctx_req_write),
    .req_flow   (ctx_req_flow),
    .req_data   (ctx_req_data),
    .req_mask   (ctx_req_mask),
    .rsp_valid  (ctx_rsp_valid),
    .rsp_data   (ctx_rsp_data),
    .sweep_busy (ctx_sweep_busy),
    .wb_valid   (wb_valid),
    .wb_flow    (wb_flow),
    .wb_crc     (wb_crc)
  );

  key_table u_key_table (
    .clk                    (clk),
    .rst_n                  (key_table_rst_n),
    .scan_mode              (scan_mode),
    .a_req_valid            (kta_req_valid),
    .a_req_ready            (kta_req_ready),
    .a_req_said             (kta_req_said),
    .a_req_parity           (kta_req_parity),
    .a_req_rk0              (kta_req_rk0),
    .a_rsp_valid            (kta_rsp_valid),
    .a_rsp_last_key         (kta_rsp_last_key),
    .a_rsp_iv               (kta_rsp_iv),
    .a_rsp_rk0              (kta_rsp_rk0),
    .b_req_valid            (ktb_req_valid),
    .b_req_ready            (ktb_req_ready),
    .b_req_said             (ktb_req_said),
    .b_req_parity           (ktb_req_parity),
    .b_req_rk0              (ktb_req_rk0),
    .b_rsp_valid            (ktb_rsp_valid),
    .b_rsp_last_key         (ktb_rsp_last_key),
    .b_rsp_iv               (ktb_rsp_iv),
    .b_rsp_rk0              (ktb_rsp_rk0),
    .match_said             (kt_match_said),
    .match_key_sequence     (kt_match_key_sequence),
    .match                  (kt_match),
    .ldkey_valid            (kt_ldkey_valid),
    .ldkey_done             (kt_ldkey_done),
    .actkey_valid           (kt_actkey_valid),
    .cmd_said               (kt_cmd_said),
    .cmd_parity             (kt_cmd_parity),
    .cmd_key_sequence       (kt_cmd_key_sequence),
    .cmd_key                (kt_cmd_key),
    .cmd_iv                 (kt_cmd_iv),
    .key_event_valid        (key_event_valid),
    .key_event_activate     (key_event_activate),
    .key_event_said         (key_event_said),
    .key_event_key_sequence (key_event_key_sequence)
  );

  quarantine u_quarantine (
    .clk                    (clk),
    .rst_n                  (quarantine_rst_n),
    .query_flow             (q_query_flow),
    .flow_held              (q_flow_held),
    .flow_replayable        (q_flow_replayable),
    .alloc_valid            (q_alloc_valid),
    .alloc_ready            (q_alloc_ready),
    .alloc                  (q_alloc),
    .alloc_done             (q_alloc_done),
    .alloc_ok               (q_alloc_ok),
    .alloc_id               (q_alloc_id),
    .alloc_generation       (q_alloc_generation),
    .write_valid            (q_write_valid),
    .write_ready            (q_write_ready),
    .write                  (q_write),
    .write_staged           (q_write_staged),
    .abandon_valid          (q_abandon_valid),
    .abandon_flow           (q_abandon_flow),
    .timeout_valid          (q_timeout_valid),
    .timeout_value          (q_timeout_value),
    .key_event_valid        (key_event_valid),
    .key_event_activate     (key_event_activate),
    .key_event_said         (key_event_said),
    .key_event_key_sequence (key_event_key_sequence),
    .kt_req_valid           (ktb_req_valid),
    .kt_req_ready           (ktb_req_ready),
    .kt_req_said            (ktb_req_said),
    .kt_req_parity          (ktb_req_parity),
    .kt_req_rk0             (ktb_req_rk0),
    .kt_rsp_valid           (ktb_rsp_valid),
    .kt_rsp_last_key        (ktb_rsp_last_key),
    .kt_rsp_iv              (ktb_rsp_iv),
    .kt_rsp_rk0             (ktb_rsp_rk0),
    .job_valid              (replay_job_valid),
    .job_ready              (replay_job_ready),
    .job                    (replay_job)
  );

  // Scheduler and lanes
  logic [LANES-1:0]        lane_job_valid;
  logic [LANES-1:0]        lane_job_ready;
  logic                    lane_job_encrypt;
  logic [127:0]            lane_job_data;
  logic [127:0]            lane_job_key;
  logic [127:0]            lane_job_mask;
  logic [LANES-1:0]        lane_res_valid;
  logic [LANES-1:0]        lane_res_taken;
  logic [LANES-1:0][127:0] lane_res_data;
  logic   ord_valid;
  logic   ord_ready;
  order_t ord;

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (scheduler_rst_n),
    .p_job_valid      (parser_job_valid),
    .p_job_ready      (parser_job_ready),
    .p_job            (parser_job),
    .q_job_valid      (replay_job_valid),
    .q_job_ready      (replay_job_ready),
    .q_job            (replay_job),
    .lane_job_valid   (lane_job_valid),
    .lane_job_ready   (lane_job_ready),
    .lane_job_encrypt (lane_job_encrypt),
    .lane_job_data    (lane_job_data),
    .lane_job_key     (lane_job_key),
    .lane_job_mask    (lane_job_mask),
    .ord_valid        (ord_valid),
    .ord_ready        (ord_ready),
    .ord              (ord)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_rst_n;

    reset_sync u_lane_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n)
    );

    sailor_lane u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n),
      .scan_mode   (scan_mode),
      .job_valid   (lane_job_valid[lane]),
      .job_ready   (lane_job_ready[lane]),
      .job_encrypt (lane_job_encrypt),
      .job_data    (lane_job_data),
      .job_key     (lane_job_key),
      .job_mask    (lane_job_mask),
      .res_valid   (lane_res_valid[lane]),
      .res_taken   (lane_res_taken[lane]),
      .res_data    (lane_res_data[lane])
    );
  end

  egress #(
    .LANES (LANES)
  ) u_egress (
    .clk            (clk),
    .rst_n          (egress_rst_n),
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord            (ord),
    .lane_res_valid (lane_res_valid),
    .lane_res_taken (lane_res_taken),
    .lane_res_data  (lane_res_data),
    .wb_valid       (wb_valid),
    .wb_flow        (wb_flow),
    .wb_crc         (wb_crc),
    .wb_count       (wb_count),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_first      (egr_first),
    .egr_last       (egr_last),
    .egr_bytes      (egr_bytes),
    .egr_kind       (egr_kind),
    .egr_channel    (egr_channel),
    .egr_flow       (egr_flow)
  );

  // Scan chains are stitched in the layout flow; until then the outputs are
  // held low and scan_en drives nothing.
  assign scan_out = '0;

endmodule
