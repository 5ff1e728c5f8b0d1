// ============================================================================
// regrant_proof.sv : lone queue re-grant bound at the slice pins
// ============================================================================

module regrant_proof
  import sched_pkg::*;
#(
  parameter int LONE_PORT    = 7,
  parameter int BOUND        = 10,
  parameter int RING_GAP     = 12,
  parameter int ACCESS_GAP   = 15,
  parameter int ANSWER_BOUND = 12,
  parameter int COPY_BOUND   = 6,
  parameter int READ_EARLY   = 11,
  parameter int READ_LATE    = 9,
  parameter bit DROPS        = 1'b1,
  parameter bit ACCESSES     = 1'b1,
  parameter bit QM_RULES     = 1'b0,
  parameter bit LONE_CUT     = 1'b0,
  parameter bit RING_CUT     = 1'b0,
  parameter bit ANY_START    = 1'b0
)
(
  input  logic        clk,
  input  logic [3:0]  lone_queue,
  input  logic [1:0]  slice_id,
  input  logic        watch_next,
  input  logic        qm_evt_valid,
  input  logic [19:0] qm_evt_data,
  input  logic [7:0]  port_credit,
  input  logic [27:0] time_now,
  input  logic        profile_rsp_valid,
  input  logic [63:0] profile_rsp_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_response,
  input  logic [13:0] ring_in_address,
  input  logic [31:0] ring_in_data
);

  // ================================================================ reset
  // The core reset is held for the first two cycles and then released for
  // good. Flops without a reset start from any value.
  logic [1:0] started = ANY_START ? 2'd3 : 2'd0;
  logic       first   = 1'b1;
  logic       rst_n;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (started != 2'd3)
      started <= started + 2'd1;
  end

  assign rst_n = started[1];

  logic [3:0] kept_queue;
  logic [1:0] kept_slice;

  always_ff @(posedge clk) begin
    kept_queue <= lone_queue;
    kept_slice <= slice_id;
  end

  // The staged resets power up low, as an unknown reads in the slice's own
  // checks.
  always_comb begin
    if (started != 2'd0)
      assume (lone_queue == kept_queue && slice_id == kept_slice);
    else
      assume (!dut.rst_n_stage1);
  end

  // ================================================================ slice
  logic        qm_evt_ready;
  logic        grant_valid;
  logic [19:0] grant_data;
  logic        profile_req_valid;
  logic [7:0]  profile_req_index;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_response;
  logic [13:0] ring_out_address;
  logic [31:0] ring_out_data;
  logic [3:0]  scan_out;

  sched_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (slice_id),
    .qm_evt_valid      (qm_evt_valid),
    .qm_evt_ready      (qm_evt_ready),
    .qm_evt_data       (qm_evt_data),
    .grant_valid       (grant_valid),
    .grant_data        (grant_data),
    .port_credit       (port_credit),
    .pfc_valid         (1'b0),
    .pfc_data          ('0),
    .time_now          (time_now),
    .profile_req_valid (profile_req_valid),
    .profile_req_index (profile_req_index),
    .profile_rsp_valid (profile_rsp_valid),
    .profile_rsp_data  (profile_rsp_data),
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
    .scan_en           (1'b0),
    .scan_in           (4'b0),
    .scan_out          (scan_out)
  );

  // ================================================================ lone queue
  localparam logic [2:0] PORT = 3'(LONE_PORT);

  logic [6:0] lone;
  logic       lone_pick;
  logic       lone_grant;
  logic       lone_event;
  logic       transfer;

  assign lone       = {PORT, lone_queue};
  assign lone_pick  = dut.u_sel_tree.pick[LONE_PORT] && dut.rst_n_stage1;
  assign lone_grant = grant_valid && grant_data[6:0] == lone;
  assign lone_event = qm_evt_valid && qm_evt_data[6:0] == lone;
  assign transfer   = qm_evt_valid && qm_evt_ready;

  // ---------------------------------------------------- queue manager view
  // held: the slice holds a head of the lone queue that it has not granted.
  // owed: a grant of it has not been answered yet.
  logic held;
  logic owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (lone_grant)
        held <= 1'b0;
      else if (transfer && lone_event && qm_evt_data[7])
        held <= 1'b1;
      if (lone_grant)
        owed <= 1'b1;
      else if (transfer && lone_event)
        owed <= 1'b0;
    end
  end

  // ------------------------------------------------------------- intervals
  // Each stage 3 win of the lone port in cycle w opens an interval, which is
  // checked when watch_next is high in that cycle. won_age is t - w in cycle
  // t. The win is granted at the pins in w + 2 and answered in w + 3.
  // closing marks the two cycles after the win that ends a checked
  // interval, in which its grant is still due.
  logic       watch;
  logic [5:0] won_age;
  logic [1:0] closing;
  logic       measured;

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1) begin
      watch   <= 1'b0;
      won_age <= '0;
      closing <= '0;
    end else begin
      closing <= {closing[0], lone_pick && watch};
      if (lone_pick) begin
        watch   <= watch_next;
        won_age <= 6'd1;
      end else if (won_age != '0 && won_age != '1) begin
        won_age <= won_age + 6'd1;
      end
    end
  end

  assign measured = watch && won_age != '0;

  // With QM_RULES every queue's events keep the same rules, from the queue
  // manager's view of each queue.
  logic [QUEUES-1:0] queue_held;
  logic [QUEUES-1:0] queue_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_held <= '0;
      queue_owed <= '0;
    end else begin
      if (grant_valid) begin
        queue_held[grant_data[6:0]] <= 1'b0;
        queue_owed[grant_data[6:0]] <= 1'b1;
      end
      if (transfer) begin
        queue_owed[qm_evt_data[6:0]] <= 1'b0;
        if (qm_evt_data[7])
          queue_held[qm_evt_data[6:0]] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------- event rules
  logic        waiting;
  logic [19:0] waiting_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else
      waiting <= qm_evt_valid && !qm_evt_ready;
    waiting_data <= qm_evt_data;
  end

  always_comb begin
    if (rst_n) begin
      if (waiting)
        assume (qm_evt_valid && qm_evt_data == waiting_data);
      if (qm_evt_valid && qm_evt_data[6:4] == PORT)
        assume (qm_evt_data[3:0] == lone_queue);
      if (lone_event)
        assume (owed || (!held && qm_evt_data[7]));
      if (qm_evt_valid && QM_RULES)
        assume (queue_owed[qm_evt_data[6:0]] || (!queue_held[qm_evt_data[6:0]] && qm_evt_data[7]));
      if (qm_evt_valid)
        assume (qm_evt_data[7] == (qm_evt_data[19:8] != '0));
    end
  end

  // --------------------------------------------------------------- premise
  // In a checked interval the answer is presented in the cycle after the
  // grant, and the lone port holds credit and is not paused while its
  // grants are due. The queue conforms (shaper disabled or tokens left).
  logic due;

  assign due = measured || closing != '0;

  always_comb begin
    if (rst_n && watch && won_age == 5'd3)
      assume (lone_event && qm_evt_data[7]);
    if (rst_n && due) begin
      assume (dut.credit_ok[LONE_PORT]);
      assume (dut.paused[PORT*CLASSES +: CLASSES] == '0);
      assume (dut.u_sel_tree.g_port[LONE_PORT].u_port_select.conforming[lone_queue]);
    end
    if (rst_n && !DROPS)
      assume (dut.grant_fire == dut.stage3_valid);
  end

  // ---------------------------------------------------------- register ring
  // One slot is on the ring at a time. A slot that leaves this slice goes
  // round the other three slices and the master before the next one comes.
  logic       ring_inside;
  logic [4:0] ring_quiet;

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1) begin
      ring_inside <= 1'b0;
      ring_quiet  <= 5'(RING_GAP);
    end else begin
      if (ring_in_valid)
        ring_inside <= 1'b1;
      else if (ring_out_valid)
        ring_inside <= 1'b0;
      if (ring_out_valid)
        ring_quiet <= 5'd1;
      else if (ring_quiet != '1)
        ring_quiet <= ring_quiet + 5'd1;
    end
  end

  always_comb begin
    if (ring_in_valid) begin
      assume (ACCESSES && started == 2'd3);
      assume (!ring_inside && ring_quiet >= 5'(RING_GAP));
    end
  end

  // ---------------------------------------------------------- access bound
  // A QUEUE_CONFIG request for this slice at ring_in is answered at
  // ring_out within ANSWER_BOUND cycles. slot_age counts from the cycle in
  // which the slot arrived, and served marks a slot that got its bank.
  logic       config_go;
  logic       config_request;
  logic [4:0] slot_age;
  logic       slot_config;
  logic       served;

  assign config_go      = dut.config_go;
  assign config_request = ring_in_valid && !ring_in_response && ring_in_address[13:12] == slice_id
                          && ring_in_address[11:9] == 3'b000 && ring_in_address[1:0] == 2'b00;

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1) begin
      slot_age    <= '0;
      slot_config <= 1'b0;
      served      <= 1'b0;
    end else if (ring_in_valid) begin
      slot_age    <= 5'd1;
      slot_config <= config_request;
      served      <= 1'b0;
    end else begin
      if (slot_age != '0 && slot_age != '1)
        slot_age <= slot_age + 5'd1;
      if (config_go)
        served <= 1'b1;
    end
  end

  // ------------------------------------------------------- refill schedule
  // schedule is the pin cycle less 2 - p, modulo one sweep of 272 cycles,
  // so visit j of the sweep is nominally in the cycle where schedule is 2j.
  // The window of a visit in cycle v is v - READ_EARLY to v - READ_LATE.
  // A read of a state bank that stage 3 does not read is the refill's, and
  // its entry names the visit. done holds, for each parity of the visit
  // number, whether the open visit has read. The first six visits after
  // the release read nothing, because their windows start before it.
  localparam int SWEEP  = SWEEP_CYCLES;
  localparam int VISITS = QUEUES + IDLE_VISITS;

  logic [8:0] schedule;

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1)
      schedule <= slice_id[0] ? 9'd0 : 9'(SWEEP - 1);
    else
      schedule <= schedule == 9'(SWEEP - 1) ? '0 : schedule + 9'd1;
  end

  function automatic logic [8:0] ahead_of(input logic [8:0] from, input int cycles);
    return 10'(from) + 10'(cycles) >= 10'(SWEEP) ? 9'(10'(from) + 10'(cycles) - 10'(SWEEP))
                                                : 9'(10'(from) + 10'(cycles));
  endfunction

  function automatic logic [6:0] visit_queue(input logic [7:0] visit);
    return {visit[2:0], visit[6:3]};
  endfunction

  logic [4:0] elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      elapsed <= '0;
    else if (elapsed != '1)
      elapsed <= elapsed + 5'd1;
  end

  // Open visits lie READ_LATE to READ_EARLY cycles ahead. Two of them, of
  // different parity, are open in every other cycle.
  logic [7:0] open_visit  [3];
  logic [2:0] open_now;
  logic [2:0] open_exempt;
  logic [1:0] done;
  logic [1:0] done_now;
  logic [1:0] read_now;
  logic [3:0] refill_read;
  logic [6:0] read_queue [4];
  logic       window_ok;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [8:0] nominal;
      nominal        = ahead_of(schedule, READ_LATE + d);
      open_visit[d]  = 8'(nominal >> 1);
      open_now[d]    = !nominal[0] && open_visit[d] < 8'(QUEUES);
      open_exempt[d] = 6'(elapsed) + 6'(READ_LATE + d) <= 6'(12) - 6'(slice_id[0]);
    end

    for (int b = 0; b < 4; b++) begin
      refill_read[b] = dut.u_state_rmw.state_read_enable[b] && !dut.u_sel_tree.pick[b]
                       && !dut.u_sel_tree.pick[b + 4];
      read_queue[b]  = {dut.u_state_rmw.state_read_address[b][4], 2'(b),
                        dut.u_state_rmw.state_read_address[b][3:0]};
    end

    // a visit whose window opens now has not read yet
    done_now = done;
    if (open_now[2] && !open_exempt[2])
      done_now[open_visit[2][0]] = 1'b0;

    // every refill read is the first of an open visit
    window_ok = 1'b1;
    read_now  = '0;
    for (int b = 0; b < 4; b++) begin
      if (refill_read[b]) begin
        logic hit;
        hit = 1'b0;
        for (int d = 0; d < 3; d++) begin
          if (open_now[d] && read_queue[b] == visit_queue(open_visit[d])
              && !done_now[open_visit[d][0]]) begin
            hit = 1'b1;
            read_now[open_visit[d][0]] = 1'b1;
          end
        end
        window_ok &= hit;
      end
    end

    // a visit has read by the last cycle of its window
    if (open_now[0] && !open_exempt[0])
      window_ok &= done_now[open_visit[0][0]] || read_now[open_visit[0][0]];

    // results come in the nominal cycle after the visit's own
    if (dut.u_refill_scan.refill_valid)
      window_ok &= !schedule[0] && dut.u_refill_scan.refill_queue
                   == visit_queue(schedule == '0 ? 8'(VISITS - 1) : 8'(schedule >> 1) - 8'd1);
  end

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1)
      done <= '1;
    else
      done <= done_now | read_now;

  end
  // ========================================================== stage 3 order
  // Stage 3 order: each hold-out stage holds at most one port, since reads
  // 0 and 1 in the last two hold-out cycles of a win and then counts on to
  // 15, and the lower count belongs to the later win. Within the loop a
  // port keeps its win's deadline, and a fresh offer only moves it later.
  // The registered order follows deadlines and ages.
  logic [PORTS-1:0]  won [3];
  logic [3:0]        since [PORTS];
  logic signed [5:0] remaining [PORTS];
  logic [PORTS-1:0]  older [PORTS];
  logic [PORTS-1:0]  precedes [PORTS];
  logic              order_ok;

  always_comb begin
    for (int k = 0; k < 3; k++)
      won[k] = dut.u_sel_tree.won[k];
    for (int p = 0; p < PORTS; p++) begin
      since[p]     = dut.u_sel_tree.since[p];
      remaining[p] = dut.u_sel_tree.remaining[p];
      older[p]     = dut.u_sel_tree.older[p];
      precedes[p]  = dut.u_sel_tree.precedes[p];
    end

    order_ok = dut.u_sel_tree.stage3_valid == (won[0] != '0);
    for (int k = 0; k < 3; k++)
      order_ok &= (won[k] & (won[k] - 8'd1)) == '0;
    order_ok &= (won[0] & (won[1] | won[2])) == '0;
    order_ok &= (won[1] & won[2]) == '0;
    for (int p = 0; p < PORTS; p++) begin
      order_ok &= !older[p][p];
      order_ok &= won[1][p] == (since[p] == 4'd0);
      order_ok &= won[2][p] == (since[p] == 4'd1);
      order_ok &= remaining[p] <= 6'sd10;
      if (since[p] <= 4'd5)
        order_ok &= remaining[p] == 6'sd10 - $signed({2'b0, since[p]});
      else if (since[p] != 4'd15)
        order_ok &= remaining[p] == 6'sd10 - $signed({2'b0, since[p]})
                    || remaining[p] >= 6'sd16 - $signed({2'b0, since[p]});
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          order_ok &= older[p][q] != older[q][p];
          order_ok &= since[p] != since[q] || since[p] == 4'd15;
          order_ok &= !(since[q] < since[p]) || older[p][q];
        end
        order_ok &= precedes[p][q] == (remaining[p] < remaining[q]
                    || (remaining[p] == remaining[q] && older[p][q]));
        for (int r = 0; r < PORTS; r++)
          order_ok &= !(older[p][q] && older[q][r]) || older[p][r];
      end
    end
  end

  // The lone port's stages follow won_age, and in a checked interval it
  // keeps the deadline of its win.
  logic lone_ok;

  always_comb begin
    lone_ok = won[0][LONE_PORT] == (won_age == 5'd1)
              && won[1][LONE_PORT] == (won_age == 5'd2)
              && won[2][LONE_PORT] == (won_age == 5'd3);
    if (won_age == '0)
      lone_ok &= since[LONE_PORT] == 4'd15;
    else if (won_age >= 5'd17)
      lone_ok &= since[LONE_PORT] == 4'd15;
    else if (won_age >= 5'd2)
      lone_ok &= since[LONE_PORT] == 4'(won_age - 5'd2);
    if (watch && won_age >= 5'd2 && won_age <= 6'(BOUND))
      lone_ok &= remaining[LONE_PORT] == 6'sd12 - $signed({1'b0, won_age});
    if (watch && won_age >= 5'd7 && won_age <= 6'(BOUND))
      lone_ok &= dut.u_sel_tree.candidate_valid[LONE_PORT];
  end

  // ----------------------------------------------------- lone port stand-in
  // With the lone port's selector cut, its candidate follows the loop that
  // the loop check proves: back in w + 6 and held until the next win.
  always_comb begin
    if (rst_n && LONE_CUT && watch && won_age >= 5'd6)
      assume (dut.u_sel_tree.candidate_next[LONE_PORT]);
  end

  // ------------------------------------------------------------ any start
  // For counterexamples only: start in a win of the lone port from any
  // stage 3 state that meets the order invariants, with no access waiting.
  always_comb begin
    if (ANY_START && first)
      assume (dut.rst_n_stage1 && order_ok && lone_pick && watch_next && won_age == '0
              && !dut.u_ring_stop.config_pending && !dut.u_ring_stop.in_valid
              && dut.u_refill_scan.visit_index < 8'(QUEUES + IDLE_VISITS));
  end

  // ============================================================ properties
  always_comb begin
    if (rst_n) begin
      if (watch && won_age >= 6'(BOUND))
        regrant: assert (lone_pick);
      if (!LONE_CUT && watch && won_age >= 5'd6)
        offer_back: assert (dut.u_sel_tree.candidate_next[LONE_PORT]);
      if ((watch && won_age == 5'd2) || closing[1])
        granted: assert (lone_grant);
      if (watch && won_age == 5'd3)
        answer_taken: assert (qm_evt_ready);
    end
    if (started == 2'd3) begin
      refill_windows: assert (window_ok);
      if (!RING_CUT && slot_config && ring_inside && slot_age >= 5'(ANSWER_BOUND))
        answered: assert (ring_out_valid);
    end
  end

  always_comb begin
    if (started == 2'd3)
      ready: assert (qm_evt_ready);
  end

`ifdef RULES_2
  `include "regrant_invariants.svh"
`endif

endmodule
