// ============================================================================
// regrant_invariants.svh : release 2.0 helper invariants of the proof
// ============================================================================

  // ------------------------------------------------------ register access
  // go_gap counts the cycles since the selection last gave an access its
  // bank, pending_age those since the current access started to wait.
  logic       config_pending;
  logic [4:0] go_gap;
  logic [4:0] pending_age;
  logic [4:0] force_gap;

  assign config_pending = dut.config_pending;

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1) begin
      go_gap      <= '1;
      pending_age <= '0;
      force_gap   <= '1;
    end else begin
      if (config_go)
        go_gap <= 5'd1;
      else if (go_gap != '1)
        go_gap <= go_gap + 5'd1;
      if (!config_pending || config_go)
        pending_age <= '0;
      else if (pending_age != '1)
        pending_age <= pending_age + 5'd1;
      if (dut.u_sel_tree.force_access)
        force_gap <= 5'd1;
      else if (force_gap != '1)
        force_gap <= force_gap + 5'd1;
    end
  end

  // With the ring stop cut, an access waits until it is given its bank,
  // keeps its queue meanwhile, and the next one starts ACCESS_GAP cycles
  // after that at the earliest. The access check proves these.
  logic [6:0] held_queue;
  logic       was_pending;
  logic       was_go;

  always_ff @(posedge clk) begin
    held_queue  <= dut.config_queue;
    was_pending <= config_pending;
    was_go      <= config_go;
  end

  logic access_kept;

  always_comb begin
    access_kept = dut.rst_n_stage1 || !config_pending;
    if (started == 2'd3) begin
      if (was_pending && !was_go)
        access_kept &= config_pending && dut.config_queue == held_queue;
      if (was_go)
        access_kept &= !config_pending;
      if (config_pending && !was_pending)
        access_kept &= ACCESSES && go_gap >= 5'(ACCESS_GAP);
    end
    if (RING_CUT)
      assume (access_kept);
  end

  // ------------------------------------------------------------- ring stop
  // Only the slot inside the slice is in the ring stop, and a slot that
  // has not got its bank yet arrived RING_GAP cycles after the last one
  // that did had left.
  logic ring_ok;

  always_comb begin
    ring_ok = !dut.u_ring_stop.in_valid || (ring_inside && slot_age == 5'd1);
    if (dut.u_ring_stop.access_busy)
      ring_ok &= ring_inside && slot_config && slot_age >= 5'd2
                 && dut.u_ring_stop.access_age == slot_age - 5'd2;
    if (config_pending)
      ring_ok &= !served && 5'(dut.u_sel_tree.config_wait) + 5'd2 <= slot_age;
    if (ring_inside)
      ring_ok &= dut.u_ring_stop.in_valid || dut.u_ring_stop.access_busy || ring_out_valid;
    else
      ring_ok &= !dut.u_ring_stop.access_busy && !ring_out_valid
                 && (go_gap == '1 || go_gap > ring_quiet);
    if (ring_inside && !served)
      ring_ok &= go_gap == '1 || 6'(go_gap) > 6'(slot_age) + 6'(RING_GAP);

    // the access waits at most FORCE_WAIT cycles for its bank and its state
    // copy takes at most COPY_BOUND cycles from its arrival
    if (config_pending)
      ring_ok &= 5'(dut.u_sel_tree.config_wait) == slot_age - 5'd2 && slot_age <= 5'd10;
    if (dut.u_sel_tree.force_access)
      ring_ok &= slot_age == 5'd10;
    if (dut.copy_pending)
      ring_ok &= slot_age <= 5'(COPY_BOUND);
    if (dut.u_ring_stop.config_reading || dut.u_ring_stop.bank_written)
      ring_ok &= slot_age <= 5'd11;

    // one access is either a read or a write, answered once
    if (dut.u_ring_stop.config_reading)
      ring_ok &= !dut.config_write && !config_pending && !dut.copy_pending
                 && !dut.u_ring_stop.bank_written && served;
    if (dut.u_ring_stop.bank_written)
      ring_ok &= dut.config_write && !config_pending && served;
    if (dut.copy_pending)
      ring_ok &= dut.config_write && (config_pending || dut.u_ring_stop.bank_written);
  end

  // ---------------------------------------------------------------- refill
  // The refill's slots hold the visits that follow the latest visit cycle,
  // and its unread flags are the open visits that have not read.
  function automatic logic [7:0] visit_after(input logic [7:0] visit, input int count);
    return 9'(visit) + 9'(count) >= 9'(VISITS) ? 8'(9'(visit) + 9'(count) - 9'(VISITS))
                                              : 8'(9'(visit) + 9'(count));
  endfunction

  logic [7:0] latest_visit;
  logic       refill_ok;

  assign latest_visit = 8'(schedule >> 1);

  always_comb begin
    // slots hold any value after the release until they are loaded, slot 6
    // in the cycle after the first visit cycle and slot k two cycles after
    // slot k + 1
    refill_ok = dut.u_refill_scan.visit_next == !schedule[0]
                && dut.u_refill_scan.visit_index == visit_after(latest_visit, int'(schedule[0]));
    if (elapsed == 5'd1)
      refill_ok &= dut.u_refill_scan.slot_known == '0 && dut.u_refill_scan.requested == '0
                   && !dut.u_refill_scan.current_known && dut.u_refill_scan.unread == '0
                   && dut.u_refill_scan.arriving == '0 && done == '1;
    for (int d = 0; d < 3; d++) begin
      if (open_now[d] && open_exempt[d])
        refill_ok &= done_now[open_visit[d][0]];
    end

    // a grant update retires two cycles after its win
    if (dut.u_state_rmw.operand_valid)
      refill_ok &= dut.u_sel_tree.won[1] == 8'(1) << dut.u_state_rmw.operand_queue[6:4];

    // a refill result waits for its state bank at most until the next but
    // one visit's result
    for (int b = 0; b < 4; b++) begin
      if (dut.u_state_rmw.refill_held[b])
        refill_ok &= (schedule[0] && 2'(b) == 2'(latest_visit - 8'd1)) || 2'(b) == 2'(latest_visit - 8'd2);
    end
    if (6'(elapsed) + 6'(slice_id[0]) >= 6'd16 || dut.u_refill_scan.current_known)
      refill_ok &= dut.u_refill_scan.current_queue
                   == visit_queue(latest_visit == '0 ? 8'(VISITS - 1) : latest_visit - 8'd1);
    for (int k = 0; k < 6; k++) begin
      if (6'(elapsed) + 6'(slice_id[0]) >= 6'(14 - 2 * k) || dut.u_refill_scan.slot_known[k]
          || (k >= 4 && dut.u_refill_scan.arriving[k]))
        refill_ok &= dut.u_refill_scan.slot_queue[k] == visit_queue(visit_after(latest_visit, k));
    end
    if (schedule[0]) begin
      if (6'(elapsed) + 6'(slice_id[0]) >= 6'd3)
        refill_ok &= dut.u_refill_scan.slot_queue[6] == visit_queue(visit_after(latest_visit, 6));
      refill_ok &= dut.u_refill_scan.unread[6] == (open_now[2] && !done_now[open_visit[2][0]]);
      refill_ok &= dut.u_refill_scan.unread[5] == (open_now[0] && !done_now[open_visit[0][0]]);
    end else begin
      refill_ok &= !dut.u_refill_scan.unread[6];
      refill_ok &= dut.u_refill_scan.unread[5] == (open_now[1] && !done_now[open_visit[1][0]]);
    end
  end

  // ============================================================ invariants
  // Rivals that rank ahead of the lone port and can be offered now. From
  // w + 7 on no other rival can join them, and each cycle in which the lone
  // port is not chosen removes one of them or is a forced register cycle.
  logic [PORTS-1:0] ahead;
  logic [3:0]       ahead_count;
  logic [1:0]       forced;

  always_comb begin
    ahead_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      ahead[p] = p != LONE_PORT && precedes[p][LONE_PORT] && dut.u_sel_tree.candidate_valid[p]
                 && !won[0][p] && !won[1][p] && !won[2][p];
      ahead_count = ahead_count + 4'(ahead[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!dut.rst_n_stage1 || lone_pick)
      forced <= '0;
    else if (dut.u_sel_tree.force_access && forced != '1)
      forced <= forced + 2'd1;
  end

  // From w + 2, when the order holds the lone port's new deadline, up to
  // w + 7 a rival counts when it can still be offered ahead of the lone
  // port in w + 7. latest[p] is the last cycle, counted from w, in which
  // its offer may appear: a rival within its loop may come back until since
  // reaches 5, and one past it must stay offered. Every cycle up to w + 6
  // in which a counted rival is offered chooses one of them, so at most two
  // of them are left in w + 7, one more after a forced cycle.
  logic [PORTS-1:0] counted;
  logic [3:0]       latest [PORTS];
  logic [3:0]       later  [8];
  logic             room;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic ranked;
      logic offered;
      logic loop;

      ranked  = p != LONE_PORT && precedes[p][LONE_PORT] && !won[0][p];
      offered = dut.u_sel_tree.candidate_valid[p] && !won[1][p] && !won[2][p];
      loop    = since[p] <= 4'd4;
      counted[p] = 1'b0;
      latest[p]  = '0;
      if (ranked && loop) begin
        counted[p] = 1'b1;
        latest[p]  = 4'(won_age) + 4'd5 - since[p];
      end else if (ranked && offered) begin
        counted[p] = 1'b1;
        latest[p]  = 4'(won_age);
      end
    end

    room = 1'b1;
    for (int j = 0; j < 8; j++) begin
      later[j] = '0;
      for (int p = 0; p < PORTS; p++)
        later[j] = later[j] + 4'(counted[p] && latest[p] >= 4'(j));
      if (j >= int'(won_age))
        room &= later[j] <= 4'(9 - j) + 4'(forced);
    end
  end

  // Steps of the count, one cycle apart: a counted rival was counted before
  // with no later limit, the chosen rival leaves, a cycle that offers a
  // counted rival chooses one, and after a cycle without such an offer or a
  // forced cycle every rival left had a limit past it.
  logic [PORTS-1:0] last_counted;
  logic [3:0]       last_latest [PORTS];
  logic [PORTS-1:0] last_pick;
  logic             last_busy;
  logic             last_force;
  logic             stepping;
  logic             step_ok;

  always_ff @(posedge clk) begin
    last_counted <= counted;
    last_latest  <= latest;
    last_pick    <= dut.u_sel_tree.pick;
    last_busy    <= (counted & dut.u_sel_tree.offer) != '0;
    last_force   <= dut.u_sel_tree.force_access;
    stepping     <= dut.rst_n_stage1 && watch && won_age >= 5'd2 && won_age < 5'd7 && !lone_pick;
  end

  always_comb begin
    step_ok = 1'b1;
    if (stepping && watch && won_age >= 5'd3 && won_age <= 5'd7) begin
      for (int p = 0; p < PORTS; p++) begin
        if (counted[p])
          step_ok &= last_counted[p] && (latest[p] == 4'(won_age) || latest[p] <= last_latest[p]);
        if (last_pick[p])
          step_ok &= !counted[p];
        if (counted[p] && !last_busy && !last_force)
          step_ok &= last_latest[p] >= 4'(won_age);
      end
      if (last_busy)
        step_ok &= (last_pick & last_counted) != '0;
    end
  end

  // The lone port's selector holds the lone queue alone. In a checked
  // interval the answer is in the intake in w + 4 and sets the head in
  // w + 5, and from then on the queue requests until its next win.
  logic [QUEUES_PER_PORT-1:0] head_valid;
  logic [QUEUES_PER_PORT-1:0] pending_update;
  logic [QUEUES_PER_PORT-1:0] awaiting;
  logic [QUEUES_PER_PORT-1:0] others;
  logic                       loop_ok;

  assign head_valid     = dut.u_sel_tree.g_port[LONE_PORT].u_port_select.head_valid;
  assign pending_update = dut.u_sel_tree.g_port[LONE_PORT].u_port_select.pending;
  assign awaiting       = dut.u_sel_tree.g_port[LONE_PORT].u_port_select.awaiting;
  assign others         = ~(QUEUES_PER_PORT'(1) << lone_queue);

  always_comb begin
    loop_ok = ((head_valid | pending_update | awaiting) & others) == '0;
    for (int c = 0; c < CLASSES; c++)
      loop_ok &= (dut.u_sel_tree.g_port[LONE_PORT].u_port_select.request[c] & others) == '0;
    if (dut.u_sel_tree.candidate_valid[LONE_PORT])
      loop_ok &= dut.u_sel_tree.candidate_queue[LONE_PORT] == lone_queue;
    if (won[0][LONE_PORT])
      loop_ok &= dut.stage3_queue == lone_queue;

    // the queue manager's view follows the head flag one stage later
    if (head_valid[lone_queue])
      loop_ok &= held && !owed;
    if (owed)
      loop_ok &= !held && !head_valid[lone_queue];
    if (dut.u_evt_intake.event_valid && dut.u_evt_intake.event_queue == lone)
      loop_ok &= !owed && held == dut.u_evt_intake.event_nonempty;
    if (held && !owed && !head_valid[lone_queue])
      loop_ok &= lone_grant || (dut.u_evt_intake.event_valid && dut.u_evt_intake.event_queue == lone);

    // stages 1 and 2 were formed from a valid head, and a grant is in
    // flight exactly while its update is pending
    for (int c = 0; c < CLASSES; c++)
      loop_ok &= dut.u_sel_tree.g_port[LONE_PORT].u_port_select.class_any[c]
                 == (dut.u_sel_tree.g_port[LONE_PORT].u_port_select.request[c] != '0);
    if (dut.u_sel_tree.g_port[LONE_PORT].u_port_select.class_any != '0)
      loop_ok &= head_valid[lone_queue] || won[1][LONE_PORT];
    if (dut.u_sel_tree.candidate_valid[LONE_PORT])
      loop_ok &= head_valid[lone_queue] || won[1][LONE_PORT] || won[2][LONE_PORT];
    if (awaiting[lone_queue])
      loop_ok &= owed || (dut.u_evt_intake.event_valid && dut.u_evt_intake.event_queue == lone);
    if (pending_update[lone_queue])
      loop_ok &= won[1][LONE_PORT];
    loop_ok &= lone_grant == pending_update[lone_queue];
    if (watch && won_age == 5'd1)
      loop_ok &= head_valid[lone_queue] && held && !owed;
    if (watch && won_age == 5'd2)
      loop_ok &= !head_valid[lone_queue] && pending_update[lone_queue] && held && !owed;
    if (watch && won_age == 5'd3)
      loop_ok &= !head_valid[lone_queue] && !pending_update[lone_queue] && !held && owed;
    if (watch && won_age == 5'd4)
      loop_ok &= !head_valid[lone_queue] && !pending_update[lone_queue] && held && !owed
                 && dut.u_evt_intake.event_valid && dut.u_evt_intake.event_queue == lone
                 && dut.u_evt_intake.event_nonempty;
    if (watch && won_age >= 5'd5)
      loop_ok &= head_valid[lone_queue] && !pending_update[lone_queue] && !awaiting[lone_queue]
                 && held && !owed;
    if (watch && won_age >= 5'd6)
      loop_ok &= dut.u_sel_tree.g_port[LONE_PORT].u_port_select.class_any != '0;
  end

  // A forced cycle gives the access its bank after FORCE_WAIT cycles of
  // waiting, and an access starts ACCESS_GAP cycles after the previous one
  // was given its bank.
  logic access_ok;

  always_comb begin
    access_ok = dut.u_sel_tree.config_wait <= 4'd8;
    if (!config_pending)
      access_ok &= dut.u_sel_tree.config_wait == '0 && !dut.u_sel_tree.force_access;
    else
      access_ok &= 5'(dut.u_sel_tree.config_wait) <= pending_age
                   && (go_gap == '1 || 6'(go_gap) >= 6'(pending_age) + 6'(ACCESS_GAP));
    if (dut.u_sel_tree.force_access)
      access_ok &= config_pending && dut.u_sel_tree.config_wait == 4'd8;
    access_ok &= force_gap >= go_gap || force_gap == '1;
    if (!ACCESSES)
      access_ok &= !config_pending && forced == '0;
  end

  always_comb begin
    if (started != 2'd0)
      staging: assert (dut.rst_n_stage1 == (started == 2'd3) && (elapsed == '0) == (started != 2'd3)
                       && schedule < 9'(SWEEP)
                       && (started != 2'd3 || elapsed == '1
                           || schedule == ahead_of(slice_id[0] ? 9'd0 : 9'(SWEEP - 1), int'(elapsed) - 1)));
    if (started == 2'd3) begin
      order: assert (order_ok);
      lone_order: assert (lone_ok);
      if (watch && won_age >= 5'd2 && won_age <= 5'd7)
        waiting_rivals: assert (room);
      count_steps: assert (step_ok);
      if (watch && won_age >= 5'd7 && won_age <= 6'(BOUND))
        pending: assert (6'(ahead_count) + won_age <= 6'd9 + 6'(forced));
      if (watch && won_age != '0 && won_age <= 6'(BOUND))
        forced_once: assert (forced <= 2'd1);
      if (won_age != '0 && won_age != '1 && forced != '0)
        forced_inside: assert (force_gap < won_age);
      access_order: assert (access_ok);
      if (!LONE_CUT)
        loop_order: assert (loop_ok);
      refill_order: assert (refill_ok);
      if (!RING_CUT) begin
        access_rules: assert (access_kept);
        ring_order: assert (ring_ok);
      end
    end
  end
