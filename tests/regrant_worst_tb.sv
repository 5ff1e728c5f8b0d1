// ============================================================================
// regrant_worst_tb.sv : lone queue re-grant beside dropped winners
// ============================================================================

`timescale 1ns / 1ps

module regrant_worst_tb;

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

  // The lone queue and the three rival ports share configuration bank 1,
  // so one refill slot in four withholds all of them together.
  localparam int     SLICE       = 0;
  localparam int     LONE_PORT   = 7;
  localparam int     LONE_QUEUE  = LONE_PORT * 16 + 3;
  localparam int     RIVALS      = 3;
  localparam int     RIVAL_PORT [RIVALS] = '{1, 3, 5};
  localparam int     FRAME       = 32;
  localparam int     QUANTUM     = 64;
  localparam int     LIMIT       = 10;
  localparam int     MAX_DROPS   = 7;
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
        if (lone_last != NEVER && qm.answer_shown[q] == lone_last + 1)
          lone_interval = int'(n - lone_last);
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
  // (+rules=1) withhold no port for the refill.
  int rules = 0;

  function automatic bit withheld(longint t, int bank);
    longint visit;
    longint index;
    longint offset = t - release_cycle - 2 + (SLICE % 2);
    if (rules != 0 || offset < 0 || offset % 2 != 0)
      return 0;
    visit = offset / 2;
    index = visit % (8 * QUEUES_PER_PORT + 8);
    if (index >= 8 * QUEUES_PER_PORT && index < 8 * QUEUES_PER_PORT + 4)
      return 0;
    return visit % 2 == bank;
  endfunction

  // ==========================================================================
  // Dropped winners
  // ==========================================================================

  // The lone queue is granted at the pins in cycle g. The rivals get one
  // credit each, so that their offers appear in cycle g and rank ahead of
  // the lone queue's next offer (equal deadline, older grant). Each rival
  // win in selection cycle s is then dropped by a pause of its offered
  // class, sent at the pins in cycle s - 5, drops times over, and its next
  // win is granted. The lone queue is chosen in the first cycle from its
  // offer on that offers no rival. Returns its planned next grant.
  function automatic longint plan_drops(longint g, int drops);
    int     rank     [RIVALS];
    int     left     [RIVALS];
    bit     served   [RIVALS];
    longint won_at   [RIVALS];
    int     klass    [RIVALS];
    int     bank     = RIVAL_PORT[0] % 2;

    // age order of the rivals
    for (int r = 0; r < RIVALS; r++)
      rank[r] = r;
    for (int i = 0; i < RIVALS; i++)
      for (int j = i + 1; j < RIVALS; j++)
        if (rival_last[rank[j]] < rival_last[rank[i]]) begin
          automatic int swap = rank[i];
          rank[i] = rank[j];
          rank[j] = swap;
        end

    for (int r = 0; r < RIVALS; r++) begin
      left[r]   = drops;
      served[r] = 0;
      won_at[r] = NEVER;
      klass[r]  = 7;
      pulse_plan[g - 4] |= 8'h01 << RIVAL_PORT[r];
    end

    // selection cycles from the rivals' offers on
    for (longint s = g; s < g + 200; s++) begin
      automatic int pick = -1;
      if (withheld(s, bank))
        continue;
      for (int i = 0; i < RIVALS && pick < 0; i++) begin
        automatic int r = rank[i];
        if (!served[r] && (won_at[r] == NEVER || s > won_at[r] + 3))
          pick = r;
      end
      if (pick < 0) begin
        if (s >= g + 5)
          return s + 2;
        continue;
      end
      won_at[pick] = s;
      if (left[pick] > 0) begin
        send_pfc(s - 5, 0, 16'hFFFF, klass[pick], RIVAL_PORT[pick]);
        left[pick]--;
        klass[pick]--;
      end else begin
        served[pick] = 1;
      end
    end
    return NEVER;
  endfunction

  // One trial from the next grant of the lone queue, with the rivals idle.
  task automatic trial(int drops);
    longint g;
    longint planned;
    longint previous = lone_last;

    while (lone_last == previous)
      @(negedge clk);
    previous = lone_last;

    // the lone queue offers 5 cycles after its grant and is chosen in the
    // first selection cycle that does not withhold its bank
    g = lone_last + 5;
    while (withheld(g, LONE_PORT % 2))
      g++;
    g = g + 2;
    planned = plan_drops(g, drops);

    while (lone_last < g)
      @(negedge clk);
    if (lone_last != g)
      report_error($sformatf("lone queue granted in cycle %0d, the trial expected %0d", lone_last, g));
    lone_interval = 0;
    while (lone_last == g && cycle < g + 200)
      @(negedge clk);

    $display("%0d drops of each rival: lone queue granted in cycles %0d and %0d, %0d cycles (planned %0d)",
             drops, g, lone_last, lone_interval, int'(planned - g));
    if (lone_last != planned)
      $display("  the grant differs from the planned cycle %0d", planned);
    if (lone_interval > worst)
      worst = lone_interval;

    // Rivals resumed and idle before the next trial. Pauses planned for
    // drops that a shorter interval left unused are cancelled first.
    foreach (pfc_plan[at])
      if (at > cycle)
        pfc_plan.delete(at);
    for (int r = 0; r < RIVALS; r++)
      send_pfc(cycle + 2 + r, 1, 0, 0, RIVAL_PORT[r]);
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int limit;
    limit = LIMIT;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("rules=%d", rules));
    $display("re-grant of a lone queue beside dropped winners, clock period %0.3f ns, %0d queues per port",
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
    for (int drops = 0; drops <= MAX_DROPS; drops++)
      trial(drops);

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
    #(20000.0 * period_ns);
    $display("watchdog: still going after 20000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
