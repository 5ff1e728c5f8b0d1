// ============================================================================
// sched_slice.sv : scheduler slice for eight egress ports
// ============================================================================

module sched_slice
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        qm_evt_valid,
  output logic        qm_evt_ready,
  input  logic [19:0] qm_evt_data,
  output logic        grant_valid,
  output logic [19:0] grant_data,
  input  logic [7:0]  port_credit,
  input  logic        pfc_valid,
  input  logic [22:0] pfc_data,
  input  logic [27:0] time_now,
  output logic        profile_req_valid,
  output logic [7:0]  profile_req_index,
  input  logic        profile_rsp_valid,
  input  logic [63:0] profile_rsp_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_response,
  input  logic [13:0] ring_in_address,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_response,
  output logic [13:0] ring_out_address,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  // scan_in is unused until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ------------------------------------------------------ reset staging
  // Every stage enters reset in the cycle after rst_n is sampled low, and
  // the stages leave it one per register stage of the paths they release.
  // The PFC pin register sits at stage 3 because the top has three stages
  // in front of it.
  logic rst_n_stage1;
  logic rst_n_stage2;
  logic rst_n_stage3;
  logic rst_n_stage4;

  always_ff @(posedge clk) begin
    rst_n_stage1 <= rst_n;
    rst_n_stage2 <= rst_n && rst_n_stage1;
    rst_n_stage3 <= rst_n && rst_n_stage2;
    rst_n_stage4 <= rst_n && rst_n_stage3;
  end

  // -------------------------------------------------------------- nets
  logic                     event_valid;
  logic [QUEUE_BITS-1:0]    event_queue;
  logic                     event_nonempty;
  logic [LENGTH_BITS-1:0]   event_length;
  logic                     event_accept;

  logic [PORTS-1:0]         pick;
  logic [3:0]               candidate_queue [PORTS];
  logic                     stage3_valid;
  logic [PORTS-1:0]         stage3_onehot;
  logic [2:0]               stage3_port;
  logic [3:0]               stage3_queue;
  logic [2:0]               stage3_class;

  logic                     grant_fire;
  logic                     grant_turn_end;
  logic [LENGTH_BITS-1:0]   grant_length;
  logic [PORTS-1:0]         credit_ok;
  logic [CREDIT_BITS-1:0]   credit_count [PORTS];
  logic [31:0]              grant_count;

  logic                     retire_valid;
  logic [QUEUE_BITS-1:0]    retire_queue;
  logic [2:0]               retire_class;
  logic                     retire_turn_end;
  logic [TOKEN_BITS-1:0]    retire_tokens;

  logic                     visit_next;
  logic                     visit_read;
  logic [QUEUE_BITS-1:0]    visit_queue;
  logic                     visit_bank;
  logic [TOKEN_BITS-1:0]    visit_tokens;
  logic                     prefetch_read;
  logic [QUEUE_BITS-1:0]    prefetch_queue;
  logic                     visit_known;
  logic                     prefetch_shaper;
  logic [7:0]               prefetch_profile;
  logic                     prefetch_known;
  logic                     refill_reading;
  logic                     refill_valid;
  logic [QUEUE_BITS-1:0]    refill_queue;
  logic                     refill_write;
  logic [TOKEN_BITS-1:0]    refill_tokens;

  logic                     config_go;
  logic [QUEUE_BITS-1:0]    config_queue;
  logic                     config_write;
  logic [27:0]              config_write_data;
  logic [27:0]              config_read_data;

  logic [PORTS*CLASSES-1:0] paused;

  // The refill withholds a bank only in visits that read it.
  assign refill_reading = visit_next && (visit_read || prefetch_read);

  // --------------------------------------------------------- head events
  evt_intake u_evt_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .qm_evt_valid   (qm_evt_valid),
    .qm_evt_ready   (qm_evt_ready),
    .qm_evt_data    (qm_evt_data),
    .event_valid    (event_valid),
    .event_queue    (event_queue),
    .event_nonempty (event_nonempty),
    .event_length   (event_length),
    .event_accept   (event_accept)
  );

  // ----------------------------------------------------------- selection
  // The queue flags take the sign of the token count from every update
  // that writes it. A refill that keeps the count, because shaping was off
  // when it read the queue's enable, leaves them alone.
  sel_tree u_sel_tree (
    .clk               (clk),
    .rst_n             (rst_n_stage1),
    .scan_en           (scan_en),
    .event_valid       (event_valid && event_accept),
    .event_queue       (event_queue),
    .event_nonempty    (event_nonempty),
    .fire_valid        (grant_fire),
    .retire_valid      (retire_valid),
    .retire_queue      (retire_queue),
    .retire_class      (retire_class),
    .retire_turn_end   (retire_turn_end),
    .retire_negative   (retire_tokens[TOKEN_BITS-1]),
    .refill_valid      (refill_valid && refill_write),
    .refill_queue      (refill_queue),
    .refill_negative   (refill_tokens[TOKEN_BITS-1]),
    .config_valid      (config_go && config_write),
    .config_queue      (config_queue),
    .config_class      (config_write_data[26:24]),
    .config_shaper     (config_write_data[27]),
    .credit_ok         (credit_ok),
    .paused            (paused),
    .visit_next        (refill_reading),
    .visit_bank        (visit_bank),
    .config_go         (config_go),
    .config_bank       (config_queue[4]),
    .pick              (pick),
    .candidate_queue   (candidate_queue),
    .stage3_valid      (stage3_valid),
    .stage3_onehot     (stage3_onehot),
    .stage3_port       (stage3_port),
    .stage3_queue      (stage3_queue),
    .stage3_class      (stage3_class)
  );

  // --------------------------------------------------------- queue state
  state_rmw u_state_rmw (
    .clk               (clk),
    .rst_n             (rst_n_stage1),
    .pin_rst_n         (rst_n),
    .scan_en           (scan_en),
    .pick              (pick),
    .candidate_queue   (candidate_queue),
    .stage3_valid      (stage3_valid),
    .stage3_onehot     (stage3_onehot),
    .stage3_port       (stage3_port),
    .stage3_queue      (stage3_queue),
    .stage3_class      (stage3_class),
    .grant_fire        (grant_fire),
    .grant_turn_end    (grant_turn_end),
    .grant_length      (grant_length),
    .retire_valid      (retire_valid),
    .retire_queue      (retire_queue),
    .retire_class      (retire_class),
    .retire_turn_end   (retire_turn_end),
    .retire_tokens     (retire_tokens),
    .visit_next        (visit_next),
    .visit_read        (visit_read),
    .visit_queue       (visit_queue),
    .prefetch_read     (prefetch_read),
    .prefetch_queue    (prefetch_queue),
    .visit_tokens      (visit_tokens),
    .visit_known       (visit_known),
    .prefetch_shaper   (prefetch_shaper),
    .prefetch_profile  (prefetch_profile),
    .prefetch_known    (prefetch_known),
    .refill_valid      (refill_valid),
    .refill_queue      (refill_queue),
    .refill_write      (refill_write),
    .refill_tokens     (refill_tokens),
    .config_go         (config_go),
    .config_queue      (config_queue),
    .config_write      (config_write),
    .config_write_data (config_write_data),
    .config_read_data  (config_read_data),
    .event_valid       (event_valid),
    .event_queue       (event_queue),
    .event_nonempty    (event_nonempty),
    .event_length      (event_length),
    .event_accept      (event_accept)
  );

  // -------------------------------------------------------------- refill
  refill_scan u_refill_scan (
    .clk               (clk),
    .rst_n             (rst_n_stage1),
    .pin_rst_n         (rst_n),
    .slice_parity      (slice_id[0]),
    .visit_next        (visit_next),
    .visit_read        (visit_read),
    .visit_queue       (visit_queue),
    .prefetch_read     (prefetch_read),
    .prefetch_queue    (prefetch_queue),
    .visit_bank        (visit_bank),
    .visit_tokens      (visit_tokens),
    .visit_known       (visit_known),
    .prefetch_shaper   (prefetch_shaper),
    .prefetch_profile  (prefetch_profile),
    .prefetch_known    (prefetch_known),
    .retire_valid      (retire_valid),
    .retire_queue      (retire_queue),
    .retire_tokens     (retire_tokens),
    .profile_req_valid (profile_req_valid),
    .profile_req_index (profile_req_index),
    .profile_rsp_valid (profile_rsp_valid),
    .profile_rsp_data  (profile_rsp_data),
    .refill_valid      (refill_valid),
    .refill_queue      (refill_queue),
    .refill_write      (refill_write),
    .refill_tokens     (refill_tokens)
  );

  // --------------------------------------------------------------- pause
  pause_timer u_pause_timer (
    .clk       (clk),
    .pin_rst_n (rst_n_stage3),
    .rst_n     (rst_n_stage4),
    .scan_en   (scan_en),
    .pfc_valid (pfc_valid),
    .pfc_data  (pfc_data),
    .time_now  (time_now),
    .paused    (paused)
  );

  // --------------------------------------------------------------- grant
  grant_out u_grant_out (
    .clk          (clk),
    .pin_rst_n    (rst_n),
    .rst_n        (rst_n_stage1),
    .scan_en      (scan_en),
    .port_credit  (port_credit),
    .stage3_onehot (stage3_onehot),
    .stage3_port  (stage3_port),
    .stage3_queue (stage3_queue),
    .stage3_class (stage3_class),
    .turn_end     (grant_turn_end),
    .length       (grant_length),
    .paused       (paused),
    .grant_fire   (grant_fire),
    .credit_ok    (credit_ok),
    .credit_count (credit_count),
    .grant_count  (grant_count),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data)
  );

  // ---------------------------------------------------------- ring stop
  ring_stop u_ring_stop (
    .clk               (clk),
    .rst_n             (rst_n_stage1),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_response  (ring_in_response),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_response (ring_out_response),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .credit_count      (credit_count),
    .paused            (paused),
    .grant_count       (grant_count),
    .visit_next        (visit_next),
    .config_go         (config_go),
    .config_queue      (config_queue),
    .config_write      (config_write),
    .config_write_data (config_write_data),
    .config_read_data  (config_read_data)
  );

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
