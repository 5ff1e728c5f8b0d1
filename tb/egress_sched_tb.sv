// ============================================================================
// egress_sched_tb.sv : self-checking testbench of the egress scheduler
// ============================================================================

`timescale 1ns / 1ps

module egress_sched_tb;

  import sched_pkg::*;
  import sched_model::*;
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

  // The fabric clock starts off the core clock's grid, so the phases drift.
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  qm_evt_valid;
  logic [3:0]  qm_evt_ready;
  logic [79:0] qm_evt_data;
  logic [3:0]  grant_valid;
  logic [79:0] grant_data;
  logic [31:0] port_credit;
  logic        pfc_valid;
  logic [24:0] pfc_data;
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
  logic        scan_en;
  logic [18:0] scan_in;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
  // Models and run state
  // ==========================================================================

  localparam int OKAY          = 0;
  localparam int ERROR         = 1;
  localparam int REGRANT_LIMIT = 10;

  slice_model   model [4];
  queue_manager qm    [4];
  port_logic    ports [4];
  string        test_name;
  int           qpp;

  longint       cycle;
  bit           core_in_reset;
  bit           reset_at_start;
  bit           release_request;
  longint       release_cycle;
  bit           reset_checks;
  bit           credits_held;
  bit           outputs_armed;
  bit [24:0]    pfc_plan   [longint];
  bit [31:0]    pulse_plan [longint];

  // statistics
  longint       total_grants;
  longint       slice_grants     [4];
  longint       port_grants      [4][8];
  longint       pulse_with_grant;
  longint       turn_end_grants  [4];
  bit           lone             [4][128];
  longint       lone_last        [4][128];
  bit           measuring;
  int           regrant_max;
  longint       regrant_samples;
  longint       regrant_skipped;
  longint       window_start;
  longint       window_end;
  longint       window_grants_start;
  longint       window_grants_end;
  longint       window_slice_start [4];
  longint       window_port_start  [4][8];

  // shaper traces
  int           watch_slice [$];
  int           watch_queue [$];
  longint       trace       [];
  int           trace_length;
  int           trace_position;
  bit           tracing;

  // queues with traffic
  int           active_slice [$];
  int           active_queue [$];

  initial begin
    for (int s = 0; s < 4; s++) begin
      model[s] = new(s, QUEUES_PER_PORT);
      model[s].in_reset = 1;
      qm[s]    = new();
      qm[s].stopped = 1;
      ports[s] = new();
      ports[s].hold = 1;
      for (int q = 0; q < 128; q++) begin
        lone[s][q]      = 0;
        lone_last[s][q] = NEVER;
      end
      slice_grants[s]       = 0;
      turn_end_grants[s]    = 0;
      window_slice_start[s] = 0;
      for (int p = 0; p < 8; p++) begin
        port_grants[s][p]       = 0;
        window_port_start[s][p] = 0;
      end
    end
    total_grants        = 0;
    pulse_with_grant    = 0;
    regrant_max         = 0;
    regrant_samples     = 0;
    regrant_skipped     = 0;
    window_start        = 0;
    window_end          = 0;
    window_grants_start = 0;
    window_grants_end   = 0;
    trace_length        = 0;
    trace_position      = 0;
    credits_held        = 1;
    qpp                 = QUEUES_PER_PORT;
    cycle               = 0;
    core_in_reset       = 1;
    reset_at_start      = 1;
    release_request     = 0;
    release_cycle       = NEVER;
    reset_checks        = 0;
    outputs_armed       = 0;
    measuring           = 0;
    tracing             = 0;
  end

  // ==========================================================================
  // Core side: sample, check, model, drive
  // ==========================================================================

  always @(posedge clk) begin
    longint   n;
    bit       reset_at_end;
    bit       whole_reset;
    bit [7:0] granted_ports [4];
    bit [31:0] credits;

    n            = cycle;
    reset_at_end = !rst_n;
    whole_reset  = reset_at_start && reset_at_end;
    sched_model::now = n;

    // ------------------------------------------------------------ pin checks
    if (reset_checks && whole_reset) begin
      if (grant_valid !== 4'b0)
        report_error($sformatf("grant_valid 0x%h while rst_n is low", grant_valid));
      if (qm_evt_ready !== 4'b0)
        report_error($sformatf("qm_evt_ready 0x%h while rst_n is low", qm_evt_ready));
    end
    if (n == release_cycle && qm_evt_ready !== 4'b0)
      report_error($sformatf("qm_evt_ready 0x%h in cycle 0 after the core reset", qm_evt_ready));
    if (n == release_cycle + 1 && qm_evt_ready !== 4'hF)
      report_error($sformatf("qm_evt_ready 0x%h in cycle 1 after the core reset", qm_evt_ready));
    if (outputs_armed) begin
      if ($isunknown({qm_evt_ready, grant_valid, grant_data, scan_out}))
        report_error("core output unknown");
      for (int s = 0; s < 4; s++)
        if (!grant_valid[s] && grant_data[20 * s +: 20] != 20'd0)
          report_error($sformatf("slice %0d grant_data 0x%05h while grant_valid is low",
                                 s, grant_data[20 * s +: 20]));
    end

    for (int s = 0; s < 4; s++)
      model[s].begin_cycle(n);

    // ------------------------------------------------------------ grants
    for (int s = 0; s < 4; s++) begin
      granted_ports[s] = '0;
      if (grant_valid[s] && !whole_reset) begin
        automatic bit [19:0] data = grant_data[20 * s +: 20];
        automatic int        q    = int'(data[6:0]);
        automatic int        p    = q >> 4;
        model[s].grant(n, data);
        note_regrant(s, q, n);
        qm[s].grant(q, n);
        ports[s].grant(p, n);
        granted_ports[s][p] = 1'b1;
        if (data[19])
          turn_end_grants[s]++;
        total_grants++;
        slice_grants[s]++;
        port_grants[s][p]++;
      end
    end

    // ------------------------------------------------------------ reset entry
    if (reset_at_end && !core_in_reset) begin
      core_in_reset = 1;
      for (int s = 0; s < 4; s++) begin
        model[s].in_reset = 1;
        qm[s].stopped     = 1;
        ports[s].hold     = 1;
      end
    end

    // ------------------------------------------------------------ head events
    for (int s = 0; s < 4; s++)
      if (qm_evt_valid[s] && qm_evt_ready[s] && !reset_at_end) begin
        model[s].head_event(n, qm_evt_data[20 * s +: 20]);
        qm[s].transferred(n);
      end

    // ------------------------------------------------------------ credits
    if (!reset_at_end)
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 8; p++)
          if (port_credit[8 * s + p]) begin
            model[s].credit_pulse(p);
            if (granted_ports[s][p])
              pulse_with_grant++;
          end

    // ------------------------------------------------------------ PFC
    if (!reset_at_end && pfc_valid)
      model[pfc_data[4:3]].pause_event(n, pfc_data[24], int'(pfc_data[23:8]),
                                       int'(pfc_data[7:5]), int'(pfc_data[2:0]));

    for (int s = 0; s < 4; s++)
      model[s].end_cycle(n);
    record_traces();

    // ------------------------------------------------------------ next cycle
    cycle = n + 1;
    reset_at_start = !rst_n;
    if (release_request && core_in_reset) begin
      release_request = 0;
      rst_n          <= 1'b1;
      reset_at_start  = 0;
      core_in_reset   = 0;
      release_cycle   = n + 1;
      time_step_written(12'h3AD);
      for (int s = 0; s < 4; s++) begin
        model[s].reset_state(n + 1);
        qm[s].stopped = 0;
        qm[s].restart(n + 1);
        ports[s].hold = credits_held;
        ports[s].restart();
      end
    end
    if (n == release_cycle + 1) begin
      reset_checks  = 1;
      outputs_armed = 1;
    end

    for (int s = 0; s < 4; s++) begin
      automatic bit [19:0] data;
      automatic bit        valid = qm[s].present(n + 1, data);
      qm_evt_valid[s] <= valid;
      qm_evt_data[20 * s +: 20] <= valid ? data : 20'($urandom);
    end

    credits = '0;
    for (int s = 0; s < 4; s++)
      credits[8 * s +: 8] = ports[s].pulses(n + 1);
    if (pulse_plan.exists(n + 1)) begin
      credits |= pulse_plan[n + 1];
      pulse_plan.delete(n + 1);
    end
    port_credit <= credits;

    if (pfc_plan.exists(n + 1)) begin
      pfc_valid <= 1'b1;
      pfc_data  <= pfc_plan[n + 1];
      pfc_plan.delete(n + 1);
    end else begin
      pfc_valid <= 1'b0;
      pfc_data  <= 25'($urandom);
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // Only intervals whose answer was shown in the cycle after the grant count.
  function automatic void note_regrant(int s, int q, longint n);
    if (!lone[s][q])
      return;
    if (measuring && lone_last[s][q] != NEVER) begin
      if (qm[s].answer_shown[q] == lone_last[s][q] + 1) begin
        int interval = int'(n - lone_last[s][q]);
        regrant_samples++;
        if (interval > regrant_max)
          regrant_max = interval;
      end else begin
        regrant_skipped++;
      end
    end
    lone_last[s][q] = n;
  endfunction

  function automatic void measure_start();
    measuring           = 1;
    window_start        = cycle;
    window_grants_start = total_grants;
    for (int s = 0; s < 4; s++) begin
      window_slice_start[s] = slice_grants[s];
      for (int p = 0; p < 8; p++)
        window_port_start[s][p] = port_grants[s][p];
      for (int q = 0; q < 128; q++)
        lone_last[s][q] = NEVER;
    end
  endfunction

  function automatic void measure_stop();
    measuring         = 0;
    window_end        = cycle;
    window_grants_end = total_grants;
  endfunction

  function automatic real window_rate_gps();
    return real'(window_grants_end - window_grants_start) /
           (real'(window_end - window_start) * period_ns);
  endfunction

  function automatic void print_slice_rates();
    for (int s = 0; s < 4; s++)
      $display("slice %0d: %0.4f grants per cycle", s,
               real'(slice_grants[s] - window_slice_start[s]) / real'(window_end - window_start));
  endfunction

  function automatic void print_regrant();
    if (regrant_samples == 0) begin
      report_error($sformatf("no re-grant interval of a lone queue was measured, %0d skipped", regrant_skipped));
      return;
    end
    $display("re-grant: %0d intervals measured, %0d skipped for a late answer", regrant_samples, regrant_skipped);
    $display("FIGURE regrant_cycles %0d", regrant_max);
    if (regrant_max > REGRANT_LIMIT)
      report_error($sformatf("a lone queue was granted again after %0d cycles, limit %0d", regrant_max, REGRANT_LIMIT));
  endfunction

  function automatic void record_traces();
    if (!tracing || trace_position >= trace_length)
      return;
    foreach (watch_queue[i])
      trace[i * trace_length + trace_position] = model[watch_slice[i]].units_of[watch_queue[i]];
    trace_position++;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [31:0] slice_address(int s, int offset);
    return 32'h4000 + 32'h1000 * s + offset;
  endfunction

  function automatic bit [31:0] config_address(int s, int q);
    return slice_address(s, 4 * q);
  endfunction

  function automatic int queue_of(int p, int k);
    return p * 16 + k;
  endfunction

  // ------------------------------------------------------------ registers
  // A queue configuration word of slice s, or -1.
  function automatic int config_queue_of(bit [31:0] address, output int s);
    s = int'(address[13:12]);
    if (address[15:14] != 2'b01 || address[11:9] != 3'd0 || address[1:0] != 2'd0
        || int'(address[5:2]) >= QUEUES_PER_PORT)
      return -1;
    return int'(address[8:2]);
  endfunction

  // The model is told of every access that can reach a configuration word
  // or the timebase step, because the core takes it in an unknown cycle.
  task automatic bus_transfer(bit write, bit [31:0] address, bit [2:0] size, bit [1:0] trans,
                              bit [31:0] data, output bit [31:0] rdata, output int status);
    int s;
    int q    = config_queue_of(address, s);
    bit step = write && size == 3'd2 && address[15:0] == 16'h0004;
    if (q >= 0)
      model[s].config_access(q, 1);
    if (step)
      time_step_write(int'(data[11:0]));
    master.transfer(write, address, size, trans, data, rdata, status);
    if (q >= 0)
      model[s].config_access(q, 0, status != OKAY);
    if (step && status == OKAY)
      time_step_written(int'(data[11:0]));
  endtask

  task automatic reg_transfer(bit write, bit [31:0] address, bit [2:0] size, bit [31:0] data,
                              output bit [31:0] rdata, output int status);
    bus_transfer(write, address, size, 2'b10, data, rdata, status);
  endtask

  task automatic reg_write(bit [31:0] address, bit [31:0] data);
    bit [31:0] unused;
    int        status;
    reg_transfer(1'b1, address, 3'd2, data, unused, status);
    if (status != OKAY)
      report_error($sformatf("AHB write of 0x%04h answered %0d, expected OKAY", address, status));
  endtask

  task automatic reg_read(bit [31:0] address, output bit [31:0] data);
    int status;
    reg_transfer(1'b0, address, 3'd2, 32'd0, data, status);
    if (status != OKAY)
      report_error($sformatf("AHB read of 0x%04h answered %0d, expected OKAY", address, status));
  endtask

  task automatic reg_expect(bit [31:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h",
                             what, address, data & mask, expected & mask));
  endtask

  task automatic expect_error(bit write, bit [31:0] address, bit [2:0] size, string what);
    bit [31:0] data;
    int        status;
    reg_transfer(write, address, size, 32'h0000_0111, data, status);
    if (status != ERROR)
      report_error($sformatf("%s at 0x%08h answered %0d, expected ERROR", what, address, status));
  endtask

  // ------------------------------------------------------------ configuration
  function automatic bit [31:0] config_word(int quantum, int klass, bit shaped, int profile);
    return {4'd0, shaped, 3'(klass), 8'(profile), 16'(quantum)};
  endfunction

  task automatic configure(int s, int q, int quantum, int klass, bit shaped = 0, int profile = 0);
    bit [31:0] word = config_word(quantum, klass, shaped, profile);
    reg_write(config_address(s, q), word);
    model[s].configure(q, word);
  endtask

  task automatic write_profile(int index, int rate, int burst, bit [31:0] spare);
    reg_write(32'h0800 + 8 * index, {16'(burst), 16'(rate)});
    reg_write(32'h0804 + 8 * index, spare);
    profile_table[index] = {spare, 16'(burst), 16'(rate)};
  endtask

  task automatic add_queue(int s, int q, int klass, int shortest, int longest, int quantum,
                           bit shaped = 0, int profile = 0);
    configure(s, q, quantum, klass, shaped, profile);
    qm[s].set_lengths(q, shortest, longest);
    active_slice.push_back(s);
    active_queue.push_back(q);
  endtask

  // The first credits are held back until every queue is announced. Once the
  // slice grants in every cycle, announcements still waiting would delay
  // every later answer on the event link.
  task automatic start_traffic();
    foreach (active_queue[i])
      qm[active_slice[i]].add_frames(active_queue[i], ENDLESS, cycle + 1);
    if (credits_held) begin
      for (int wait_count = 0; wait_count < 400; wait_count++) begin
        if (qm[0].waiting() + qm[1].waiting() + qm[2].waiting() + qm[3].waiting() == 0)
          break;
        wait_cycles(1);
      end
      credits_held = 0;
      for (int s = 0; s < 4; s++)
        ports[s].hold = 0;
    end
  endtask

  function automatic void drain_traffic();
    foreach (active_queue[i])
      qm[active_slice[i]].drain(active_queue[i]);
  endfunction

  // Distinct classes in random order.
  function automatic void pick_classes(int count, output int picked [8]);
    int order [8];
    for (int c = 0; c < 8; c++)
      order[c] = c;
    for (int c = 7; c > 0; c--) begin
      int j = $urandom_range(c, 0);
      int t = order[c];
      order[c] = order[j];
      order[j] = t;
    end
    for (int c = 0; c < 8; c++)
      picked[c] = c < count ? order[c] : -1;
  endfunction

  // ------------------------------------------------------------ PFC
  function automatic longint send_pfc(longint at, bit link, int quanta, int priority_level, int s, int p);
    while (pfc_plan.exists(at))
      at++;
    pfc_plan[at] = {link, 16'(quanta), 3'(priority_level), 2'(s), 3'(p)};
    return at;
  endfunction

  // Per-priority events for one priority on every port of a slice.
  function automatic longint pause_every_port(longint at, int s, int quanta, int priority_level);
    for (int p = 0; p < 8; p++)
      at = send_pfc(at, 0, quanta, priority_level, s, p) + 1;
    return at;
  endfunction

  // ------------------------------------------------------------ resets
  task automatic bring_up();
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    qm_evt_valid  = '0;
    qm_evt_data   = '0;
    port_credit   = '0;
    pfc_valid     = 1'b0;
    pfc_data      = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    credits_held  = 1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(12);
    release_request = 1;
    wait_cycles(10);
  endtask

  // Returns the number that cycle 0 will have.
  function automatic longint request_release();
    release_request = 1;
    return cycle + 1;
  endfunction

  task automatic wait_release();
    while (core_in_reset)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------ end of run
  task automatic finish_run();
    wait_cycles(4);
    $display("order: %0d grants matched the one expected port and queue, %0d matched a set",
             order_exact, order_set);
    $display("grants %0d over %0d cycles, %0d errors", total_grants, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Every queue with traffic in the highest busy class of its port was
  // granted since the last core reset. Strict priority may starve the others.
  function automatic void check_served(string when);
    foreach (active_queue[i]) begin
      int s      = active_slice[i];
      int q      = active_queue[i];
      bit higher = 0;
      foreach (active_queue[j])
        if (active_slice[j] == s && (active_queue[j] >> 4) == (q >> 4)
            && model[s].class_of[active_queue[j]] > model[s].class_of[q])
          higher = 1;
      if (!higher && qm[s].backlog[q] > 0 && model[s].grants_of[q] == 0)
        report_error($sformatf("%s: %s not granted %s", test_name, model[s].name(q), when));
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ------------------------------------------------------------ workload
  // Ports 0 to 6 carry four classes each, and port 7 holds one lone queue.
  task automatic run_workload();
    bring_up();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 7; p++) begin
        int classes [8];
        int k = 0;
        pick_classes(4, classes);
        for (int i = 0; i < 4; i++) begin
          int count = 1 + $urandom_range(1, 0);
          for (int j = 0; j < count; j++) begin
            add_queue(s, queue_of(p, k), classes[i], 16, 375, 375 + $urandom_range(1125, 0));
            k++;
          end
        end
      end
      add_queue(s, queue_of(7, 5), 3, 32, 32, 64);
      lone[s][queue_of(7, 5)] = 1;
    end
    start_traffic();
    wait_cycles(400);
    measure_start();
    wait_cycles(3000);
    measure_stop();
    print_slice_rates();
    $display("FIGURE grant_rate_gps %0.4f", window_rate_gps());
    print_regrant();
    check_served("during the workload");
    finish_run();
  endtask

  // ------------------------------------------------------------ port round-robin
  // One lone queue, six ports of 64-byte frames and one idle port per slice.
  task automatic run_port_rr();
    int lone_port [4] = '{7, 0, 3, 4};
    int idle_port [4] = '{6, 1, 2, 5};
    bring_up();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++) begin
        int classes [8];
        if (p == idle_port[s] || p == lone_port[s])
          continue;
        pick_classes(3, classes);
        for (int i = 0; i < 3; i++)
          add_queue(s, queue_of(p, i), classes[i], 16, 16, 64);
      end
      add_queue(s, queue_of(lone_port[s], 2), 2, 16, 16, 32);
      lone[s][queue_of(lone_port[s], 2)] = 1;
    end
    start_traffic();
    wait_cycles(300);
    measure_start();
    wait_cycles(2500);
    measure_stop();
    print_slice_rates();
    print_regrant();
    check_served("with six busy ports");
    finish_run();
  endtask

  // ------------------------------------------------------------ queue sweep
  // Every queue carries traffic, two queues per class and port. The classes
  // are opened one at a time by PFC events, first by a resume and then by
  // the expiry of a short pause, while every other priority is paused by
  // events that follow the opening one. Each slice has its own class order.
  function automatic int sweep_class(int s, int k);
    return (3 * k + (k >> 3) + s) % 8;
  endfunction

  task automatic check_class_served(int klass, longint earlier [4][128], string how);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < qpp; k++) begin
          int q = queue_of(p, k);
          if (sweep_class(s, k) == klass && model[s].grants_of[q] == earlier[s][q])
            report_error($sformatf("%s not granted while class %0d was opened by %s",
                                   model[s].name(q), klass, how));
        end
  endtask

  task automatic run_queue_sweep();
    int     long_quanta  = 5000;
    int     short_quanta = 12;
    longint at;
    longint earlier [4][128];
    longint held_grants [4];

    // Slow answers leave a granted queue without a head while the rest of
    // its class is served.
    for (int s = 0; s < 4; s++) begin
      qm[s].delay_min = 0;
      qm[s].delay_max = 20;
    end
    bring_up();

    // Configured from the top queue down, so that a write which also lands
    // on a higher queue comes after that queue's own write.
    for (int k = qpp - 1; k >= 0; k--)
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 4; s++)
          add_queue(s, queue_of(p, k), sweep_class(s, k), 16, 64, 64);

    // every priority paused before the first announcement
    at = cycle + 2;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 8; c++)
        at = pause_every_port(at, s, long_quanta, c);
    wait_cycles(int'(at - cycle) + 10);
    start_traffic();
    wait_cycles(30);

    // classes opened by a resume
    for (int x = 0; x < 8; x++) begin
      foreach (earlier[s, q])
        earlier[s][q] = model[s].grants_of[q];
      at = cycle + 2;
      for (int s = 0; s < 4; s++) begin
        if (x > 0)
          at = pause_every_port(at, s, long_quanta, x - 1);
        at = pause_every_port(at, s, 0, x);
        for (int bit_value = 1; bit_value < 8; bit_value <<= 1)
          at = pause_every_port(at, s, long_quanta, x ^ bit_value);
      end
      wait_cycles(int'(at - cycle) + 120);
      check_class_served(x, earlier, "a resume");
    end

    // classes opened by an expiry
    for (int x = 0; x < 8; x++) begin
      foreach (earlier[s, q])
        earlier[s][q] = model[s].grants_of[q];
      at = cycle + 2;
      for (int s = 0; s < 4; s++) begin
        at = pause_every_port(at, s, long_quanta, (x + 7) % 8);
        at = pause_every_port(at, s, short_quanta, x);
        for (int bit_value = 1; bit_value < 8; bit_value <<= 1)
          at = pause_every_port(at, s, long_quanta, x ^ bit_value);
      end
      wait_cycles(int'(at - cycle) + 260);
      check_class_served(x, earlier, "an expiry");
    end

    // Link pauses, then per-priority pauses of priority 0. The expiry
    // memory still holds the short pauses above, which have ended, so only
    // the link expiry may govern the other priorities.
    at = cycle + 2;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++)
        at = send_pfc(at, 1, long_quanta, 0, s, p) + 1;
      at = pause_every_port(at, s, long_quanta, 0);
    end
    wait_cycles(int'(at - cycle) + 8);
    held_grants = slice_grants;
    wait_cycles(200);
    for (int s = 0; s < 4; s++)
      if (slice_grants[s] != held_grants[s])
        report_error($sformatf("slice %0d granted %0d frames with every priority paused",
                               s, slice_grants[s] - held_grants[s]));

    at = cycle + 2;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        at = send_pfc(at, 1, 0, 0, s, p) + 1;
    wait_cycles(200);

    // Short per-priority pauses of every priority, then link pauses. Each
    // entry of the expiry memory has ended, so only the link expiry may
    // govern.
    at = cycle + 2;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 8; c++)
        at = pause_every_port(at, s, short_quanta, c);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        at = send_pfc(at, 1, long_quanta, 0, s, p) + 1;
    wait_cycles(int'(at - cycle) + 8);
    held_grants = slice_grants;
    wait_cycles(200);
    for (int s = 0; s < 4; s++)
      if (slice_grants[s] != held_grants[s])
        report_error($sformatf("slice %0d granted %0d frames under link pauses that follow short pauses",
                               s, slice_grants[s] - held_grants[s]));
    at = cycle + 2;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        at = send_pfc(at, 1, 0, 0, s, p) + 1;
    wait_cycles(200);
    check_served("after the queue sweep");
    finish_run();
  endtask

  // ------------------------------------------------------------ single class
  // Slice 0 has one lone queue per port (queue 3, class 0); slices 1 to 3 have
  // three queues of one class per port. Frames are 128 bytes.
  task automatic run_single_class();
    bring_up();
    for (int p = 0; p < 8; p++) begin
      add_queue(0, queue_of(p, 3), 0, 32, 32, 64);
      lone[0][queue_of(p, 3)] = 1;
    end
    for (int s = 1; s < 4; s++)
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 3; k++)
          add_queue(s, queue_of(p, k * 2), (p + s) % 8, 32, 32, 32 * (1 + k));
    start_traffic();
    wait_cycles(300);
    measure_start();
    wait_cycles(3000);
    measure_stop();
    print_slice_rates();
    for (int s = 0; s < 4; s++) begin
      longint fewest = -1;
      for (int p = 0; p < 8; p++) begin
        longint count = port_grants[s][p] - window_port_start[s][p];
        if (fewest < 0 || count < fewest)
          fewest = count;
      end
      $display("slice %0d: least served port %0.2f cycles per grant (line rate 8.7)", s,
               real'(window_end - window_start) / real'(fewest > 0 ? fewest : 1));
    end
    print_regrant();
    check_served("with a single class per port");
    finish_run();
  endtask

  // ------------------------------------------------------------ minimum quantum
  // Quantum equal to the frame, so every grant ends a turn. Slices 0 and 1 use
  // only the even ports, which share one configuration bank.
  task automatic run_min_quantum();
    bring_up();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        int classes [8];
        if (s < 2 && p % 2 == 1)
          continue;
        pick_classes(3, classes);
        for (int i = 0; i < 3; i++) begin
          int length = $urandom_range(128, 16);
          add_queue(s, queue_of(p, i), classes[i], length, length, length);
        end
      end
    start_traffic();
    wait_cycles(300);
    measure_start();
    wait_cycles(2500);
    measure_stop();
    print_slice_rates();
    for (int s = 0; s < 4; s++)
      if (turn_end_grants[s] != slice_grants[s])
        report_error($sformatf("slice %0d: %0d of %0d grants ended a turn", s,
                               turn_end_grants[s], slice_grants[s]));
    check_served("with the minimum quantum");
    finish_run();
  endtask

  // ------------------------------------------------------------ DRR ratio
  // Per port: group A/B (class 5) with quanta of four frames and one frame,
  // group C (class 2) with quanta 300, 200 and 100 units and mixed frames.
  task automatic run_drr_ratio();
    int length [4][8];
    bring_up();
    for (int s = 0; s < 4; s++) begin
      qm[s].delay_min = 0;
      qm[s].delay_max = 3;
      for (int p = 0; p < 8; p++) begin
        length[s][p] = $urandom_range(200, 16);
        add_queue(s, queue_of(p, 0), 5, length[s][p], length[s][p], 4 * length[s][p]);
        add_queue(s, queue_of(p, 1), 5, length[s][p], length[s][p], length[s][p]);
        add_queue(s, queue_of(p, 4), 2, 16, 100, 300);
        add_queue(s, queue_of(p, 5), 2, 16, 100, 200);
        add_queue(s, queue_of(p, 6), 2, 16, 100, 100);
      end
    end
    start_traffic();
    wait_cycles(5000);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        longint a = model[s].grants_of[queue_of(p, 0)];
        longint b = model[s].grants_of[queue_of(p, 1)];
        real    rounds [3];
        real    low;
        real    high;
        if (a - 4 * b > 8 || 4 * b - a > 8 || b < 20)
          report_error($sformatf("slice %0d port %0d: queues with quanta 4:1 granted %0d and %0d frames",
                                 s, p, a, b));
        for (int i = 0; i < 3; i++)
          rounds[i] = real'(model[s].units_of[queue_of(p, 4 + i)]) / real'(300 - 100 * i);
        low  = rounds[0];
        high = rounds[0];
        for (int i = 1; i < 3; i++) begin
          if (rounds[i] < low)
            low = rounds[i];
          if (rounds[i] > high)
            high = rounds[i];
        end
        if (high - low > 3.0 || low < 10.0)
          report_error($sformatf("slice %0d port %0d: quanta 300:200:100 served %0.1f, %0.1f and %0.1f quanta",
                                 s, p, rounds[0], rounds[1], rounds[2]));
        if (s == 0 && p == 0)
          $display("slice 0 port 0: 4:1 group %0d and %0d frames, 3:2:1 group %0.1f, %0.1f, %0.1f quanta",
                   a, b, rounds[0], rounds[1], rounds[2]);
      end
    finish_run();
  endtask

  // ------------------------------------------------------------ shaper
  task automatic run_shaper();
    bit [31:0] info;
    int        sweep;
    int        sweeps     = 24;
    int        rate  [7]  = '{500, 300, 400, 100, 250, 300, 150};
    int        burst [7]  = '{600, 400, 500, 200, 4000, 900, 300};
    bring_up();
    reg_read(32'h0000, info);
    qpp = int'(info[7:0]);
    if (qpp != QUEUES_PER_PORT)
      report_error($sformatf("BLOCK_INFO gives %0d queues per port, the package %0d", qpp, QUEUES_PER_PORT));
    for (int s = 0; s < 4; s++)
      model[s].set_qpp(qpp);
    sweep = 2 * (8 * qpp + 8);
    $display("refill sweep %0d cycles", sweep);

    // profiles, one set per slice so both table copies carry their own
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 7; j++)
        write_profile(16 * s + j, rate[j] + 8 * s, burst[j], 32'hC0DE_0000 + 16 * s + j);

    for (int s = 0; s < 4; s++) begin
      qm[s].delay_min = 0;
      qm[s].delay_max = 2;
      add_queue(s, queue_of(0, 0), 5, 32, 32, 64, 1, 16 * s + 0);
      add_queue(s, queue_of(0, 1), 4, 32, 32, 64, 1, 16 * s + 1);
      add_queue(s, queue_of(0, 5), 6, 32, 32, 64, 1, 16 * s + 6);
      add_queue(s, queue_of(1, 0), 2, 8, 64, 128, 1, 16 * s + 2);
      add_queue(s, queue_of(2, 0), 7, 16, 48, 96, 1, 16 * s + 3);
      add_queue(s, queue_of(2, 1), 1, 16, 128, 256);
      add_queue(s, queue_of(3, 0), 6, 32, 64, 128, 1, 16 * s + 4);
      add_queue(s, queue_of(3, 1), 0, 16, 128, 256);
      for (int p = 4; p < 8; p++) begin
        add_queue(s, queue_of(p, 0), 3, 32, 32, 64, 1, 16 * s + 5);
        add_queue(s, queue_of(p, 1), 1, 16, 200, 400);
        add_queue(s, queue_of(p, 7), 5, 32, 32, 64, 1, 16 * s + 6);
      end
      foreach (model[s].shaped_list[i]) begin
        watch_slice.push_back(s);
        watch_queue.push_back(model[s].shaped_list[i]);
      end
    end

    trace_length   = (sweeps + 4) * sweep;
    trace_position = 0;
    trace          = new [watch_queue.size() * trace_length];
    start_traffic();
    wait_cycles(sweep);
    tracing = 1;
    wait_cycles(trace_length + 2);
    tracing = 0;

    // granted units over every run of N sweeps against the profile
    foreach (watch_queue[i]) begin
      int     s     = watch_slice[i];
      int     q     = watch_queue[i];
      int     index = model[s].profile_index[q];
      longint span  = longint'(sweeps) * sweep;
      longint low   = sweeps * profile_rate(index) - profile_burst(index) - 4095;
      longint high  = sweeps * profile_rate(index) + profile_burst(index) + 4095;
      longint least = -1;
      longint most  = -1;
      for (int t = 0; t + span < trace_length; t += 4) begin
        longint units = trace[i * trace_length + t + span] - trace[i * trace_length + t];
        if (least < 0 || units < least)
          least = units;
        if (units > most)
          most = units;
      end
      $display("%s: %0d sweeps gave %0d to %0d units, bound %0d to %0d",
               model[s].name(q), sweeps, least, most, low, high);
      if (least < low || most > high)
        report_error($sformatf("%s: shaper outside its bound over %0d sweeps", model[s].name(q), sweeps));
    end
    state_entry_meetings(sweep);
    finish_run();
  endtask

  // Requests that meet on one state entry, timed from the refill sweep in
  // slices with no other traffic. Queues (4, 9) to (7, 9) hold the largest
  // token count, and (0, 10) to (3, 10) a negative one that a refill of
  // rate 1 keeps negative. First, the head-length write of an announcement
  // meets the refill's read of the same queue, in each state bank. Banks 0
  // and 1 go in one sweep and banks 2 and 3 in the next, so that the other
  // banks' last writes are refills. Then an announcement of queue (0, 13)
  // waits behind the grant updates of (0, 12) and (4, 12) and the refill
  // write of (4, 9) until the grant's read of (0, 13), which must take the
  // new length from it.
  task automatic state_entry_meetings(int sweep);
    int     full     [4];
    int     negative [4];
    int     first;
    int     second;
    int     held;
    longint visit;
    longint at;

    for (int i = 0; i < 4; i++) begin
      full[i]     = queue_of(4 + i, 9);
      negative[i] = queue_of(i, 10);
    end
    first  = queue_of(0, 12);
    second = queue_of(4, 12);
    held   = queue_of(0, 13);
    drain_traffic();
    wait_cycles(400);
    write_profile(200, 65535, 65535, 32'd0);
    write_profile(201, 1, 100, 32'd0);
    for (int s = 0; s < 4; s++) begin
      qm[s].delay_min = 0;
      qm[s].delay_max = 0;
      for (int i = 0; i < 4; i++) begin
        configure(s, full[i], 64, 1, 1, 200);
        configure(s, negative[i], 4095, 2, 1, 201);
        qm[s].set_lengths(full[i], 16, 16);
        qm[s].set_lengths(negative[i], 4000, 4000);
        qm[s].add_frames(full[i], 1, cycle + 1);
        qm[s].add_frames(negative[i], 1, cycle + 1);
      end
      configure(s, first, 64, 5);
      configure(s, second, 64, 5);
      configure(s, held, 4095, 3);
      qm[s].set_lengths(held, 100, 100);
      qm[s].add_frames(held, 1, cycle + 1);
    end
    wait_cycles(3 * sweep);

    // head-length write against the refill read
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++)
        for (int i = 2 * round; i < 2 * round + 2; i++) begin
          visit = model[s].next_visit(negative[i], cycle + 12 + 2 * i);
          qm[s].set_lengths(negative[i], 32, 32);
          qm[s].add_frames(negative[i], 1, visit - 2);
        end
      wait_cycles(sweep);
    end
    wait_cycles(sweep);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++)
        if (model[s].grants_of[negative[i]] != 1)
          report_error($sformatf("%s granted again with a negative token count", model[s].name(negative[i])));

    // held head event against the grant read
    for (int s = 0; s < 4; s++) begin
      at = model[s].next_visit(full[0], cycle + 12) + 2;
      qm[s].set_lengths(first, 40, 40);
      qm[s].set_lengths(second, 40, 40);
      qm[s].set_lengths(held, 200, 200);
      qm[s].add_frames(first, 1, at - 5);
      qm[s].add_frames(second, 1, at - 4);
      qm[s].add_frames(held, 1, at - 1);
    end
    wait_cycles(sweep);
    for (int s = 0; s < 4; s++)
      if (model[s].grants_of[held] != 2)
        report_error($sformatf("%s granted %0d times, expected 2", model[s].name(held), model[s].grants_of[held]));
  endtask

  // ------------------------------------------------------------ credit
  // The worst case of the re-grant loop of the lone queue on port 7, with
  // the refill slots of its configuration bank in every phase. Ports 0 to
  // 6 come back from credit stalls together, first after long stalls with
  // equal deadlines, then after short ones whose offers fall on both sides
  // of the 5-cycle bound that keeps the deadline of the last grant. Every
  // return cycle is swept over the loop.
  task automatic regrant_worst_case();
    int     longest_before = regrant_max;
    longint samples_before = regrant_samples;
    int     longest_equal;
    int     longest_recent;

    // long stalls: one credit each, more than 10 cycles after the last grants
    for (int s = 0; s < 4; s++)
      ports[s].held_ports = 8'h7F;
    wait_cycles(60);
    regrant_max = 0;
    for (int offset = -7; offset <= 3; offset++)
      for (int phase = 0; phase < 4; phase++) begin
        for (int wait_count = 0; wait_count < 100; wait_count++) begin
          bit dry = 1;
          for (int s = 0; s < 4; s++)
            for (int p = 0; p < 7; p++)
              if (model[s].credit[p] != 0 || cycle - model[s].port_grant_cycle[p] <= 12)
                dry = 0;
          if (dry)
            break;
          wait_cycles(1);
        end
        wait_cycles(phase);
        for (int s = 0; s < 4; s++) begin
          longint next = model[s].port_grant_cycle[7] + 8;
          while (next + offset < cycle + 2)
            next += 8;
          pulse_plan[next + offset] |= 32'h7F << (8 * s);
        end
        wait_cycles(30);
      end
    longest_equal = regrant_max;

    // short stalls: each port holds one credit, given back a fixed time
    // after each of its grants
    regrant_max = 0;
    for (int delay = 0; delay <= 6; delay++) begin
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 7; p++) begin
          ports[s].free[p] = 0;
          ports[s].due[p].delete();
        end
      wait_cycles(40);
      for (int s = 0; s < 4; s++) begin
        ports[s].delay_min     = delay;
        ports[s].delay_max     = delay;
        ports[s].pulse_percent = 100;
        for (int p = 0; p < 7; p++)
          ports[s].free[p] = 1;
        ports[s].held_ports = '0;
      end
      wait_cycles(300);
      for (int s = 0; s < 4; s++)
        ports[s].held_ports = 8'h7F;
    end
    longest_recent = regrant_max;

    $display("re-grant worst case: %0d intervals, longest %0d cycles after long stalls, %0d after short stalls (limit 10)",
             regrant_samples - samples_before, longest_equal, longest_recent);
    regrant_max = longest_before;
    if (longest_equal > regrant_max)
      regrant_max = longest_equal;
    if (longest_recent > regrant_max)
      regrant_max = longest_recent;
    for (int s = 0; s < 4; s++) begin
      ports[s].held_ports    = '0;
      ports[s].delay_min     = 0;
      ports[s].delay_max     = 30;
      ports[s].pulse_percent = 60;
    end
  endtask

  // Equal deadlines leave the order to age. All eight ports run dry, are
  // granted once each in a chosen order, and get one credit each in the
  // same cycle once their last grants are more than 10 cycles old. The
  // orders step through the ports by 1 to 7, so that every pair of ports
  // is next to each other in age at least once.
  task automatic age_order_ties();
    for (int s = 0; s < 4; s++)
      ports[s].held_ports = 8'hFF;
    for (int wait_count = 0; wait_count < 300; wait_count++) begin
      bit dry = 1;
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 8; p++)
          if (model[s].credit[p] != 0)
            dry = 0;
      if (dry)
        break;
      wait_cycles(1);
    end
    for (int step = 1; step < 8; step++)
      for (int phase = 0; phase < 2; phase++) begin
        bit [7:0] placed = '0;
        for (int start = 0; start < 8; start++)
          for (int p = start; !placed[p]; p = (p + step) % 8) begin
            placed[p] = 1;
            pulse_plan[cycle + 2] |= {4{8'h01 << p}};
            wait_cycles(8);
          end
        wait_cycles(14 + phase);
        pulse_plan[cycle + 2] |= 32'hFFFF_FFFF;
        wait_cycles(30);
      end
    for (int s = 0; s < 4; s++)
      ports[s].held_ports = '0;
  endtask

  task automatic run_credit();
    longint dry_start;
    longint dry_end;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++)
        ports[s].buffers[p] = $urandom_range(3, 1);
      ports[s].delay_min     = 0;
      ports[s].delay_max     = 30;
      ports[s].pulse_percent = 60;
    end
    // port 7 holds a lone queue with plenty of credit beside the starved ports
    for (int s = 0; s < 4; s++)
      ports[s].buffers[7] = 32;
    bring_up();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 7; p++) begin
        add_queue(s, queue_of(p, 0), 6, 16, 64, 128);
        add_queue(s, queue_of(p, 1), 2, 16, 64, 128);
      end
      add_queue(s, queue_of(7, 3), 4, 32, 32, 64);
      lone[s][queue_of(7, 3)] = 1;
    end
    start_traffic();
    wait_cycles(200);
    measure_start();
    wait_cycles(2300);
    regrant_worst_case();
    measure_stop();
    print_regrant();
    $display("credit pulses in the cycle of a grant of their port: %0d", pulse_with_grant);
    if (pulse_with_grant == 0)
      report_error("no credit pulse met a grant of its port");
    age_order_ties();

    // slice 1 runs dry, then its credits come back
    ports[1].hold = 1;
    wait_cycles(100);
    dry_start = slice_grants[1] - port_grants[1][7];
    wait_cycles(200);
    dry_end = slice_grants[1] - port_grants[1][7];
    if (dry_end != dry_start)
      report_error($sformatf("slice 1 ports 0 to 6 granted %0d frames with no credit returned",
                             dry_end - dry_start));
    ports[1].hold = 0;
    wait_cycles(300);
    if (slice_grants[1] - port_grants[1][7] - dry_end < 50)
      report_error($sformatf("slice 1 ports 0 to 6 granted only %0d frames after their credits came back",
                             slice_grants[1] - port_grants[1][7] - dry_end));

    // quiet, then every counter against the model
    drain_traffic();
    wait_cycles(600);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        reg_expect(slice_address(s, 'h400 + 4 * p), model[s].credit[p], 32'hFF,
                   $sformatf("slice %0d CREDIT[%0d]", s, p));

    // the counter stops at 255
    for (int i = 0; i < 260; i++)
      pulse_plan[cycle + 2 + i] = 32'h1 << (8 * 2 + 3);
    wait_cycles(280);
    reg_expect(slice_address(2, 'h40C), 255, 32'hFF, "slice 2 CREDIT[3] after 260 pulses");
    if (model[2].credit[3] != 255)
      report_error("model credit of slice 2 port 3 not saturated");
    finish_run();
  endtask

  // ------------------------------------------------------------ PFC storm
  // Port 5 of slice 2 has one queue in every class; the storm hits it.
  task automatic run_pfc_storm();
    longint at;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit [63:0] bits;
    bring_up();
    for (int c = 0; c < 8; c++)
      add_queue(2, queue_of(5, c), c, 16, 64, 256);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        int classes [8];
        if (s == 2 && p == 5)
          continue;
        pick_classes(2, classes);
        add_queue(s, queue_of(p, 0), classes[0], 16, 64, 256);
        add_queue(s, queue_of(p, 1), classes[1], 16, 64, 256);
      end
    start_traffic();
    wait_cycles(200);

    // storm: one event per cycle to slice 2 port 5
    at = cycle + 2;
    for (int i = 0; i < 1200; i++) begin
      int pick     = $urandom_range(99, 0);
      int priority_level = $urandom_range(7, 0);
      if (pick < 35)
        void'(send_pfc(at + i, 0, $urandom_range(40, 1), priority_level, 2, 5));
      else if (pick < 45)
        void'(send_pfc(at + i, 0, $urandom_range(2000, 200), priority_level, 2, 5));
      else if (pick < 65)
        void'(send_pfc(at + i, 0, 0, priority_level, 2, 5));
      else if (pick < 80)
        void'(send_pfc(at + i, 1, $urandom_range(60, 1), priority_level, 2, 5));
      else if (pick < 85)
        void'(send_pfc(at + i, 1, $urandom_range(1000, 300), priority_level, 2, 5));
      else
        void'(send_pfc(at + i, 1, 0, priority_level, 2, 5));
    end
    wait_cycles(1210);

    // mixed: events for every slice, one per cycle
    at = cycle + 2;
    for (int i = 0; i < 600; i++) begin
      int s = $urandom_range(3, 0);
      int p = $urandom_range(7, 0);
      int quanta = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(20, 1);
      void'(send_pfc(at + i, $urandom_range(4, 0) == 0, quanta, $urandom_range(7, 0), s, p));
    end
    wait_cycles(610);
    void'(send_pfc(cycle + 2, 1, 0, 0, 2, 5));
    wait_cycles(20);

    // a stale per-priority_level time must not end a link pause
    at = send_pfc(cycle + 2, 0, 2, 6, 2, 5);
    void'(send_pfc(at + 1, 1, 60, 0, 2, 5));
    wait_cycles(420);

    // sooner expiry replaces a later one, with the other classes held
    at = send_pfc(cycle + 2, 1, 1000, 0, 2, 5);
    at = send_pfc(at + 1, 0, 300, 3, 2, 5);
    void'(send_pfc(at + 1, 0, 10, 3, 2, 5));
    wait_cycles(200);

    // later expiry replaces a sooner one
    at = send_pfc(cycle + 2, 0, 10, 3, 2, 5);
    void'(send_pfc(at + 1, 0, 100, 3, 2, 5));
    wait_cycles(600);

    // resume of one priority_level under a link pause
    void'(send_pfc(cycle + 2, 0, 1000, 3, 2, 5));
    wait_cycles(50);
    void'(send_pfc(cycle + 2, 0, 0, 3, 2, 5));
    wait_cycles(100);

    // expiry held back by a stream of events to the slice
    at = send_pfc(cycle + 2, 0, 5, 3, 2, 5);
    for (int i = 1; i <= 150; i++)
      void'(send_pfc(at + i, 0, 1000, 7, 2, 5));
    wait_cycles(400);
    void'(send_pfc(cycle + 2, 1, 0, 0, 2, 5));
    wait_cycles(100);

    // paused bits as read through the registers
    at = send_pfc(cycle + 2, 1, 2000, 0, 2, 5);
    void'(send_pfc(at + 1, 0, 2000, 2, 1, 3));
    void'(send_pfc(at + 2, 0, 2000, 7, 0, 0));
    wait_cycles(30);
    for (int s = 0; s < 4; s++) begin
      bit known_before = model[s].paused_bits(cycle, bits);
      reg_read(slice_address(s, 'h440), low_word);
      reg_read(slice_address(s, 'h444), high_word);
      if (!known_before || !model[s].paused_bits(cycle, bits))
        report_error($sformatf("slice %0d paused state not settled for the register check", s));
      else if ({high_word, low_word} != bits)
        report_error($sformatf("slice %0d PAUSED reads 0x%08h_%08h, expected 0x%016h",
                               s, high_word, low_word, bits));
    end
    at = send_pfc(cycle + 2, 1, 0, 0, 2, 5);
    void'(send_pfc(at + 1, 0, 0, 2, 1, 3));
    void'(send_pfc(at + 2, 0, 0, 7, 0, 0));
    wait_cycles(20);
    for (int s = 0; s < 4; s++) begin
      reg_expect(slice_address(s, 'h440), 0, '1, $sformatf("slice %0d PAUSED_LOW after resume", s));
      reg_expect(slice_address(s, 'h444), 0, '1, $sformatf("slice %0d PAUSED_HIGH after resume", s));
    end
    wait_cycles(100);
    check_served("during the PFC run");
    if (pause_stop_samples == 0)
      report_error("no grant of a paused class was seen, so the pause stop was not measured");
    $display("FIGURE pause_stop_cycles %0d", pause_stop_max);
    finish_run();
  endtask

  // ------------------------------------------------------------ core reset
  task automatic run_core_reset();
    bit [31:0] data;
    bit [31:0] old_word  = 32'h0111_1111;
    bit [31:0] lost_word = 32'h0222_2222;
    bit [31:0] kept_word = 32'h0ABC_1234;
    int        spare     = qpp - 1;
    int        status;
    longint    cycle0;
    longint    earliest;
    longint    latest;
    // one credit for slice 0 port 5, returned only by a restart
    ports[0].buffers[5] = 1;
    ports[0].keep[5]    = 1;
    bring_up();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        int classes [8];
        pick_classes(2, classes);
        // a known DRR group for the short reset at the end
        if (s == 0 && p == 4) begin
          classes[0] = 3;
          classes[1] = 6;
        end
        add_queue(s, queue_of(p, 0), classes[0], 16, 300, 600);
        if (s == 0 && p == 5)
          continue;
        add_queue(s, queue_of(p, 1), classes[0], 16, 300, 400);
        add_queue(s, queue_of(p, 2), classes[1], 16, 300, 500);
      end
    start_traffic();
    wait_cycles(500);

    // state that the reset must clear or keep
    reg_write(32'h0004, 32'h200);
    reg_write(config_address(3, queue_of(7, spare)), kept_word);
    reg_write(config_address(3, queue_of(6, spare)), old_word);

    // reset arrives while a write waits for the core
    fork
      begin
        reg_transfer(1'b1, config_address(3, queue_of(6, spare)), 3'd2, lost_word, data, status);
        if (status != ERROR)
          report_error($sformatf("write waiting at the core reset answered %0d, expected ERROR", status));
      end
      begin
        repeat (2) @(posedge hclk);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join

    // while in reset: AHB, credit pulses and PFC events are refused
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 32'h0000, 3'd2, "read of BLOCK_INFO during the core reset");
    expect_error(1'b1, config_address(3, queue_of(7, spare)), 3'd2, "write during the core reset");
    for (int i = 2; i < 8; i++)
      pulse_plan[cycle + i] = 32'h0000_00FF;
    void'(send_pfc(cycle + 3, 1, 1000, 0, 1, 1));
    wait_cycles(40);

    // release, with a PFC event and credit pulses in cycle 0
    cycle0 = request_release();
    void'(send_pfc(cycle0, 0, 60, model[2].class_of[queue_of(4, 0)], 2, 4));
    wait_release();
    $display("core reset released, cycle 0 is %0d", cycle0);

    repeat (4) @(posedge hclk);
    reg_read(config_address(3, queue_of(6, spare)), data);
    if (data != old_word && data != lost_word)
      report_error($sformatf("write at the core reset left 0x%08h", data));
    reg_write(config_address(3, queue_of(6, spare)), old_word);
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP after the core reset");
    reg_expect(config_address(3, queue_of(7, spare)), kept_word, '1, "QUEUE_CONFIG kept through the core reset");
    earliest = cycle - cycle0;
    reg_read(32'h0008, data);
    latest = cycle - cycle0;
    if (longint'(data[27:0]) > ((latest + 2) * 32'h3AD) / 256)
      report_error($sformatf("TIME_NOW 0x%07h %0d cycles after the core reset", data[27:0], latest));
    earliest = model[0].grants;
    reg_read(slice_address(0, 'h480), data);
    latest = model[0].grants;
    if (longint'(data) < earliest || longint'(data) > latest)
      report_error($sformatf("GRANT_COUNT of slice 0 reads %0d, model %0d to %0d", data, earliest, latest));
    wait_cycles(200);
    reg_expect(config_address(3, queue_of(6, spare)), old_word, '1, "QUEUE_CONFIG after a write at the core reset");
    if (model[0].grants_of[queue_of(5, 0)] != 1)
      report_error("slice 0 port 5 did not use exactly its one credit from cycle 0");
    wait_cycles(1000);
    check_served("after the core reset");

    // A reset of the shortest width must not replay the last write. It is
    // placed while the DRR pointer of the first class of slice 0 port 4
    // points at queue 1, and the credits come back only once every queue
    // is announced again, so the first grants show where the pointers
    // start.
    reg_write(32'h0004, 32'h200);
    for (int wait_count = 0; wait_count < 400; wait_count++) begin
      if (model[0].pointer[4][model[0].class_of[queue_of(4, 0)]] == 1)
        break;
      wait_cycles(1);
    end
    credits_held = 1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(15);
    void'(request_release());
    wait_release();
    for (int wait_count = 0; wait_count < 400; wait_count++) begin
      if (qm[0].waiting() + qm[1].waiting() + qm[2].waiting() + qm[3].waiting() == 0)
        break;
      wait_cycles(1);
    end
    credits_held = 0;
    for (int s = 0; s < 4; s++)
      ports[s].hold = 0;
    repeat (4) @(posedge hclk);
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP after a 16-cycle core reset");
    wait_cycles(300);
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP 300 cycles after a 16-cycle core reset");
    wait_cycles(700);
    check_served("after the 16-cycle core reset");
    finish_run();
  endtask

  // ------------------------------------------------------------ fabric reset
  // Both resets are four hclk cycles, the shortest allowed.
  task automatic run_fabric_reset();
    bit [31:0] data;
    bit [31:0] words [4] = '{32'h0100_0001, 32'h0200_0002, 32'h0300_0003, 32'h0400_0004};
    int        spare     = qpp - 1;
    int        status;
    longint    grants_before;
    longint    cycles_before;
    longint    grants_during;
    longint    cycles_during;
    bring_up();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        int classes [8];
        pick_classes(3, classes);
        for (int i = 0; i < 3; i++)
          add_queue(s, queue_of(p, i), classes[i], 16, 300, 600);
      end
    start_traffic();
    wait_cycles(300);
    for (int s = 0; s < 3; s++)
      reg_write(config_address(s, queue_of(7, spare)), words[s]);
    reg_write(config_address(3, queue_of(7, spare)), 32'h0);

    grants_before = total_grants;
    cycles_before = cycle;
    wait_cycles(300);
    grants_before = total_grants - grants_before;
    cycles_before = cycle - cycles_before;

    // reset in the middle of a read of slice 3
    grants_during = total_grants;
    cycles_during = cycle;
    fork
      begin
        reg_transfer(1'b0, slice_address(3, 'h480), 3'd2, 32'd0, data, status);
        if (status != 2)
          report_error($sformatf("read cut by the fabric reset answered %0d", status));
      end
      begin
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (3) @(posedge hclk);

    // release with a write in the first cycle
    fork
      bus_transfer(1'b1, config_address(3, queue_of(7, spare)), 3'd2, 2'b10, words[3], data, status);
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    if (status != OKAY)
      report_error($sformatf("write in the first cycle after the fabric reset answered %0d", status));
    for (int s = 0; s < 4; s++)
      reg_expect(config_address(s, queue_of(7, spare)), words[s], '1,
                 $sformatf("slice %0d QUEUE_CONFIG after the fabric reset", s));
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP after the fabric reset");
    wait_cycles(150);
    grants_during = total_grants - grants_during;
    cycles_during = cycle - cycles_during;
    $display("grants per cycle: %0.3f before, %0.3f across the fabric reset",
             real'(grants_before) / real'(cycles_before), real'(grants_during) / real'(cycles_during));
    if (real'(grants_during) / real'(cycles_during) < 0.9 * real'(grants_before) / real'(cycles_before))
      report_error("grants slowed across the fabric reset");

    // reset in the middle of a write
    fork
      reg_transfer(1'b1, config_address(2, queue_of(7, spare)), 3'd2, 32'h0222_0222, data, status);
      begin
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    reg_read(config_address(2, queue_of(7, spare)), data);
    if (data != words[2] && data != 32'h0222_0222)
      report_error($sformatf("write cut by the fabric reset left 0x%08h", data));
    reg_write(config_address(2, queue_of(7, spare)), words[2]);
    wait_cycles(100);
    for (int s = 3; s >= 0; s--)
      reg_expect(config_address(s, queue_of(7, spare)), words[s], '1,
                 $sformatf("slice %0d QUEUE_CONFIG after the second fabric reset", s));
    check_served("across the fabric resets");
    finish_run();
  endtask

  // ------------------------------------------------------------ registers
  task automatic run_registers();
    bit [31:0] info;
    bit [31:0] data;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] words [4][8];
    int        queues [8];
    int        status;
    int        sweep;
    longint    start_a;
    longint    end_a;
    longint    start_b;
    longint    end_b;
    bit [63:0] bits;
    bit [31:0] unmapped [$] = '{32'h000C, 32'h0010, 32'h07FC, 32'h1000, 32'h3FFC,
                                32'h4200, 32'h4420, 32'h443C, 32'h4448, 32'h447C,
                                32'h4484, 32'h4FFC, 32'h7484, 32'h8000, 32'hC000, 32'hFFFC};
    bring_up();

    // block information
    reg_read(32'h0000, info);
    qpp = int'(info[7:0]);
    if (qpp != QUEUES_PER_PORT || info[11:8] != 4'd4 || info[15:12] != 4'd8)
      report_error($sformatf("BLOCK_INFO reads 0x%08h", info));
    for (int s = 0; s < 4; s++)
      model[s].set_qpp(qpp);
    sweep = 2 * (8 * qpp + 8);
    reg_expect(32'h5A5A_0000, info, '1, "BLOCK_INFO with upper address bits set");
    @(posedge hclk);
    master.transfer(1'b0, 32'h0000, 3'd2, 2'b11, 32'd0, data, status);
    if (status != OKAY || data != info)
      report_error("SEQ read of BLOCK_INFO not taken as a single transfer");

    // timebase step, wrong sizes and unaligned addresses
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP reset value");
    reg_write(32'h0004, 32'h155);
    reg_expect(32'h0004, 32'h155, 32'hFFF, "TIME_STEP");
    expect_error(1'b1, 32'h0004, 3'd1, "halfword write");
    expect_error(1'b1, 32'h0004, 3'd0, "byte write");
    expect_error(1'b1, 32'h0004, 3'd3, "doubleword write");
    expect_error(1'b1, 32'h0006, 3'd2, "unaligned write");
    expect_error(1'b0, 32'h0005, 3'd2, "unaligned read");
    expect_error(1'b0, 32'h0000, 3'd1, "halfword read");
    reg_expect(32'h0004, 32'h155, 32'hFFF, "TIME_STEP after refused writes");

    // timebase rate at the new step
    start_a = cycle;
    reg_read(32'h0008, first);
    end_a = cycle;
    wait_cycles(500);
    start_b = cycle;
    reg_read(32'h0008, second);
    end_b = cycle;
    begin
      longint delta = longint'((second - first) & 32'h0FFF_FFFF);
      longint least = ((start_b - end_a) * 32'h155) / 256 - 1;
      longint most  = ((end_b - start_a) * 32'h155) / 256 + 1;
      if (delta < least || delta > most)
        report_error($sformatf("TIME_NOW advanced %0d in %0d to %0d cycles at step 0x155",
                               delta, start_b - end_a, end_b - start_a));
    end
    reg_write(32'h0004, 32'h3AD);

    // IDLE, BUSY and a pipelined write then read
    @(posedge hclk);
    master.select_only(2'b00, status);
    master.select_only(2'b01, status);
    @(posedge hclk);
    model[1].config_access(2, 1);
    master.write_then_read(config_address(1, 2), 32'h0123_4567, data, status);
    model[1].config_access(2, 0);
    if (status != OKAY || data != 32'h0123_4567)
      report_error($sformatf("pipelined write then read gave 0x%08h, status %0d", data, status));

    // queue configuration in every slice, with turn ends and refills busy
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++) begin
        add_queue(s, queue_of(p, qpp - 2), p, 16, 16, 16);
        add_queue(s, queue_of(p, qpp - 3), p, 24, 24, 24);
      end
    start_traffic();
    queues    = '{0, 1, 17, 34, 51, 68, 85, 0};
    queues[7] = queue_of(7, qpp - 1);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++) begin
        words[s][i] = $urandom;
        reg_write(config_address(s, queues[i]), words[s][i]);
      end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        reg_expect(config_address(s, queues[i]), words[s][i] & 32'h0FFF_FFFF, '1,
                   $sformatf("slice %0d QUEUE_CONFIG[%0d]", s, queues[i]));

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, '1, "unmapped address");
    reg_expect(config_address(0, 0), words[0][0] & 32'h0FFF_FFFF, '1, "QUEUE_CONFIG[0] after unmapped writes");
    reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP after unmapped writes");

    // profile staging
    write_profile(5, 16'h1234, 16'h5678, 32'h9ABC_DEF0);
    reg_expect(32'h0828, 32'h5678_1234, '1, "PROFILE_LOW[5]");
    reg_expect(32'h082C, 32'h9ABC_DEF0, '1, "PROFILE_HIGH[5]");
    write_profile(6, 16'h2222, 16'h1111, 32'h4444_3333);
    reg_write(32'h0830, 32'hAAAA_5555);
    reg_expect(32'h0830, 32'h1111_2222, '1, "PROFILE_LOW[6] before its high word");
    reg_write(32'h083C, 32'h3333_CCCC);
    reg_expect(32'h0838, 32'hAAAA_5555, '1, "PROFILE_LOW[7] from the staged word");
    reg_expect(32'h083C, 32'h3333_CCCC, '1, "PROFILE_HIGH[7]");
    write_profile(6, 16'h0F0F, 16'hF0F0, 32'h0000_FFFF);
    reg_expect(32'h0830, 32'hF0F0_0F0F, '1, "PROFILE_LOW[6]");
    reg_expect(32'h0834, 32'h0000_FFFF, '1, "PROFILE_HIGH[6]");

    // a profile change reaches both table copies
    write_profile(40, 0, 0, 32'd0);
    for (int s = 0; s < 4; s++) begin
      configure(s, queue_of(2, 1), 64, 7, 1, 40);
      model[s].forget_shaper(queue_of(2, 1));
      qm[s].set_lengths(queue_of(2, 1), 32, 32);
      qm[s].add_frames(queue_of(2, 1), ENDLESS, cycle + 1);
      active_slice.push_back(s);
      active_queue.push_back(queue_of(2, 1));
    end
    wait_cycles(3 * sweep);
    for (int s = 0; s < 4; s++)
      if (model[s].grants_of[queue_of(2, 1)] != 1)
        report_error($sformatf("slice %0d: %0d grants at a profile rate of zero, expected 1",
                               s, model[s].grants_of[queue_of(2, 1)]));
    write_profile(40, 64, 64, 32'd0);
    wait_cycles(3 * sweep);
    for (int s = 0; s < 4; s++)
      if (model[s].grants_of[queue_of(2, 1)] < 2)
        report_error($sformatf("slice %0d: profile rewrite did not restart the shaped queue", s));
    drain_traffic();
    wait_cycles(2 * sweep);

    // credit counters
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 3 + s; i++)
        pulse_plan[cycle + 2 + i] |= 32'h1 << (8 * s + 6);
    wait_cycles(20);
    for (int s = 0; s < 4; s++)
      reg_expect(slice_address(s, 'h418), model[s].credit[6], 32'hFF, $sformatf("slice %0d CREDIT[6]", s));

    // paused bits
    begin
      longint at = send_pfc(cycle + 2, 1, 3000, 0, 1, 4);
      void'(send_pfc(at + 1, 0, 3000, 5, 3, 2));
      void'(send_pfc(at + 2, 0, 3000, 0, 0, 0));
    end
    wait_cycles(30);
    for (int s = 0; s < 4; s++) begin
      bit [31:0] low_word;
      bit [31:0] high_word;
      bit        known = model[s].paused_bits(cycle, bits);
      reg_read(slice_address(s, 'h440), low_word);
      reg_read(slice_address(s, 'h444), high_word);
      if (!known)
        report_error($sformatf("slice %0d paused state not settled for the register check", s));
      else if ({high_word, low_word} != bits)
        report_error($sformatf("slice %0d PAUSED reads 0x%08h_%08h, expected 0x%016h",
                               s, high_word, low_word, bits));
    end

    // grant counters at rest
    wait_cycles(50);
    for (int s = 0; s < 4; s++)
      reg_expect(slice_address(s, 'h480), 32'(model[s].grants), '1, $sformatf("slice %0d GRANT_COUNT", s));
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload"     : run_workload();
      "port_rr"      : run_port_rr();
      "single_class" : run_single_class();
      "min_quantum"  : run_min_quantum();
      "drr_ratio"    : run_drr_ratio();
      "shaper"       : run_shaper();
      "credit"       : run_credit();
      "pfc_storm"    : run_pfc_storm();
      "core_reset"   : run_core_reset();
      "fabric_reset" : run_fabric_reset();
      "registers"    : run_registers();
      "queue_sweep"  : run_queue_sweep();
      default: begin
        report_error($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // A run that hangs ends here, after 40,000 core cycles.
  initial begin
    #1;
    #(40000.0 * period_ns);
    $display("watchdog: run %s still going after 40000 cycles", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
