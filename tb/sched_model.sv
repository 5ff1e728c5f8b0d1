// ============================================================================
// sched_model.sv : reference model of the scheduling policy
// ============================================================================

package sched_model;

  // --------------------------------------------------------------------------
  // Observation windows
  // --------------------------------------------------------------------------

  // A head announced in pin cycle x counts as visible to grants at the pins
  // from x + 9 on, and a group granted in cycle g counts as free from g + 10
  // on. The re-grant limit of 10 cycles is the only bound the interface
  // gives for either.
  localparam int HEAD_WINDOW    = 9;
  localparam int GROUP_WINDOW   = 10;

  // pause, resume and expiry at the pins
  localparam int PAUSE_LATENCY  = 6;
  localparam int RESUME_LATENCY = 9;
  localparam int EXPIRY_SCAN    = 68;
  localparam int PAUSE_HISTORY  = 16;

  // The interface states no latency for a credit pulse or for the first
  // state write after a grant. These margins only ever relax a check.
  localparam int CREDIT_WINDOW  = 10;
  localparam int FIRST_WRITE    = 10;

  // A port that surely offers a queue is granted within 16 cycles: seven
  // other ports, one refill slot and the selection stages.
  localparam int STARVE_LIMIT   = 16;
  localparam int PORT_SPACING   = 4;

  localparam longint NEVER      = -64'sd1000000;

  // selection pipeline
  localparam int RING           = 16;
  localparam int DEADLINE       = 10;
  localparam int LONE_LOOP      = 5;
  localparam int IDLE_VISITS    = 8;
  localparam int LOOKAHEAD      = 4;
  localparam int CONFIG_QUIET   = 64;

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------

  int unsigned error_count        = 0;
  int unsigned error_print_limit  = 40;
  longint      now                = 0;
  int          time_step          = 12'h3AD;
  bit [63:0]   profile_table [256];
  int          pause_stop_max     = 0;
  longint      pause_stop_samples = 0;

  // A TIME_STEP write lands in an unknown cycle, so the step is a range
  // until its response.
  int          step_low           = 12'h3AD;
  int          step_high          = 12'h3AD;

  // grants whose port and queue the model fixed, and grants checked
  // against a set of ports or queues
  longint      order_exact        = 0;
  longint      order_set          = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR cycle %0d: %s", now, text);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void time_step_write(int step);
    step_low  = step < time_step ? step : time_step;
    step_high = step > time_step ? step : time_step;
  endfunction

  function automatic void time_step_written(int step);
    time_step = step;
    step_low  = step;
    step_high = step;
  endfunction

  function automatic int profile_rate(int index);
    return int'(profile_table[index][15:0]);
  endfunction

  function automatic int profile_burst(int index);
    return int'(profile_table[index][31:16]);
  endfunction

  typedef struct {
    longint cycle;
    bit     paused;
    longint early_end;
    longint base_end;
    longint count_at;
  } pause_event_t;

  // --------------------------------------------------------------------------
  // One slice
  // --------------------------------------------------------------------------

  class slice_model;

    int          index;
    int          queues_per_port;
    int          sweep_cycles;
    bit          in_reset;

    // configuration
    bit          configured    [128];
    int          quantum       [128];
    int          profile_index [128];
    int          class_of      [128];
    bit          shaped        [128];

    // heads
    bit          head_valid    [128];
    int          head_length   [128];
    longint      head_cycle    [128];
    bit          answer_due    [128];

    // deficit round-robin
    int          deficit       [128];
    int          pointer       [8][8];

    // groups
    longint      group_grant_cycle  [8][8];
    int          group_queue        [8][8];
    bit          group_turn_end     [8][8];
    bit          group_waiting      [8][8];
    longint      group_answer_cycle [8][8];
    bit          group_strict       [8][8];

    // credits
    int          credit           [8];
    int unsigned pulse_history    [8];
    longint      port_grant_cycle [8];
    longint      offer_since      [8];

    // pause
    pause_event_t history       [8][8][PAUSE_HISTORY];
    int           history_count [8][8];
    longint       episode_start [8][8];
    longint       pfc_total;

    // Shaper phase hypotheses: one token count per refill phase, twice over.
    // The refill skips a queue until its first grant has written its state,
    // and the second set takes the refill just after that grant as skipped.
    bit          shaper_known   [128];
    bit          shaper_failed  [128];
    int          tokens         [];
    bit          alive          [];
    int          alive_count    [128];
    int          negative_count [128];
    longint      conforming_at  [128];
    longint      first_grant    [128];
    int          hypotheses;
    longint      base_cycle;
    int          shaped_list    [$];

    // statistics
    longint      grants;
    longint      grants_of     [128];
    longint      units_of      [128];

    // ------------------------------------------------ pipeline at the pins
    // Pin inputs of the last cycles, by cycle.
    longint      pin_cycle      [RING];
    int          pin_grant      [RING];
    bit          pin_turn_end   [RING];
    int          pin_length     [RING];
    bit          pin_push       [RING];
    bit [19:0]   pin_push_data  [RING];
    bit [7:0]    pin_pulses     [RING];
    bit          pin_pfc        [RING];
    bit [22:0]   pin_pfc_data   [RING];

    longint      cycle0;
    longint      mirror_cycle;

    // head event intake and state bank buffers
    int          intake_count;
    bit [19:0]   intake_entry   [2];
    bit          event_held     [4];
    int          event_held_queue  [4];
    bit          refill_held    [4];
    int          refill_held_queue [4];
    bit          state_known    [128];

    // stage 1 flags and credit counters
    bit          flag_head      [128];
    bit          flag_pending   [128];
    bit          flag_awaiting  [128];
    bit          flag_conforming [128];
    bit          tokens_known   [128];
    int          token_count    [128];
    int          credit_count   [8];
    bit [7:0]    credit_pulse_q;

    // refill sweep
    bit          visit_next;
    int          visit_index;
    bit          visited;
    bit          prefetched;
    int          visited_queue;
    int          prefetch_queue_q;
    bit          prefetch_known_q;
    bit [3:0]    ahead_requested;
    bit [3:0]    ahead_shaper;
    bit          current_visit;
    bit          current_known;
    bit          current_requested;
    bit          current_shaper;
    int          current_queue;

    // pause timer, with expiry times as ranges while the step is uncertain
    bit [63:0]   paused_may;
    bit [63:0]   paused_must;
    bit [63:0]   source_link;
    longint      expiry_low     [64];
    longint      expiry_high    [64];
    longint      link_low       [8];
    longint      link_high      [8];
    int          scan_pointer;
    int          scan_entry;
    bit          scan_read;
    longint      stored_low;
    longint      stored_high;
    longint      accumulated_low;
    longint      accumulated_high;
    longint      time_low       [RING];
    longint      time_high      [RING];

    // views of each cycle
    bit [7:0]    candidate_may_at   [RING];
    bit [7:0]    candidate_must_at  [RING];
    bit [15:0]   candidate_queues_at [RING][8];
    bit [7:0]    withhold_may_at    [RING];
    bit [7:0]    withhold_must_at   [RING];
    bit [63:0]   paused_may_at      [RING];
    bit [63:0]   paused_must_at     [RING];
    bit [7:0]    credit_ok_at       [RING];
    bit [7:0]    pick_may_at        [RING];
    bit [7:0]    pick_must_at       [RING];

    // stage 3
    longint      deadline_low   [8];
    longint      deadline_high  [8];
    longint      last_grant     [8];
    bit [7:0]    older          [8];

    // register accesses to queue configuration words
    int          config_accesses;
    bit [7:0]    config_ports;
    longint      config_quiet_at;

    function new(int slice_index, int qpp);
      index = slice_index;
      set_qpp(qpp);
      for (int q = 0; q < 128; q++) begin
        configured[q]    = 0;
        shaped[q]        = 0;
        shaper_known[q]  = 0;
        shaper_failed[q] = 0;
      end
      for (int k = 0; k < 64; k++) begin
        expiry_low[k]  = 0;
        expiry_high[k] = 0;
      end
      config_accesses = 0;
      config_ports    = '0;
      config_quiet_at = NEVER;
      reset_state(0);
    endfunction

    function void set_qpp(int qpp);
      queues_per_port = qpp;
      sweep_cycles    = 2 * (8 * qpp + 8);
      hypotheses      = 2 * sweep_cycles;
      tokens          = new [128 * hypotheses];
      alive           = new [128 * hypotheses];
    endfunction

    function string name(int q);
      return $sformatf("slice %0d queue %0d (port %0d, queue %0d)", index, q, q >> 4, q & 15);
    endfunction

    // ------------------------------------------------------------ reset
    function void reset_state(longint cycle0);
      in_reset   = 0;
      base_cycle = cycle0;
      pfc_total  = 0;
      grants     = 0;
      for (int q = 0; q < 128; q++) begin
        head_valid[q]  = 0;
        head_length[q] = 0;
        head_cycle[q]  = NEVER;
        answer_due[q]  = 0;
        deficit[q]     = 0;
        first_grant[q] = NEVER;
        grants_of[q]   = 0;
        units_of[q]    = 0;
        if (shaped[q] && configured[q])
          restart_shaper(q);
      end
      for (int p = 0; p < 8; p++) begin
        credit[p]           = 0;
        pulse_history[p]    = 0;
        port_grant_cycle[p] = NEVER;
        offer_since[p]      = NEVER;
        for (int c = 0; c < 8; c++) begin
          pointer[p][c]            = 0;
          group_grant_cycle[p][c]  = NEVER;
          group_queue[p][c]        = -1;
          group_turn_end[p][c]     = 0;
          group_waiting[p][c]      = 0;
          group_answer_cycle[p][c] = NEVER;
          group_strict[p][c]       = 0;
          history_count[p][c]      = 0;
          episode_start[p][c]      = NEVER;
        end
      end
      reset_pipeline(cycle0);
    endfunction

    // ------------------------------------------------------ configuration
    function void configure(int q, bit [31:0] word);
      bit was_shaped = shaped[q] && configured[q];
      configured[q]    = 1;
      quantum[q]       = int'(word[15:0]);
      profile_index[q] = int'(word[23:16]);
      class_of[q]      = int'(word[26:24]);
      shaped[q]        = word[27];
      if (!shaped[q])
        flag_conforming[q] = 1;
      if (shaped[q] && !was_shaped) begin
        shaped_list.push_back(q);
        shaper_known[q] = 1;
        restart_shaper(q);
      end
    endfunction

    // A profile or enable change in mid-traffic lands in an unknown sweep, so
    // the phase hypotheses of that queue are dropped for the rest of the run.
    function void forget_shaper(int q);
      shaper_known[q] = 0;
      tokens_known[q] = 0;
    endfunction

    function void restart_shaper(int q);
      int first = q * hypotheses;
      for (int h = 0; h < hypotheses; h++) begin
        tokens[first + h] = 0;
        alive[first + h]  = 1;
      end
      alive_count[q]    = hypotheses;
      negative_count[q] = 0;
      conforming_at[q]  = NEVER;
      shaper_failed[q]  = 0;
    endfunction

    // ------------------------------------------------------ certainty tests
    function bit certain_head(int q, longint n);
      return head_valid[q] && head_cycle[q] <= n - HEAD_WINDOW;
    endfunction

    // A refill reaches the grant pins through the selection stages, as a
    // head event does.
    function bit certain_conforming(int q);
      if (!shaped[q])
        return 1;
      return shaper_known[q] && !shaper_failed[q] && negative_count[q] == 0
             && conforming_at[q] <= now - HEAD_WINDOW;
    endfunction

    function bit certain_credit(int p);
      int recent = $countones(pulse_history[p] & ((1 << CREDIT_WINDOW) - 1));
      return credit[p] - recent > 0;
    endfunction

    function bit certain_group_free(int p, int c, longint n);
      if (group_grant_cycle[p][c] == NEVER)
        return 1;
      if (group_grant_cycle[p][c] > n - GROUP_WINDOW || group_waiting[p][c])
        return 0;
      return group_turn_end[p][c] || group_answer_cycle[p][c] <= n - HEAD_WINDOW;
    endfunction

    function longint late_end(pause_event_t e);
      return e.base_end + EXPIRY_SCAN + RESUME_LATENCY + (pfc_total - e.count_at);
    endfunction

    // A pause binds grants from 6 cycles after its event, and may bind them
    // earlier. A resume frees a class that was held back from 9 cycles after
    // its event. A resume that closely follows the pause it cancels may act
    // sooner, because the class can still be in the selection when the pause
    // arrives.
    function bit in_effect(pause_event_t e, longint n);
      return e.cycle <= n - (e.paused ? PAUSE_LATENCY : RESUME_LATENCY);
    endfunction

    // Paused at n under every reading of the events.
    function bit pause_certain(int p, int c, longint n);
      int count = history_count[p][c];
      int depth = count < PAUSE_HISTORY ? count : PAUSE_HISTORY;
      for (int k = 1; k <= depth; k++) begin
        pause_event_t e = history[p][c][(count - k) % PAUSE_HISTORY];
        if (in_effect(e, n))
          return e.paused && n < e.early_end;
        if (e.paused && n >= e.early_end)
          return 0;
        if (!e.paused) begin
          pause_event_t older;
          if (k == depth)
            return 0;
          older = history[p][c][(count - k - 1) % PAUSE_HISTORY];
          if (older.cycle > e.cycle - RESUME_LATENCY)
            return 0;
        end
      end
      return 0;
    endfunction

    function string pause_story(int p, int c, longint n);
      string text = "events";
      int count = history_count[p][c];
      int depth = count < PAUSE_HISTORY ? count : PAUSE_HISTORY;
      for (int k = depth; k >= 1; k--) begin
        pause_event_t e = history[p][c][(count - k) % PAUSE_HISTORY];
        if (e.paused)
          text = {text, $sformatf(" %0d pause to %0d,", n - e.cycle, n - e.early_end)};
        else
          text = {text, $sformatf(" %0d resume,", n - e.cycle)};
      end
      return {text, " cycles before"};
    endfunction

    // Paused at n under some reading of the events, with the latest expiry.
    function bit pause_possible(int p, int c, longint n);
      int count = history_count[p][c];
      int depth = count < PAUSE_HISTORY ? count : PAUSE_HISTORY;
      for (int k = 1; k <= depth; k++) begin
        pause_event_t e = history[p][c][(count - k) % PAUSE_HISTORY];
        if (in_effect(e, n))
          return e.paused && n < late_end(e);
        if (e.paused && n < late_end(e))
          return 1;
      end
      return count > depth;
    endfunction

    function bit certain_eligible(int q, longint n, bit check_group);
      int p = q >> 4;
      int c = class_of[q];
      if (!configured[q] || !certain_head(q, n) || !certain_conforming(q))
        return 0;
      if (!certain_credit(p) || pause_possible(p, c, n))
        return 0;
      return !check_group || certain_group_free(p, c, n);
    endfunction

    // ------------------------------------------------------------ cycle
    function void begin_cycle(longint n);
      int phase;
      int r = int'(n % RING);
      for (int p = 0; p < 8; p++)
        pulse_history[p] = pulse_history[p] << 1;
      pin_cycle[r]  = n;
      pin_grant[r]  = -1;
      pin_push[r]   = 0;
      pin_pulses[r] = '0;
      pin_pfc[r]    = 0;
      if (in_reset)
        return;
      time_low[r]       = accumulated_low >> 8;
      time_high[r]      = accumulated_high >> 8;
      accumulated_low  += step_low;
      accumulated_high += step_high;
      phase = int'((n - base_cycle) % sweep_cycles);
      foreach (shaped_list[i])
        refill(shaped_list[i], phase, n);
    endfunction

    function void refill(int q, int phase, longint n);
      if (!shaped[q] || !shaper_known[q] || first_grant[q] == NEVER)
        return;
      refill_one(q, q * hypotheses + phase);
      if (n - first_grant[q] > FIRST_WRITE)
        refill_one(q, q * hypotheses + sweep_cycles + phase);
    endfunction

    function void refill_one(int q, int slot);
      int rate  = profile_rate(profile_index[q]);
      int burst = profile_burst(profile_index[q]);
      int value = tokens[slot];
      if (!alive[slot] || value >= burst)
        return;
      if (value < 0 && value + rate >= 0) begin
        negative_count[q]--;
        if (negative_count[q] == 0)
          conforming_at[q] = now;
      end
      value = value + rate;
      if (value > burst)
        value = burst;
      tokens[slot] = value;
    endfunction

    function void end_cycle(longint n);
      if (in_reset)
        return;
      pipeline_cycle(n);
      for (int p = 0; p < 8; p++) begin
        bit offering = 0;
        for (int k = 0; k < queues_per_port && !offering; k++)
          offering = certain_eligible(p * 16 + k, n, 1);
        if (!offering) begin
          offer_since[p] = NEVER;
        end else if (offer_since[p] == NEVER) begin
          offer_since[p] = n;
        end else if (n - offer_since[p] > STARVE_LIMIT) begin
          report_error($sformatf("slice %0d port %0d offered an eligible queue since cycle %0d without a grant",
                                 index, p, offer_since[p]));
          offer_since[p] = n;
        end
      end
    endfunction

    // ------------------------------------------------------------ grant
    function void grant(longint n, bit [19:0] data);
      bit     turn_end = data[19];
      int     length   = int'(data[18:7]);
      int     q        = int'(data[6:0]);
      int     p        = q >> 4;
      int     k        = q & 15;
      int     c;
      int     expected_deficit;
      bit     expected_end;

      pin_grant[int'(n % RING)]    = q;
      pin_turn_end[int'(n % RING)] = turn_end;
      pin_length[int'(n % RING)]   = length;
      if (k >= queues_per_port) begin
        report_error($sformatf("grant of %s beyond the queues per port", name(q)));
        return;
      end
      if (!configured[q]) begin
        report_error($sformatf("grant of unconfigured %s", name(q)));
        return;
      end
      c = class_of[q];

      // head and length
      if (!head_valid[q])
        report_error($sformatf("grant of %s without a valid head", name(q)));
      else if (length != head_length[q])
        report_error($sformatf("grant of %s with length %0d, head length %0d", name(q), length, head_length[q]));

      // credit
      if (credit[p] < 1)
        report_error($sformatf("grant of %s while port %0d has no credit", name(q), p));
      else
        credit[p]--;

      // port spacing
      if (n - port_grant_cycle[p] < PORT_SPACING)
        report_error($sformatf("port %0d of slice %0d granted again %0d cycles after its last grant",
                               p, index, n - port_grant_cycle[p]));

      // group in flight and deficit round-robin order
      if (group_waiting[p][c])
        report_error($sformatf("grant of %s while its group waits for the answer to queue %0d",
                               name(q), group_queue[p][c]));
      if (group_strict[p][c] && q != group_queue[p][c] && head_valid[group_queue[p][c]]
          && certain_conforming(group_queue[p][c]))
        report_error($sformatf("grant of %s inside the turn of queue %0d", name(q), group_queue[p][c]));
      check_drr_order(q, n);

      // strict priority between classes
      for (int j = 0; j < queues_per_port; j++) begin
        int r = p * 16 + j;
        if (configured[r] && class_of[r] > c && certain_eligible(r, n, 1))
          report_error($sformatf("grant of %s (class %0d) while queue %0d of class %0d was eligible",
                                 name(q), c, r, class_of[r]));
      end

      // pause
      if (pause_certain(p, c, n))
        report_error($sformatf("grant of %s while port %0d class %0d is paused (%s)",
                               name(q), p, c, pause_story(p, c, n)));
      note_pause_stop(p, c, n);

      // deficit and turn end
      expected_deficit = deficit[q] - length;
      expected_end     = expected_deficit < 0;
      if (expected_end)
        expected_deficit += quantum[q];
      if (turn_end != expected_end)
        report_error($sformatf("grant of %s carries turn_end %0d, expected %0d (deficit %0d, length %0d, quantum %0d)",
                               name(q), turn_end, expected_end, deficit[q], length, quantum[q]));
      deficit[q]    = expected_deficit;
      pointer[p][c] = expected_end ? (k + 1) % queues_per_port : k;

      // shaper
      if (first_grant[q] == NEVER)
        first_grant[q] = n;
      if (shaped[q] && shaper_known[q])
        charge(q, length);

      // state after the grant
      group_grant_cycle[p][c] = n;
      group_queue[p][c]       = q;
      group_turn_end[p][c]    = expected_end;
      group_waiting[p][c]     = !expected_end;
      group_strict[p][c]      = 0;
      head_valid[q]           = 0;
      answer_due[q]           = 1;
      port_grant_cycle[p]     = n;
      offer_since[p]          = NEVER;
      grants++;
      grants_of[q]++;
      units_of[q] += length;
    endfunction

    // No queue between the pointer and the granted one may have been
    // certainly eligible.
    function void check_drr_order(int q, longint n);
      int p = q >> 4;
      int c = class_of[q];
      int k = pointer[p][c];
      int steps = 0;
      while (k != (q & 15) && steps < queues_per_port) begin
        int r = p * 16 + k;
        if (configured[r] && class_of[r] == c && certain_eligible(r, n, 0))
          report_error($sformatf("grant of %s skipped queue %0d of its group (pointer %0d)",
                                 name(q), r, pointer[p][c]));
        k = (k + 1) % queues_per_port;
        steps++;
      end
    endfunction

    function void charge(int q, int length);
      int first = q * hypotheses;
      for (int h = 0; h < hypotheses; h++) begin
        int slot = first + h;
        if (!alive[slot])
          continue;
        if (tokens[slot] < 0) begin
          alive[slot] = 0;
          alive_count[q]--;
          negative_count[q]--;
          if (negative_count[q] == 0)
            conforming_at[q] = now;
          continue;
        end
        tokens[slot] -= length;
        if (tokens[slot] < 0)
          negative_count[q]++;
      end
      if (alive_count[q] == 0 && !shaper_failed[q]) begin
        shaper_failed[q] = 1;
        report_error($sformatf("%s granted beyond its tokens for every refill phase", name(q)));
      end
    endfunction

    function void note_pause_stop(int p, int c, longint n);
      int count = history_count[p][c];
      pause_event_t e;
      if (count == 0)
        return;
      e = history[p][c][(count - 1) % PAUSE_HISTORY];
      if (e.paused && n < e.early_end && episode_start[p][c] != NEVER) begin
        int stop = int'(n - episode_start[p][c]);
        pause_stop_samples++;
        if (stop > pause_stop_max)
          pause_stop_max = stop;
      end
    endfunction

    // ------------------------------------------------------------ head event
    function void head_event(longint x, bit [19:0] data);
      int length   = int'(data[19:8]);
      bit nonempty = data[7];
      int q        = int'(data[6:0]);
      int p        = q >> 4;
      int c        = class_of[q];
      pin_push[int'(x % RING)]      = 1;
      pin_push_data[int'(x % RING)] = data;
      if (head_valid[q])
        report_error($sformatf("testbench sent an event for the held head of %s", name(q)));
      if (answer_due[q]) begin
        answer_due[q] = 0;
        if (group_queue[p][c] == q) begin
          group_answer_cycle[p][c] = x;
          if (group_waiting[p][c]) begin
            group_waiting[p][c] = 0;
            group_strict[p][c]  = nonempty;
          end
        end
      end
      if (nonempty) begin
        head_valid[q]  = 1;
        head_length[q] = length;
        head_cycle[q]  = x;
      end
    endfunction

    // ------------------------------------------------------------ credits
    function void credit_pulse(int p);
      pin_pulses[int'(now % RING)][p] = 1'b1;
      pulse_history[p] |= 1;
      if (credit[p] < 255)
        credit[p]++;
    endfunction

    // ------------------------------------------------------------ pause
    function void pause_event(longint x, bit link, int quanta, int priority_level, int p);
      pin_pfc[int'(x % RING)]      = 1;
      pin_pfc_data[int'(x % RING)] = {link, 16'(quanta), 3'(priority_level), 3'(p)};
      pfc_total++;
      for (int c = 0; c < 8; c++) begin
        pause_event_t e;
        int count;
        if (!link && c != priority_level)
          continue;
        e.cycle     = x;
        e.paused    = quanta != 0;
        e.early_end = x + ((16 * longint'(quanta) - 1) * 256) / time_step;
        e.base_end  = x + (16 * longint'(quanta) * 256 + time_step - 1) / time_step + PAUSE_LATENCY;
        e.count_at  = pfc_total;
        count = history_count[p][c];
        if (e.paused) begin
          bit running = 0;
          if (count > 0) begin
            pause_event_t last = history[p][c][(count - 1) % PAUSE_HISTORY];
            running = last.paused && last.early_end > x;
          end
          if (!running || episode_start[p][c] == NEVER)
            episode_start[p][c] = x;
        end else begin
          episode_start[p][c] = NEVER;
        end
        history[p][c][count % PAUSE_HISTORY] = e;
        history_count[p][c] = count + 1;
      end
    endfunction

    // Paused bits as PAUSED_LOW and PAUSED_HIGH show them, where certain.
    function bit paused_bits(longint n, output bit [63:0] bits);
      bit known = 1;
      bits = '0;
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 8; c++) begin
          bit certain  = pause_certain(p, c, n);
          bit possible = pause_possible(p, c, n);
          bits[p * 8 + c] = certain;
          if (certain != possible)
            known = 0;
        end
      return known;
    endfunction


    // ------------------------------------------------ pipeline at the pins
    // The selection stages are followed cycle by cycle from the pins. A
    // flag that rests on a register access, an uncertain time step or a
    // shaper changed in mid-traffic is carried as may and must, and the
    // grant is then checked against the set that these allow.
    function void reset_pipeline(longint release_cycle);
      cycle0 = release_cycle;
      for (int r = 0; r < RING; r++) begin
        pin_cycle[r]         = NEVER;
        candidate_may_at[r]  = '0;
        candidate_must_at[r] = '0;
        pick_may_at[r]       = '0;
        pick_must_at[r]      = '0;
        for (int p = 0; p < 8; p++)
          candidate_queues_at[r][p] = '0;
      end
      intake_count = 0;
      for (int b = 0; b < 4; b++) begin
        event_held[b]  = 0;
        refill_held[b] = 0;
      end
      for (int q = 0; q < 128; q++) begin
        state_known[q]   = 0;
        flag_head[q]     = 0;
        flag_pending[q]  = 0;
        flag_awaiting[q] = 0;
        flag_conforming[q] = 1;
        tokens_known[q]  = 1;
        token_count[q]   = 0;
      end
      credit_pulse_q = '0;
      for (int p = 0; p < 8; p++) begin
        credit_count[p]  = 0;
        deadline_low[p]  = release_cycle + 1 + DEADLINE;
        deadline_high[p] = release_cycle + 1 + DEADLINE;
        last_grant[p]    = NEVER;
        older[p]         = 8'hFF << (p + 1);
      end
      visit_next        = index[0];
      visit_index       = 0;
      visited           = 0;
      prefetched        = 0;
      ahead_requested   = '0;
      ahead_shaper      = '0;
      current_visit     = 0;
      paused_may        = '0;
      paused_must       = '0;
      source_link       = '0;
      scan_pointer      = 0;
      scan_entry        = 0;
      scan_read         = 0;
      accumulated_low   = 0;
      accumulated_high  = 0;
    endfunction

    function int grant_at(longint m);
      int r = int'(m % RING);
      return pin_cycle[r] == m ? pin_grant[r] : -1;
    endfunction

    function int visit_queue_of(int visit);
      return ((visit & 7) << 4) | ((visit >> 3) & 15);
    endfunction

    // The next cycle at or after a given one in which the refill reads the
    // state of queue q.
    function longint next_visit(int q, longint after);
      int     visits = 8 * queues_per_port + IDLE_VISITS;
      int     target = (q & 15) * 8 + (q >> 4);
      int     visit  = visit_index;
      bit     next   = visit_next;
      longint n      = mirror_cycle;
      for (int step = 0; step < 4 * visits + 4; step++) begin
        if (next && visit == target && n >= after)
          return n;
        if (next)
          visit = visit == visits - 1 ? 0 : visit + 1;
        next = !next;
        n++;
      end
      return NEVER;
    endfunction

    function bit conforming_must(int q);
      return tokens_known[q] && flag_conforming[q];
    endfunction

    function bit conforming_may(int q);
      return !tokens_known[q] || flag_conforming[q];
    endfunction

    // The bench opens a window for each register access to a queue
    // configuration word. The access withholds the ports of that word's
    // bank in one cycle of the window, and one cut by a fabric reset can
    // still reach the slice later.
    function void config_access(int q, bit open, bit cut = 0);
      if (open) begin
        if (config_accesses == 0 && now >= config_quiet_at)
          config_ports = '0;
        config_accesses++;
        config_ports |= ((q >> 4) & 1) != 0 ? 8'hAA : 8'h55;
      end else if (config_accesses > 0) begin
        config_accesses--;
        if (cut)
          config_quiet_at = now + CONFIG_QUIET;
      end
    endfunction

    // ------------------------------------------------------------ one cycle
    function void pipeline_cycle(longint n);
      if (n > cycle0)
        advance(n - 1);
      mirror_cycle = n;
      record_cycle(n);
      if (n - 2 >= cycle0)
        check_pick(n - 2);
    endfunction

    // Registers from cycle m to cycle m + 1.
    function void advance(longint m);
      int        r          = int'(m % RING);
      longint    edge_cycle = m + 1;
      int        operand    = grant_at(m);
      int        fired      = grant_at(m + 1);
      bit        operand_end = operand >= 0 && pin_turn_end[r];
      bit        push       = pin_cycle[r] == m && pin_push[r];
      bit [19:0] push_data  = pin_push_data[r];
      bit [7:0]  pulses     = pin_cycle[r] == m ? pin_pulses[r] : 8'h00;
      bit        event_valid = intake_count != 0;
      bit [19:0] head       = intake_entry[0];
      int        event_queue = int'(head[6:0]);
      bit        nonempty   = head[7];
      bit        in_range   = (event_queue & 15) < queues_per_port;
      int        event_bank = (event_queue >> 4) & 3;
      bit        refill_valid;
      bit [3:0]  grant_write;
      bit [3:0]  use_refill;
      bit [3:0]  refill_drop;
      bit [3:0]  event_drain;
      bit [3:0]  room;
      bit [3:0]  event_load;
      bit [3:0]  refill_load;
      int        write_queue [4];
      bit        accept;
      int        count_next;
      int        visits     = 8 * queues_per_port + IDLE_VISITS;
      int        queues     = 8 * queues_per_port;
      bit        visit_read;
      int        prefetch_index;
      bit        prefetch_read;
      bit        prefetch_shaper;
      bit        request;
      bit        was_known [128];

      // ---------------------------------------- write port of each bank
      refill_valid = visit_next && current_visit && current_known && (!current_shaper || current_requested);
      for (int b = 0; b < 4; b++) begin
        grant_write[b] = operand >= 0 && ((operand >> 4) & 3) == b;
        use_refill[b]  = !grant_write[b] && refill_held[b];
        refill_drop[b] = grant_write[b] && refill_held[b] && refill_held_queue[b] == operand;
        write_queue[b] = grant_write[b] ? operand : use_refill[b] ? refill_held_queue[b] : event_held_queue[b];
        event_drain[b] = event_held[b] && (!(grant_write[b] || use_refill[b]) || event_held_queue[b] == write_queue[b]);
        room[b]        = !event_held[b] || (!grant_write[b] && !refill_held[b]);
        refill_load[b] = refill_valid && current_shaper && ((current_queue >> 4) & 3) == b;
      end
      accept = event_valid && (!nonempty || !in_range || room[event_bank]);
      for (int b = 0; b < 4; b++)
        event_load[b] = event_valid && nonempty && in_range && event_bank == b && room[b];

      // ---------------------------------------- head event intake
      count_next = intake_count + ((push && !accept) ? 1 : 0) - ((accept && !push) ? 1 : 0);
      if (accept)
        intake_entry[0] = intake_count == 2 ? intake_entry[1] : push_data;
      else if (push && intake_count == 0)
        intake_entry[0] = push_data;
      if (push && count_next == 2)
        intake_entry[1] = push_data;
      intake_count = count_next;

      // ---------------------------------------- refill sweep view
      visit_read      = visit_index < queues;
      prefetch_index  = visit_index >= visits - LOOKAHEAD ? visit_index + LOOKAHEAD - visits
                                                          : visit_index + LOOKAHEAD;
      prefetch_read   = prefetch_index < queues;
      prefetch_shaper = configured[prefetch_queue_q] && shaped[prefetch_queue_q];
      request         = prefetched && prefetch_shaper && prefetch_known_q;
      was_known       = state_known;

      if (edge_cycle >= cycle0 + 2) begin
        // state bank buffers
        for (int b = 0; b < 4; b++) begin
          if (refill_load[b]) begin
            refill_held[b]       = 1;
            refill_held_queue[b] = current_queue;
          end else if (use_refill[b] || refill_drop[b]) begin
            refill_held[b] = 0;
          end
          if (event_load[b]) begin
            event_held[b]       = 1;
            event_held_queue[b] = event_queue;
          end else if (event_drain[b]) begin
            event_held[b] = 0;
          end
        end
        if (operand >= 0)
          state_known[operand] = 1;

        // token counts: a grant charges at its retire and a refill adds in
        // its result cycle, so their order is the order of those cycles
        if (operand >= 0 && configured[operand] && shaped[operand]) begin
          token_count[operand] -= pin_length[r];
          if (token_count[operand] < -65536)
            token_count[operand] = -65536;
          flag_conforming[operand] = token_count[operand] >= 0;
        end else if (operand >= 0) begin
          flag_conforming[operand] = 1;
        end
        if (refill_valid) begin
          if (current_shaper) begin
            int rate  = profile_rate(profile_index[current_queue]);
            int burst = profile_burst(profile_index[current_queue]);
            if (token_count[current_queue] <= burst)
              token_count[current_queue] = token_count[current_queue] + rate > burst ? burst
                                         : token_count[current_queue] + rate;
            flag_conforming[current_queue] = token_count[current_queue] >= 0;
          end else begin
            flag_conforming[current_queue] = 1;
          end
        end

        // queue flags: an event beats a grant, a grant beats a retire
        if (operand >= 0) begin
          flag_pending[operand]  = 0;
          flag_awaiting[operand] = !operand_end;
        end
        if (fired >= 0) begin
          flag_head[fired]    = 0;
          flag_pending[fired] = 1;
        end
        if (accept && in_range) begin
          flag_head[event_queue]     = nonempty;
          flag_awaiting[event_queue] = 0;
        end

        // credit counters
        for (int p = 0; p < 8; p++) begin
          bit fire = fired >= 0 && (fired >> 4) == p;
          if (credit_pulse_q[p] && !fire) begin
            if (credit_count[p] != 255)
              credit_count[p]++;
          end else if (!credit_pulse_q[p] && fire) begin
            credit_count[p]--;
          end
        end

        // refill sweep
        if (!visit_next) begin
          current_visit     = visited;
          current_known     = was_known[visited_queue];
          current_requested = ahead_requested[0];
          current_shaper    = ahead_shaper[0];
          current_queue     = visited_queue;
          ahead_requested   = {request, ahead_requested[3:1]};
          ahead_shaper      = {prefetched && prefetch_shaper, ahead_shaper[3:1]};
        end
        prefetch_known_q = was_known[visit_queue_of(prefetch_index)];
        prefetch_queue_q = visit_queue_of(prefetch_index);
        visited          = visit_next && visit_read;
        prefetched       = visit_next && prefetch_read;
        visited_queue    = visit_queue_of(visit_index);
        if (visit_next)
          visit_index = visit_index == visits - 1 ? 0 : visit_index + 1;
        visit_next = !visit_next;
      end
      credit_pulse_q = pulses;

      advance_pause(m);
    endfunction

    // Pause timer from cycle m to cycle m + 1. The block pin event of cycle
    // x is in the slice's event register in cycle x + 4, and the slice's
    // registered time in cycle m is the timebase of cycle m - 3.
    function void advance_pause(longint m);
      longint    edge_cycle = m + 1;
      longint    x          = m - 4;
      int        r          = int'(x % RING);
      bit        event_valid = x >= cycle0 && pin_cycle[r] == x && pin_pfc[r];
      bit [22:0] data       = pin_pfc_data[r];
      bit        link       = data[22];
      longint    quanta     = longint'(data[21:6]);
      int        level      = int'(data[5:3]);
      int        port       = int'(data[2:0]);
      bit        hold       = quanta != 0;
      bit        memory_write = event_valid && !link && hold;
      longint    now_low    = 0;
      longint    now_high   = 0;
      longint    end_low;
      longint    end_high;
      int        link_port  = m >= cycle0 + 4 ? int'((m - cycle0 - 4) % 8) : 0;
      bit        entry_must;
      bit        entry_may;
      bit        link_must;
      bit        link_may;

      if (m - 3 >= cycle0) begin
        now_low  = time_low[int'((m - 3) % RING)];
        now_high = time_high[int'((m - 3) % RING)];
      end
      end_low    = now_low + 16 * quanta;
      end_high   = now_high + 16 * quanta;
      entry_must = scan_read && now_low - stored_high >= 0;
      entry_may  = scan_read && now_high - stored_low >= 0;
      link_must  = now_low - link_high[link_port] >= 0;
      link_may   = now_high - link_low[link_port] >= 0;

      // An event wins over a check of the same bit in the same cycle.
      if (edge_cycle >= cycle0 + 5) begin
        if (!source_link[scan_entry])
          expire(scan_entry, entry_must, entry_may);
        for (int level_index = 0; level_index < 8; level_index++)
          if (source_link[link_port * 8 + level_index])
            expire(link_port * 8 + level_index, link_must, link_may);
        for (int level_index = 0; level_index < 8; level_index++) begin
          int k = port * 8 + level_index;
          if (event_valid && (link || level_index == level)) begin
            paused_may[k]  = hold;
            paused_must[k] = hold;
            if (hold)
              source_link[k] = link;
          end
        end
        scan_entry = scan_pointer;
        scan_read  = !memory_write;
      end
      if (!memory_write) begin
        stored_low  = expiry_low[scan_pointer];
        stored_high = expiry_high[scan_pointer];
        if (edge_cycle >= cycle0 + 5)
          scan_pointer = (scan_pointer + 1) % 64;
      end else begin
        expiry_low[port * 8 + level]  = end_low;
        expiry_high[port * 8 + level] = end_high;
      end
      if (event_valid && link && hold) begin
        link_low[port]  = end_low;
        link_high[port] = end_high;
      end
    endfunction

    function void expire(int k, bit must, bit may);
      if (must) begin
        paused_may[k]  = 0;
        paused_must[k] = 0;
      end else if (may) begin
        paused_must[k] = 0;
      end
    endfunction

    // Views of cycle n, and the stage 1 flags that give the candidates
    // of cycle n + 2.
    function void record_cycle(longint n);
      int       r    = int'(n % RING);
      int       next = int'((n + 2) % RING);
      int       queues = 8 * queues_per_port;
      int       visits = 8 * queues_per_port + IDLE_VISITS;
      int       prefetch_index;
      bit       reading;
      bit [7:0] bank_ports;

      paused_may_at[r]  = paused_may;
      paused_must_at[r] = paused_must;
      for (int p = 0; p < 8; p++)
        credit_ok_at[r][p] = credit_count[p] != 0;

      // refill withholding, and register accesses that may withhold
      prefetch_index = visit_index >= visits - LOOKAHEAD ? visit_index + LOOKAHEAD - visits
                                                         : visit_index + LOOKAHEAD;
      reading    = visit_next && (visit_index < queues || prefetch_index < queues);
      bank_ports = (visit_index & 1) != 0 ? 8'hAA : 8'h55;
      withhold_must_at[r] = reading ? bank_ports : 8'h00;
      withhold_may_at[r]  = withhold_must_at[r];
      if (config_accesses > 0 || n < config_quiet_at)
        withhold_may_at[r] |= config_ports;

      // stage 1 now, stage 2 next cycle
      candidate_may_at[next]  = '0;
      candidate_must_at[next] = '0;
      for (int p = 0; p < 8; p++) begin
        bit [7:0]  busy = '0;
        bit [15:0] request_may  [8];
        bit [15:0] request_must [8];
        int        top_must = -1;
        bit [15:0] choices = '0;
        for (int c = 0; c < 8; c++) begin
          request_may[c]  = '0;
          request_must[c] = '0;
        end
        for (int k = 0; k < queues_per_port; k++) begin
          int q = p * 16 + k;
          if (configured[q] && (flag_pending[q] || flag_awaiting[q]))
            busy[class_of[q]] = 1;
        end
        for (int k = 0; k < queues_per_port; k++) begin
          int q = p * 16 + k;
          int c;
          bit open_may;
          bit open_must;
          if (!configured[q] || !flag_head[q] || flag_pending[q])
            continue;
          c         = class_of[q];
          open_may  = credit_count[p] != 0 && !paused_must[p * 8 + c] && !busy[c];
          open_must = credit_count[p] != 0 && !paused_may[p * 8 + c] && !busy[c];
          if (open_may && conforming_may(q))
            request_may[c][k] = 1;
          if (open_must && conforming_must(q))
            request_must[c][k] = 1;
        end
        for (int c = 7; c >= 0; c--)
          if (top_must < 0 && request_must[c] != 0)
            top_must = c;
        for (int c = 7; c >= 0 && c >= top_must; c--) begin
          int k = pointer[p][c];
          if (request_may[c] == 0)
            continue;
          for (int step = 0; step < queues_per_port; step++) begin
            if (request_may[c][k])
              choices[k] = 1;
            if (request_must[c][k])
              break;
            k = (k + 1) % queues_per_port;
          end
        end
        candidate_queues_at[next][p] = choices;
        candidate_may_at[next][p]    = choices != 0;
        candidate_must_at[next][p]   = top_must >= 0;
      end
    endfunction

    function bit surely_before(int p, int q);
      if (deadline_high[p] < deadline_low[q])
        return 1;
      return deadline_low[p] == deadline_high[p] && deadline_low[q] == deadline_high[q]
             && deadline_low[p] == deadline_low[q] && older[p][q];
    endfunction

    // Stage 3 of cycle t against the grant at the pins in cycle t + 2.
    function void check_pick(longint t);
      int       r       = int'(t % RING);
      int       after   = int'((t + 1) % RING);
      int       granted = grant_at(t + 2);
      int       fired   = grant_at(t + 1);
      bit [7:0] won_may  = '0;
      bit [7:0] won_must = '0;
      bit [7:0] offer_may;
      bit [7:0] offer_must;
      bit [7:0] winners = '0;
      int       sure    = -1;

      for (int back = 1; back <= 3; back++) begin
        int b = int'((t - back) % RING);
        if (t - back >= cycle0) begin
          won_may  |= pick_may_at[b];
          won_must |= pick_must_at[b];
        end
      end
      offer_may  = candidate_may_at[r] & ~withhold_must_at[r] & ~won_must;
      offer_must = candidate_must_at[r] & ~withhold_may_at[r] & ~won_may;

      for (int p = 0; p < 8; p++) begin
        bit possible = offer_may[p];
        bit certain  = offer_must[p];
        for (int q = 0; q < 8; q++) begin
          if (q == p)
            continue;
          if (offer_must[q] && surely_before(q, p))
            possible = 0;
          if (offer_may[q] && !surely_before(p, q))
            certain = 0;
        end
        winners[p] = possible;
        if (certain)
          sure = p;
      end

      if (granted >= 0) begin
        int p = granted >> 4;
        int k = granted & 15;
        if (!winners[p]) begin
          report_error($sformatf("stage 3 of cycle %0d chose port %0d of slice %0d, the order allows ports 0x%02h (%s)",
                                 t, p, index, winners, order_story(offer_may, offer_must)));
        end else if (!candidate_queues_at[r][p][k]) begin
          report_error($sformatf("grant of %s, the port offered queues 0x%04h", name(granted),
                                 candidate_queues_at[r][p]));
        end else if (sure == p && $countones(candidate_queues_at[r][p]) == 1 && candidate_must_at[r][p]) begin
          order_exact++;
        end else begin
          order_set++;
        end
        if (paused_may_at[after][p * 8 + class_of[granted]])
          report_error($sformatf("grant of %s issued in cycle %0d while its class was paused",
                                 name(granted), t + 1));
        if (!credit_ok_at[after][p])
          report_error($sformatf("grant of %s issued in cycle %0d with no credit", name(granted), t + 1));
        pick_may_at[r]  = 8'h01 << p;
        pick_must_at[r] = 8'h01 << p;
      end else begin
        if (sure >= 0 && $countones(candidate_queues_at[r][sure]) == 1 && candidate_must_at[r][sure]) begin
          int k = 0;
          int q;
          while (!candidate_queues_at[r][sure][k])
            k++;
          q = sure * 16 + k;
          if (credit_ok_at[after][sure] && !paused_may_at[after][sure * 8 + class_of[q]])
            report_error($sformatf("no grant in cycle %0d, stage 3 of cycle %0d had %s alone first (%s)",
                                   t + 2, t, name(q), order_story(offer_may, offer_must)));
        end
        pick_may_at[r]  = winners;
        pick_must_at[r] = sure >= 0 ? 8'h01 << sure : 8'h00;
      end

      // deadlines and age to cycle t + 1
      for (int p = 0; p < 8; p++) begin
        if (fired >= 0 && (fired >> 4) == p) begin
          deadline_low[p]  = t + 1 + DEADLINE;
          deadline_high[p] = t + 1 + DEADLINE;
          last_grant[p]    = t + 1;
          for (int q = 0; q < 8; q++) begin
            older[p][q] = 0;
            older[q][p] = q != p;
          end
        end else begin
          // An offer later than the loop of a lone queue comes back from a
          // stall or an empty queue and starts a fresh deadline.
          longint due = last_grant[p] != NEVER && t + 1 - last_grant[p] <= LONE_LOOP ? last_grant[p] + DEADLINE
                                                                                     : t + 1 + DEADLINE;
          bit rise_must = !candidate_may_at[r][p] && candidate_must_at[after][p];
          bit rise_may  = !candidate_must_at[r][p] && candidate_may_at[after][p];
          if (rise_must) begin
            deadline_low[p]  = due;
            deadline_high[p] = due;
          end else if (rise_may) begin
            if (due < deadline_low[p])
              deadline_low[p] = due;
            if (due > deadline_high[p])
              deadline_high[p] = due;
          end
        end
      end
    endfunction

    function string order_story(bit [7:0] offer_may, bit [7:0] offer_must);
      string text = "";
      for (int p = 0; p < 8; p++)
        if (offer_may[p])
          text = {text, $sformatf("port %0d%s due %0d..%0d; ", p, offer_must[p] ? "" : "?",
                                  deadline_low[p], deadline_high[p])};
      return text;
    endfunction

  endclass

endpackage
