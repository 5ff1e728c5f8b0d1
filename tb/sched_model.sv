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

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR cycle %0d: %s", now, text);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors not printed");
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

    function new(int slice_index, int qpp);
      index = slice_index;
      set_qpp(qpp);
      for (int q = 0; q < 128; q++) begin
        configured[q]    = 0;
        shaped[q]        = 0;
        shaper_known[q]  = 0;
        shaper_failed[q] = 0;
      end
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
    endfunction

    // ------------------------------------------------------ configuration
    function void configure(int q, bit [31:0] word);
      bit was_shaped = shaped[q] && configured[q];
      configured[q]    = 1;
      quantum[q]       = int'(word[15:0]);
      profile_index[q] = int'(word[23:16]);
      class_of[q]      = int'(word[26:24]);
      shaped[q]        = word[27];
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
      for (int p = 0; p < 8; p++)
        pulse_history[p] = pulse_history[p] << 1;
      if (in_reset)
        return;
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
      pulse_history[p] |= 1;
      if (credit[p] < 255)
        credit[p]++;
    endfunction

    // ------------------------------------------------------------ pause
    function void pause_event(longint x, bit link, int quanta, int priority_level, int p);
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

  endclass

endpackage
