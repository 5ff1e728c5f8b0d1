// ============================================================================
// register_wait_tb.sv : register transfer waits with every queue shaped
// ============================================================================

`timescale 1ns / 1ps

module register_wait_tb;

  import sched_pkg::*;
  import sched_model::report_error;
  import sched_model::error_count;
  import queue_manager_model::*;
  import port_logic_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The hclk offset sets the phase of the two clocks. At 850 MHz the phase
  // drifts by 8 ps every 5 hclk cycles, at 1.0 GHz it stays at the offset.
  real  period_ns;
  real  hclk_offset_ns;
  logic clk;
  logic hclk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk_offset_ns = 0.37;
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset_ns));
    hclk = 1'b0;
    #(hclk_offset_ns);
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
  // Kinds of access and run state
  // ==========================================================================

  localparam int     FRAME     = 32;
  localparam int     QUANTUM   = 64;
  localparam int     PROFILE   = 1;
  localparam int     RATE      = 16;
  localparam int     BURST     = 1024;
  localparam int     SPARE     = 32'h0000_5A5A;
  localparam int     SEARCH    = 4000;
  localparam longint NEVER     = -64'sd1000000;

  typedef enum int {
    BLOCK_INFO_READ,
    TIME_STEP_WRITE,
    TIME_NOW_READ,
    PROFILE_LOW_WRITE,
    PROFILE_LOW_READ,
    PROFILE_HIGH_READ,
    PROFILE_HIGH_WRITE,
    CREDIT_READ,
    GRANT_COUNT_READ,
    QUEUE_CONFIG_READ,
    QUEUE_CONFIG_WRITE,
    ERROR_RESPONSE,
    KINDS
  } kind_t;

  // Slice 3 is the last on the ring, and its QUEUE_CONFIG words sit in
  // configuration bank 0.
  localparam int RING_SLICE = 3;

  queue_manager qm    [4];
  port_logic    ports [4];
  longint       cycle;
  longint       release_cycle;
  bit           release_request;
  bit           running;
  bit           granted [4][128];
  int           granted_count;
  bit [31:0]    time_step_value;
  bit [31:0]    config_value;

  initial begin
    for (int s = 0; s < 4; s++) begin
      qm[s]               = new();
      qm[s].stopped       = 1;
      ports[s]            = new();
      ports[s].hold       = 1;
      ports[s].delay_min  = 2;
      ports[s].delay_max  = 6;
      for (int q = 0; q < 128; q++)
        granted[s][q] = 0;
    end
    cycle           = 0;
    release_cycle   = NEVER;
    release_request = 0;
    running         = 0;
    granted_count   = 0;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  always @(posedge clk) begin
    longint n;

    n = cycle;
    sched_model::now = n;

    // grants
    for (int s = 0; s < 4; s++)
      if (running && grant_valid[s]) begin
        automatic int q = int'(grant_data[20 * s +: 7]);
        if (!granted[s][q]) begin
          granted[s][q] = 1;
          granted_count++;
        end
        qm[s].grant(q, n);
        ports[s].grant(q >> 4, n);
      end

    // head events
    for (int s = 0; s < 4; s++)
      if (running && qm_evt_valid[s] && qm_evt_ready[s])
        qm[s].transferred(n);

    // next cycle
    cycle = n + 1;
    if (release_request) begin
      release_request = 0;
      rst_n          <= 1'b1;
      release_cycle   = n + 1;
    end

    for (int s = 0; s < 4; s++) begin
      automatic bit [19:0] data;
      automatic bit        valid = running && qm[s].present(n + 1, data);
      qm_evt_valid[s]           <= valid;
      qm_evt_data[20 * s +: 20] <= valid ? data : 20'd0;
      port_credit[8 * s +: 8]   <= running ? ports[s].pulses(n + 1) : 8'd0;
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

  task automatic reg_read(bit [31:0] address, output bit [31:0] data);
    int status;
    master.transfer(1'b0, address, 3'd2, 2'b10, 32'd0, data, status);
    if (status != 0)
      report_error($sformatf("AHB read of 0x%04h answered %0d, expected OKAY", address, status));
  endtask

  function automatic bit [31:0] config_address(int s, int q);
    return 32'h4000 + 32'h1000 * s + 4 * q;
  endfunction

  function automatic bit [31:0] config_word(int q);
    return {4'd0, 1'b1, 3'(q % 8), 8'(PROFILE), 16'(QUANTUM)};
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      BLOCK_INFO_READ    : return "BLOCK_INFO read";
      TIME_STEP_WRITE    : return "TIME_STEP write";
      TIME_NOW_READ      : return "TIME_NOW read";
      PROFILE_LOW_WRITE  : return "PROFILE_LOW write";
      PROFILE_LOW_READ   : return "PROFILE_LOW read";
      PROFILE_HIGH_READ  : return "PROFILE_HIGH read";
      PROFILE_HIGH_WRITE : return "PROFILE_HIGH write";
      CREDIT_READ        : return "CREDIT read";
      GRANT_COUNT_READ   : return "GRANT_COUNT read";
      QUEUE_CONFIG_READ  : return "QUEUE_CONFIG read";
      QUEUE_CONFIG_WRITE : return "QUEUE_CONFIG write";
      default            : return "ERROR response";
    endcase
  endfunction

  function automatic string figure_name(int kind);
    case (kind)
      BLOCK_INFO_READ    : return "block_info_read";
      TIME_STEP_WRITE    : return "time_step_write";
      TIME_NOW_READ      : return "time_now_read";
      PROFILE_LOW_WRITE  : return "profile_low_write";
      PROFILE_LOW_READ   : return "profile_low_read";
      PROFILE_HIGH_READ  : return "profile_high_read";
      PROFILE_HIGH_WRITE : return "profile_high_write";
      CREDIT_READ        : return "credit_read";
      GRANT_COUNT_READ   : return "grant_count_read";
      QUEUE_CONFIG_READ  : return "queue_config_read";
      QUEUE_CONFIG_WRITE : return "queue_config_write";
      default            : return "error_response";
    endcase
  endfunction

  function automatic bit is_profile(int kind);
    return kind == PROFILE_LOW_READ || kind == PROFILE_HIGH_READ || kind == PROFILE_HIGH_WRITE;
  endfunction

  // ==========================================================================
  // Expected wait
  // ==========================================================================

  // Times in ps. Clock edge k of clk ends cycle k, so a flop loaded there
  // shows its value in cycle k + 1.
  int rules = 0;

  function automatic longint clk_edge_after(longint t_ps);
    longint half = longint'(period_ns * 500.0);
    longint period = 2 * half;
    return t_ps < half ? 0 : (t_ps - half) / period + 1;
  endfunction

  function automatic longint clk_edge_time(longint number);
    longint half = longint'(period_ns * 500.0);
    return half + 2 * half * number;
  endfunction

  function automatic longint hclk_edge_after(longint t_ps);
    longint first = longint'(hclk_offset_ns * 1000.0) + 2000;
    return t_ps < first ? first : first + ((t_ps - first) / 4000 + 1) * 4000;
  endfunction

  // The refill's profile request for the queue of a visit in cycle v goes
  // out in cycle v - 6 and holds its table copy in the next cycle, under
  // both rules. The two slices of a copy take opposite parities, so a copy
  // is busy in every cycle except the 16 of the eight visits without a
  // queue.
  function automatic bit copy_busy(longint c);
    longint offset = c + 6 - 1 - release_cycle - 2;
    longint visit;
    for (longint parity = 0; parity < 2; parity++) begin
      if ((offset + parity) % 2 != 0 || offset + parity < 0)
        continue;
      visit = (offset + parity) / 2;
      if (visit % (8 * QUEUES_PER_PORT + 8) < 8 * QUEUES_PER_PORT)
        return 1;
    end
    return 0;
  endfunction

  // visit_next of a slice, high in every visit cycle, idle visits included
  function automatic bit visit_cycle(longint c, int s);
    longint offset = c - release_cycle - 2 + longint'(s % 2);
    return offset >= 0 && offset % 2 == 0;
  endfunction

  // hclk cycles from the edge that ends the address phase (h0) to the edge
  // that completes the data phase. The request toggle flips one hclk
  // later, its synchronizer gives the core's edge k1 + 3, the ring master
  // decodes in k1 + 5 and answers, and the response toggle flips on the
  // core edge given below. The fabric sees it four hclk edges after the
  // first edge past the flip, and the data phase ends one cycle later.
  function automatic int expected_wait(longint h0_ps, int kind, output int core_wait);
    longint k1 = clk_edge_after(h0_ps + 4000);
    longint toggle;
    longint back;
    core_wait = 0;
    if (kind == ERROR_RESPONSE)
      return 2;
    if (is_profile(kind)) begin
      automatic longint c = k1 + 8;
      while (copy_busy(c))
        c++;
      core_wait = int'(c - (k1 + 8));
      toggle    = c + 3;
    end else if (kind >= CREDIT_READ) begin
      toggle = k1 + 16;
      if (kind == QUEUE_CONFIG_READ || kind == QUEUE_CONFIG_WRITE) begin
        automatic longint arrive = k1 + 8 + 2 * RING_SLICE;
        automatic longint go     = arrive + 1;
        if (rules == 0 && visit_cycle(go, RING_SLICE))
          go++;
        core_wait = int'(go - arrive - 1);
        toggle += (go - arrive) + (kind == QUEUE_CONFIG_READ || rules != 0 ? 1 : 0);
      end
    end else begin
      toggle = k1 + 7;
    end
    back = hclk_edge_after(clk_edge_time(toggle));
    return int'((back + 5 * 4000 - h0_ps) / 4000);
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Starts the kind's transfer at the next hclk edge and returns its length
  // in hclk cycles. Called right after an edge, the master drives the
  // address at the falling edge and the slave takes it at the next edge.
  task automatic timed_transfer(int kind, output int length, output int expected, output int core_wait);
    longint    h0;
    longint    done;
    bit [31:0] address;
    bit [31:0] data = '0;
    bit [31:0] rdata;
    bit        write = 0;
    bit [2:0]  size  = 3'd2;
    int        status;

    case (kind)
      BLOCK_INFO_READ    : address = 32'h0000;
      TIME_STEP_WRITE    : begin address = 32'h0004; write = 1; data = time_step_value; end
      TIME_NOW_READ      : address = 32'h0008;
      PROFILE_LOW_WRITE  : begin address = 32'h0800 + 8 * PROFILE; write = 1; data = {16'(BURST), 16'(RATE)}; end
      PROFILE_LOW_READ   : address = 32'h0800 + 8 * PROFILE;
      PROFILE_HIGH_READ  : address = 32'h0804 + 8 * PROFILE;
      PROFILE_HIGH_WRITE : begin address = 32'h0804 + 8 * PROFILE; write = 1; data = SPARE; end
      CREDIT_READ        : address = 32'h4400 + 32'h1000 * RING_SLICE;
      GRANT_COUNT_READ   : address = 32'h4480 + 32'h1000 * RING_SLICE;
      QUEUE_CONFIG_READ  : address = config_address(RING_SLICE, 0);
      QUEUE_CONFIG_WRITE : begin address = config_address(RING_SLICE, 0); write = 1; data = config_value; end
      default            : begin address = 32'h0000; size = 3'd1; end
    endcase

    h0       = longint'($realtime * 1000.0) + 4000;
    expected = expected_wait(h0, kind, core_wait);
    master.transfer(write, address, size, 2'b10, data, rdata, status);
    done   = longint'($realtime * 1000.0);
    length = int'((done - h0 + 2000) / 4000);

    if (kind == ERROR_RESPONSE) begin
      if (status != 1)
        report_error($sformatf("%s at 0x%04h answered %0d, expected ERROR", kind_name(kind), address, status));
    end else if (status != 0) begin
      report_error($sformatf("%s at 0x%04h answered %0d, expected OKAY", kind_name(kind), address, status));
    end else if (kind == PROFILE_LOW_READ && rdata != {16'(BURST), 16'(RATE)}) begin
      report_error($sformatf("PROFILE_LOW read 0x%08h", rdata));
    end else if (kind == PROFILE_HIGH_READ && rdata != SPARE) begin
      report_error($sformatf("PROFILE_HIGH read 0x%08h", rdata));
    end else if (kind == QUEUE_CONFIG_READ && rdata != config_value) begin
      report_error($sformatf("QUEUE_CONFIG read 0x%08h, written 0x%08h", rdata, config_value));
    end
  endtask

  // Transfers back to back with 0 to 4 idle hclk cycles between them, so
  // that they start at every phase of the refill sweep and of the clocks.
  // The expected length of every profile access must be met exactly.
  int longest [KINDS];

  task automatic sweep_kind(int kind, int transfers);
    int length;
    int expected;
    int core_wait;
    int shortest  = 1 << 30;
    int most      = 0;
    int most_wait = 0;
    int missed    = 0;
    for (int i = 0; i < transfers; i++) begin
      repeat (1 + i % 5) @(posedge hclk);
      timed_transfer(kind, length, expected, core_wait);
      if (length < shortest)
        shortest = length;
      if (length > most) begin
        most      = length;
        most_wait = core_wait;
      end
      if (length != expected) begin
        missed++;
        if (is_profile(kind))
          report_error($sformatf("%s took %0d hclk cycles, expected %0d", kind_name(kind), length, expected));
      end
    end
    longest[kind] = most;
    $display("%-19s %4d transfers, %3d to %3d hclk cycles, %3d core cycles of waiting in the longest, %0d off the expected length",
             kind_name(kind), transfers, shortest, most, most_wait, missed);
  endtask

  // The profile access placed at the start of the longest expected wait
  // within the next SEARCH hclk edges, which span several sweeps and, at
  // 850 MHz, a share of the clocks' phase drift.
  task automatic worst_placement(int kind);
    longint now_ps;
    longint best_at = NEVER;
    int     best    = 0;
    int     length;
    int     expected;
    int     core_wait;
    int     unused;

    @(posedge hclk);
    now_ps = longint'($realtime * 1000.0);
    for (longint m = 1; m <= SEARCH; m++) begin
      automatic int e = expected_wait(now_ps + 4000 * (m + 1), kind, unused);
      if (e > best) begin
        best    = e;
        best_at = now_ps + 4000 * m;
      end
    end
    while (longint'($realtime * 1000.0) < best_at)
      @(posedge hclk);
    timed_transfer(kind, length, expected, core_wait);
    $display("%-19s placed at its longest expected wait: %0d hclk cycles (expected %0d), %0d core cycles of waiting",
             kind_name(kind), length, expected, core_wait);
    if (length != expected)
      report_error($sformatf("%s placed at its worst took %0d hclk cycles, expected %0d", kind_name(kind), length, expected));
    if (length > longest[kind])
      longest[kind] = length;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int transfers;
    int wait_count;
    transfers = 90;
    void'($value$plusargs("rules=%d", rules));
    void'($value$plusargs("transfers=%d", transfers));
    $display("register transfer waits with every queue shaped, clock period %0.3f ns, hclk offset %0.3f ns, %0d queues per port",
             period_ns, hclk_offset_ns, QUEUES_PER_PORT);

    // bring-up
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(12);
    release_request = 1;
    wait_cycles(10);

    // one profile, every queue shaped by it
    reg_write(32'h0800 + 8 * PROFILE, {16'(BURST), 16'(RATE)});
    reg_write(32'h0804 + 8 * PROFILE, SPARE);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < QUEUES_PER_PORT; i++)
          reg_write(config_address(s, p * 16 + i), config_word(p * 16 + i));
    reg_read(32'h0004, time_step_value);
    config_value = config_word(0);

    // One frame on every queue. Its grant writes the queue's state, after
    // which the refill fetches its profile in every sweep.
    for (int s = 0; s < 4; s++) begin
      qm[s].stopped = 0;
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < QUEUES_PER_PORT; i++) begin
          qm[s].set_lengths(p * 16 + i, FRAME, FRAME);
          qm[s].add_frames(p * 16 + i, 1, cycle + 1);
        end
      ports[s].restart();
      ports[s].hold = 0;
    end
    running = 1;
    for (wait_count = 0; wait_count < 20000 && granted_count < 4 * 8 * QUEUES_PER_PORT; wait_count++)
      wait_cycles(1);
    if (granted_count < 4 * 8 * QUEUES_PER_PORT)
      report_error($sformatf("%0d of %0d queues granted", granted_count, 4 * 8 * QUEUES_PER_PORT));
    $display("every queue granted once by cycle %0d", cycle);
    wait_cycles(4 * (8 * QUEUES_PER_PORT + 8));

    // every kind at every phase
    for (int kind = 0; kind < KINDS; kind++)
      sweep_kind(kind, is_profile(kind) ? transfers : transfers / 3);

    // the profile accesses at their worst
    worst_placement(PROFILE_LOW_READ);
    worst_placement(PROFILE_HIGH_READ);
    worst_placement(PROFILE_HIGH_WRITE);

    for (int kind = 0; kind < KINDS; kind++)
      $display("FIGURE wait_%s %0d", figure_name(kind), longest[kind]);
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
    #(400000.0 * period_ns);
    $display("watchdog: still going after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
