// ============================================================================
// regrant_resume_tb.sv : lone queue held by rivals dropped again after resumes
// ============================================================================

`timescale 1ns / 1ps

module regrant_resume_tb;

  import sched_pkg::*;
  import sched_model::report_error;
  import sched_model::error_count;
  import queue_manager_model::*;
  import port_logic_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic hclk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n        = 1'b0;
  logic        hresetn      = 1'b0;
  logic [3:0]  qm_evt_valid = '0;
  logic [3:0]  qm_evt_ready;
  logic [79:0] qm_evt_data  = '0;
  logic [3:0]  grant_valid;
  logic [79:0] grant_data;
  logic [31:0] port_credit  = '0;
  logic        pfc_valid    = 1'b0;
  logic [24:0] pfc_data     = '0;
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [18:0] scan_out;

  egress_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .qm_evt_valid  (qm_evt_valid),
    .qm_evt_ready  (qm_evt_ready),
    .qm_evt_data   (qm_evt_data),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .port_credit   (port_credit),
    .pfc_valid     (pfc_valid),
    .pfc_data      (pfc_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (19'b0),
    .scan_out      (scan_out)
  );

  ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Roles and run state
  // ==========================================================================

  // Ports 1, 3 and 5 share the lone queue's configuration bank. Port 0 is
  // in the other bank and covers the idle refill visits, in which the
  // three alone leave the lone queue a free cycle.
  localparam int     SLICE       = 0;
  localparam int     LONE_PORT   = 7;
  localparam int     LONE_QUEUE  = LONE_PORT * 16 + 3;
  localparam int     RIVALS      = 4;
  localparam int     RIVAL_PORT [RIVALS] = '{0, 1, 3, 5};
  localparam int     SAME_BANK   = 'b1110;
  localparam int     BOTH_BANKS  = 'b1111;
  localparam int     FRAME       = 32;
  localparam int     QUANTUM     = 64;
  localparam int     LIMIT       = 10;
  localparam int     LOOKAHEAD   = 12;
  localparam int     MAX_WINS    = 4096;
  localparam longint NEVER       = -64'sd1000000;

  queue_manager qm;
  port_logic    ports;
  longint       cycle;
  longint       release_cycle;
  bit           release_request;
  bit           running;
  bit [24:0]    pfc_plan   [longint];
  bit [7:0]     pulse_plan [longint];

  // measurement
  longint       lone_last;
  int           lone_interval;
  int           worst;
  int           trial_worst;
  bit           trial_open;
  longint       rival_last [RIVALS];

  initial begin
    qm               = new();
    qm.stopped       = 1;
    ports            = new();
    ports.hold       = 1;
    ports.delay_min  = 2;
    ports.delay_max  = 2;
    ports.held_ports = 8'hFF & ~(8'h01 << LONE_PORT);
    cycle            = 0;
    release_cycle    = NEVER;
    release_request  = 0;
    running          = 0;
    lone_last        = NEVER;
    lone_interval    = 0;
    worst            = 0;
    trial_worst      = 0;
    trial_open       = 0;
    for (int r = 0; r < RIVALS; r++)
      rival_last[r] = NEVER;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  always @(posedge clk) begin
    longint    n;
    bit [19:0] data;
    bit        valid;
    bit [7:0]  pulses;

    n = cycle;
    sched_model::now = n;

    // grants
    if (running && grant_valid[SLICE]) begin
      automatic int q = int'(grant_data[20 * SLICE +: 7]);
      if (q == LONE_QUEUE) begin
        if (lone_last != NEVER && qm.answer_shown[q] == lone_last + 1) begin
          lone_interval = int'(n - lone_last);
          if (lone_interval > worst)
            worst = lone_interval;
          if (trial_open && lone_interval > trial_worst)
            trial_worst = lone_interval;
        end
        lone_last = n;
      end
      for (int r = 0; r < RIVALS; r++)
        if (q >> 4 == RIVAL_PORT[r])
          rival_last[r] = n;
      qm.grant(q, n);
      ports.grant(q >> 4, n);
    end

    // head events
    if (running && qm_evt_valid[SLICE] && qm_evt_ready[SLICE])
      qm.transferred(n);

    // next cycle
    cycle = n + 1;
    if (release_request) begin
      release_request = 0;
      rst_n          <= 1'b1;
      release_cycle   = n + 1;
    end

    valid = running && qm.present(n + 1, data);
    qm_evt_valid[SLICE]           <= valid;
    qm_evt_data[20 * SLICE +: 20] <= valid ? data : 20'd0;

    pulses = running ? ports.pulses(n + 1) : 8'd0;
    if (pulse_plan.exists(n + 1)) begin
      pulses |= pulse_plan[n + 1];
      pulse_plan.delete(n + 1);
    end
    port_credit                  <= '0;
    port_credit[8 * SLICE +: 8]  <= pulses;

    if (pfc_plan.exists(n + 1)) begin
      pfc_valid <= 1'b1;
      pfc_data  <= pfc_plan[n + 1];
      pfc_plan.delete(n + 1);
    end else begin
      pfc_valid <= 1'b0;
      pfc_data  <= '0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(bit [31:0] address, bit [31:0] data);
    bit [31:0] unused;
    int        status;
    master.transfer(1'b1, address, 3'd2, 2'b10, data, unused, status);
    if (status != 0)
      report_error($sformatf("AHB write of 0x%04h answered %0d, expected OKAY", address, status));
  endtask

  task automatic configure(int q, int klass);
    reg_write(32'h4000 + 32'h1000 * SLICE + 4 * q, {4'd0, 1'b0, 3'(klass), 8'd0, 16'(QUANTUM)});
  endtask

  function automatic void send_pfc(longint at, bit link, int quanta, int priority_level, int port);
    if (pfc_plan.exists(at))
      report_error($sformatf("two PFC events planned for cycle %0d", at));
    pfc_plan[at] = {link, 16'(quanta), 3'(priority_level), 2'(SLICE), 3'(port)};
  endfunction

  // Refill slots of the interface specification, counted from cycle 0:
  // visit j takes cycle 2 - p + 2j and withholds configuration bank j mod 2,
  // except the first four idle visits of each sweep. Release 2.0's rules
  // (+rules=1) withhold no port, but its events are planned on the older
  // rules' slots all the same, so that every part gets the same stream.
  int rules = 0;

  function automatic bit refill_withheld(longint t, int bank);
    longint visit;
    longint index;
    longint offset = t - release_cycle - 2 + (SLICE % 2);
    if (offset < 0 || offset % 2 != 0)
      return 0;
    visit = offset / 2;
    index = visit % (8 * QUEUES_PER_PORT + 8);
    if (index >= 8 * QUEUES_PER_PORT && index < 8 * QUEUES_PER_PORT + 4)
      return 0;
    return visit % 2 == bank;
  endfunction

  function automatic bit withheld(longint t, int bank);
    return rules == 0 && refill_withheld(t, bank);
  endfunction

  // The lone queue's next grant when no rival offers.
  function automatic longint next_lone_grant(longint granted);
    longint s = granted + 5;
    while (withheld(s, LONE_PORT % 2))
      s++;
    return s + 2;
  endfunction

  // ==========================================================================
  // Event plan
  // ==========================================================================

  // figures of the last plan
  int     plan_wins;
  int     plan_pauses;
  int     plan_resumes;
  longint plan_first;
  longint plan_last;

  // Earliest deadline first from slot x + 1, over the pauses of the open
  // windows and of the next LOOKAHEAD wins. A slot may go to a resume only
  // while every one of them still finds its slot.
  function automatic bit slots_left(longint x, longint open_release[$], longint open_deadline[$],
                                    longint win_at[$], int next_win);
    longint release_at [$];
    longint deadline   [$];
    bit     done       [$];
    longint t = x + 1;
    int     left;
    foreach (open_release[i]) begin
      release_at.push_back(open_release[i]);
      deadline.push_back(open_deadline[i]);
    end
    for (int i = next_win; i < win_at.size() && i < next_win + LOOKAHEAD; i++) begin
      release_at.push_back(win_at[i] - 6);
      deadline.push_back(win_at[i] - 4);
    end
    foreach (release_at[i])
      done.push_back(0);
    left = release_at.size();
    while (left > 0) begin
      automatic int     pick  = -1;
      automatic longint first = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (release_at[i]) begin
        if (done[i])
          continue;
        if (release_at[i] < first)
          first = release_at[i];
        if (release_at[i] <= t && (pick < 0 || deadline[i] < deadline[pick]))
          pick = i;
      end
      if (pick < 0) begin
        t = first;
        continue;
      end
      if (deadline[pick] < t)
        return 0;
      done[pick] = 1;
      left--;
      t++;
    end
    return 1;
  endfunction

  // Every rival win in selection cycle s before g + hold is dropped by a
  // pause of its offered class at the pins in one of the cycles s - 6 to
  // s - 4: the class is still free in the eligibility of s - 2 and paused
  // at the grant stage in s + 1. A link resume at s - 3 or later frees all
  // eight classes again, and the candidate never lapses because class 0
  // is never paused. Returns the lone queue's planned grant, or NEVER when
  // one event per pin cycle cannot keep up. Only commit places the events.
  function automatic longint plan_hold(longint g, int rival_mask, longint hold, bit commit);
    int     rank     [$];
    longint won_at   [RIVALS];
    bit     served   [RIVALS];
    longint win_at   [$];
    int     win_rival[$];
    longint lone_pick = NEVER;
    bit [7:0] paused  [RIVALS];
    longint last_drop [RIVALS];
    longint open_at  [$];
    int     open_rival [$];
    int     open_class [$];
    int     next_win = 0;
    longint slot_at  [$];
    bit [24:0] slot_event [$];

    // age order of the rivals, never granted ones in port order
    for (int r = 0; r < RIVALS; r++)
      if (rival_mask[r])
        rank.push_back(r);
    for (int i = 0; i < rank.size(); i++)
      for (int j = i + 1; j < rank.size(); j++)
        if (rival_last[rank[j]] < rival_last[rank[i]]) begin
          automatic int swap = rank[i];
          rank[i] = rank[j];
          rank[j] = swap;
        end

    // selection cycles on the older rules
    for (int r = 0; r < RIVALS; r++) begin
      won_at[r]    = NEVER;
      served[r]    = !rival_mask[r];
      paused[r]    = '0;
      last_drop[r] = NEVER;
    end
    for (longint s = g; s < g + hold + 8 * 8 * (8 * QUEUES_PER_PORT + 8); s++) begin
      automatic int pick = -1;
      foreach (rank[i]) begin
        automatic int r = rank[i];
        if (!served[r] && !refill_withheld(s, RIVAL_PORT[r] % 2) && (won_at[r] == NEVER || s > won_at[r] + 3)) begin
          pick = r;
          break;
        end
      end
      if (pick < 0) begin
        if (s >= g + 5 && !refill_withheld(s, LONE_PORT % 2)) begin
          lone_pick = s;
          break;
        end
        continue;
      end
      won_at[pick] = s;
      if (s < g + hold && win_at.size() < MAX_WINS) begin
        win_at.push_back(s);
        win_rival.push_back(pick);
      end else begin
        served[pick] = 1;
      end
    end
    if (lone_pick == NEVER)
      return NEVER;

    // one event per pin cycle
    plan_wins    = win_at.size();
    plan_pauses  = 0;
    plan_resumes = 0;
    if (win_at.size() > 0) begin
      for (longint x = win_at[0] - 6; next_win < win_at.size() || open_at.size() > 0; x++) begin
        automatic int     due     = -1;
        automatic int     best    = -1;
        automatic int     most    = 0;
        automatic longint release_list [$];
        automatic longint deadline_list [$];

        // windows that open in slot x take the rival's highest free class
        while (next_win < win_at.size() && win_at[next_win] - 6 <= x) begin
          automatic int r     = win_rival[next_win];
          automatic int klass = 7;
          while (klass > 0 && paused[r][klass])
            klass--;
          if (klass == 0)
            return NEVER;
          open_at.push_back(win_at[next_win]);
          open_rival.push_back(r);
          open_class.push_back(klass);
          next_win++;
        end

        foreach (open_at[i]) begin
          if (due < 0 || open_at[i] < open_at[due])
            due = i;
          release_list.push_back(open_at[i] - 6);
          deadline_list.push_back(open_at[i] - 4);
        end
        if (due >= 0 && open_at[due] - 4 < x)
          return NEVER;

        // a resume for the rival with the most paused classes
        for (int r = 0; r < RIVALS; r++) begin
          automatic int count = $countones(paused[r]);
          if (!rival_mask[r] || count == 0)
            continue;
          if (last_drop[r] != NEVER && x < last_drop[r] - 3)
            continue;
          if (count > most) begin
            best = r;
            most = count;
          end
        end

        if (best >= 0 && !(due >= 0 && open_at[due] - 4 == x) && (most >= 4 || due < 0)
            && slots_left(x, release_list, deadline_list, win_at, next_win)) begin
          slot_at.push_back(x);
          slot_event.push_back({1'b1, 16'd0, 3'd0, 2'(SLICE), 3'(RIVAL_PORT[best])});
          paused[best] = '0;
          plan_resumes++;
        end else if (due >= 0) begin
          automatic int r = open_rival[due];
          slot_at.push_back(x);
          slot_event.push_back({1'b0, 16'hFFFF, 3'(open_class[due]), 2'(SLICE), 3'(RIVAL_PORT[r])});
          paused[r][open_class[due]] = 1'b1;
          if (open_at[due] > last_drop[r])
            last_drop[r] = open_at[due];
          open_at.delete(due);
          open_rival.delete(due);
          open_class.delete(due);
          plan_pauses++;
        end
      end
    end
    plan_first = slot_at.size() > 0 ? slot_at[0] : g;
    plan_last  = slot_at.size() > 0 ? slot_at[slot_at.size() - 1] : g;

    if (commit) begin
      for (int r = 0; r < RIVALS; r++)
        if (rival_mask[r])
          pulse_plan[g - 4] |= 8'h01 << RIVAL_PORT[r];
      foreach (slot_at[i]) begin
        if (pfc_plan.exists(slot_at[i]))
          report_error($sformatf("two PFC events planned for cycle %0d", slot_at[i]));
        pfc_plan[slot_at[i]] = slot_event[i];
      end
    end
    return lone_pick + 2;
  endfunction

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Picks among the lone queue's next grants, as it loops alone, the one
  // from which the plan holds it longest (longest set) or the first from
  // which the plan holds it for the whole hold, plans there, and measures
  // the lone queue's intervals up to the planned grant.
  task automatic trial(string name, int rival_mask, longint hold, bit longest);
    longint candidates [$];
    longint g = NEVER;
    longint planned = NEVER;
    longint previous;
    longint best_length = 0;
    longint first_after;
    int     chosen = -1;
    int     sweep = 2 * (8 * QUEUES_PER_PORT + 8);

    previous = lone_last;
    while (lone_last == previous)
      @(negedge clk);

    // Candidate grants over two sweeps. The plan is placed two grants
    // ahead, because its first pause can be due six cycles before the
    // chosen grant, one cycle after the grant before it.
    candidates.push_back(lone_last);
    while (candidates[candidates.size() - 1] < lone_last + 2 * sweep)
      candidates.push_back(next_lone_grant(candidates[candidates.size() - 1]));
    for (int k = 2; k < candidates.size(); k++) begin
      automatic longint next = plan_hold(candidates[k], rival_mask, hold, 0);
      if (next == NEVER)
        continue;
      if (longest ? next - candidates[k] > best_length : next - candidates[k] >= hold) begin
        chosen      = k;
        best_length = next - candidates[k];
        if (!longest)
          break;
      end
    end
    if (chosen < 0) begin
      report_error($sformatf("%s: no plan holds the lone queue from any grant in cycles %0d to %0d",
                             name, candidates[2], candidates[candidates.size() - 1]));
      return;
    end
    g = candidates[chosen];

    for (int k = 1; k < chosen; k++) begin
      if (k == chosen - 1)
        planned = plan_hold(g, rival_mask, hold, 1);
      while (lone_last < candidates[k] && cycle < candidates[k] + 20)
        @(negedge clk);
      if (lone_last != candidates[k])
        report_error($sformatf("%s: lone queue granted in cycle %0d, alone it is due in %0d",
                               name, lone_last, candidates[k]));
    end

    while (lone_last < g && cycle < g + 20)
      @(negedge clk);
    if (lone_last != g)
      report_error($sformatf("%s: lone queue granted in cycle %0d, the trial expected %0d", name, lone_last, g));
    trial_worst = 0;
    trial_open  = 1;
    while (lone_last == g && cycle < planned + 200)
      @(negedge clk);
    first_after = lone_last;
    while (cycle < planned + 2)
      @(negedge clk);
    trial_open = 0;

    $display("%s: lone queue granted in cycles %0d and %0d, %0d cycles (planned %0d), longest interval up to cycle %0d: %0d",
             name, g, first_after, int'(first_after - g), int'(planned - g), planned, trial_worst);
    $display("  plan: %0d rival wins dropped by %0d pauses at the pins in cycles %0d to %0d (%0.3f per cycle), %0d link resumes in free cycles (%0d needed)",
             plan_wins, plan_pauses, plan_first, plan_last, real'(plan_pauses) / real'(plan_last - plan_first + 1),
             plan_resumes, (plan_pauses + 6) / 7);
    if (first_after != planned)
      $display("  the grant differs from the planned cycle %0d", planned);

    // Rivals resumed and idle before the next trial. Pauses planned for
    // drops that a shorter interval left unused are cancelled first.
    foreach (pfc_plan[at])
      if (at > cycle)
        pfc_plan.delete(at);
    for (int r = 0; r < RIVALS; r++)
      if (rival_mask[r])
        send_pfc(cycle + 2 + r, 1, 0, 0, RIVAL_PORT[r]);
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint hold = 1000;

  initial begin
    int limit;
    limit = LIMIT;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("rules=%d", rules));
    void'($value$plusargs("hold=%d", hold));
    $display("re-grant of a lone queue beside rivals dropped again after resumes, clock period %0.3f ns, %0d queues per port",
             period_ns, QUEUES_PER_PORT);

    // bring-up
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(12);
    release_request = 1;
    wait_cycles(10);

    // one lone queue, and rivals with a queue in every class
    configure(LONE_QUEUE, 0);
    for (int r = 0; r < RIVALS; r++)
      for (int k = 0; k < 8; k++)
        configure(RIVAL_PORT[r] * 16 + k, k);

    qm.stopped = 0;
    qm.set_lengths(LONE_QUEUE, FRAME, FRAME);
    qm.add_frames(LONE_QUEUE, ENDLESS, cycle + 1);
    for (int r = 0; r < RIVALS; r++)
      for (int k = 0; k < 8; k++) begin
        qm.set_lengths(RIVAL_PORT[r] * 16 + k, FRAME, FRAME);
        qm.add_frames(RIVAL_PORT[r] * 16 + k, ENDLESS, cycle + 1);
      end
    ports.restart();
    ports.hold = 0;
    running    = 1;
    wait_cycles(100);

    // trials
    trial("three rivals of the lone queue's bank", SAME_BANK, 64'd1 << 20, 1);
    trial($sformatf("four rivals of both banks, held for %0d cycles", hold), BOTH_BANKS, hold, 0);

    $display("FIGURE regrant_cycles %0d", worst);
    if (worst > limit)
      report_error($sformatf("a lone queue was granted again after %0d cycles, limit %0d", worst, limit));
    $display("%0d errors", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // A run that hangs ends here.
  initial begin
    #1;
    #((40000.0 + 4.0 * real'(hold)) * period_ns);
    $display("watchdog: still going after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
