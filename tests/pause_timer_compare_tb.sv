// ============================================================================
// pause_timer_compare_tb.sv : release 1.1 and current pause timer compared
// ============================================================================

`timescale 1ns/1ps

module pause_timer_compare_tb;
  import sched_pkg::*;

  localparam real CLK_NS  = 1.176;
  localparam int  ENTRIES = PORTS * CLASSES;

  logic                      clk = 1'b0;
  logic                      reset_pin_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      pfc_valid = 1'b0;
  logic [SLICE_PFC_BITS-1:0] pfc_data = '0;
  logic [ENTRIES-1:0]        paused_reference;
  logic [ENTRIES-1:0]        paused_current;

  always #(CLK_NS / 2) clk = ~clk;

  // ------------------------------------------------------ reset staging
  logic rst_n_stage1;
  logic rst_n_stage2;
  logic rst_n_stage3;
  logic rst_n_stage4;

  always_ff @(posedge clk) begin
    rst_n_stage1 <= reset_pin_n;
    rst_n_stage2 <= reset_pin_n && rst_n_stage1;
    rst_n_stage3 <= reset_pin_n && rst_n_stage2;
    rst_n_stage4 <= reset_pin_n && rst_n_stage3;
  end

  // ----------------------------------------------------------- timebase
  // The time starts half a run's span below its wrap, so every run crosses
  // the wrap of the 28-bit time in its middle.
  logic [TIME_BITS+7:0] time_count;
  logic [TIME_BITS-1:0] time_now;

  always @(posedge clk) begin
    time_count <= time_count + (TIME_BITS+8)'(TIME_STEP_RESET);
  end

  assign time_now = time_count[TIME_BITS+7:8];

  // ------------------------------------------------------------ designs
  pause_timer_release11 u_reference (
    .clk       (clk),
    .pin_rst_n (rst_n_stage3),
    .rst_n     (rst_n_stage4),
    .scan_en   (scan_en),
    .pfc_valid (pfc_valid),
    .pfc_data  (pfc_data),
    .time_now  (time_now),
    .paused    (paused_reference)
  );

  pause_timer u_current (
    .clk       (clk),
    .pin_rst_n (rst_n_stage3),
    .rst_n     (rst_n_stage4),
    .scan_en   (scan_en),
    .pfc_valid (pfc_valid),
    .pfc_data  (pfc_data),
    .time_now  (time_now),
    .paused    (paused_current)
  );

  // --------------------------------------------------------- comparison
  // Outputs are compared in the middle of every cycle from the end of the
  // first reset on. An unknown bit counts as a mismatch.
  bit        armed;
  longint    cycles;
  longint    mismatches;
  longint    first_mismatch;

  always @(negedge clk) begin
    if (armed) begin
      cycles++;
      if (paused_reference !== paused_current || $isunknown(paused_reference) || $isunknown(paused_current)) begin
        mismatches++;
        if (mismatches == 1)
          first_mismatch = cycles;
        if (mismatches <= 5)
          $display("cycle %0d: release 1.1 %h, current %h", cycles, paused_reference, paused_current);
      end
    end
  end

  // ----------------------------------------------------- traffic counts
  // Taken from the reference, in the cycle in which each event or expiry
  // is applied, so that a run shows which cases it reached.
  longint events;
  longint class_pauses;
  longint link_pauses;
  longint resumes;
  longint back_to_back;
  longint first_after_reset;
  longint class_expiries;
  longint link_expiries;
  longint event_on_expiry;
  longint resets;
  longint gated_cycles;
  longint scan_cycles;
  bit     event_before;
  bit     reset_before;

  always @(negedge clk) begin
    if (armed) begin
      if (u_reference.event_valid && rst_n_stage4) begin
        events++;
        if (!u_reference.hold)
          resumes++;
        else if (u_reference.link_pause)
          link_pauses++;
        else
          class_pauses++;
        if (event_before)
          back_to_back++;
        if (reset_before)
          first_after_reset++;
      end

      for (int k = 0; k < ENTRIES; k++) begin
        if (rst_n_stage4 && u_reference.paused[k] && u_reference.expire[k]) begin
          if (u_reference.event_mask[k])
            event_on_expiry++;
          else if (u_reference.source_link[k])
            link_expiries++;
          else
            class_expiries++;
        end
      end

      if (!u_current.u_expiry.enable)
        gated_cycles++;
      if (scan_en)
        scan_cycles++;
      event_before = u_reference.event_valid && rst_n_stage4;
      reset_before = !rst_n_stage4;
    end
  end

  // --------------------------------------------------- traffic of a phase
  int density;
  int link_share;
  int resume_share;
  int aimed_share;
  int port_span;
  int quanta_limit;
  int scan_share;

  task automatic draw_phase();
    case ($urandom_range(3))
      0:       density = $urandom_range(2);
      1:       density = $urandom_range(100, 60);
      default: density = $urandom_range(60);
    endcase
    link_share   = $urandom_range(50);
    resume_share = $urandom_range(30);
    aimed_share  = ($urandom_range(1) == 0) ? 0 : $urandom_range(50, 10);
    port_span    = $urandom_range(8, 1);
    case ($urandom_range(3))
      0:       quanta_limit = $urandom_range(8, 1);
      3:       quanta_limit = $urandom_range(65535, 256);
      default: quanta_limit = $urandom_range(64, 1);
    endcase
    scan_share   = ($urandom_range(3) == 0) ? 10 : 0;
  endtask

  // An aimed event lands on the entry whose expiry is checked in the cycle
  // in which the event is applied, one cycle after the pins.
  task automatic drive_event(input bit forced);
    logic        link_pause;
    logic [15:0] quanta;
    logic [2:0]  event_priority;
    logic [2:0]  event_port;

    link_pause     = $urandom_range(99) < link_share;
    quanta         = ($urandom_range(99) < resume_share) ? 16'd0 : 16'($urandom_range(quanta_limit, 1));
    event_priority = 3'($urandom_range(7));
    event_port     = 3'($urandom_range(port_span - 1));
    if ($urandom_range(99) < aimed_share) begin
      if (link_pause)
        event_port = u_reference.link_pointer + 3'd1;
      else
        {event_port, event_priority} = u_reference.scan_pointer;
    end

    pfc_valid = forced || $urandom_range(99) < density;
    pfc_data  = {link_pause, quanta, event_priority, event_port};
    scan_en   = $urandom_range(99) < scan_share;
  endtask

  // -------------------------------------------------------------- run
  int unsigned seed;
  longint      run_cycles;
  int          reset_left;
  int          forced_left;
  string       missing;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 1000000;
    process::self().srandom(seed);
    time_count = -(TIME_BITS+8)'(run_cycles / 2 * TIME_STEP_RESET);

    // first reset
    repeat (4) @(posedge clk);
    #0.1 reset_pin_n = 1'b1;
    armed = 1'b1;

    // Traffic goes on through each core reset. Events are forced in the six
    // cycles after release, so that one reaches the timer in the first cycle
    // after its reset ends.
    while (cycles < run_cycles) begin
      int length;

      draw_phase();
      length = $urandom_range(3000, 50);
      for (int cycle = 0; cycle < length && cycles < run_cycles; cycle++) begin
        @(posedge clk);
        #0.1;
        drive_event(forced_left > 0);
        if (forced_left > 0)
          forced_left--;

        if (reset_left > 0) begin
          reset_left--;
          if (reset_left == 0) begin
            reset_pin_n = 1'b1;
            forced_left = 6;
          end
        end else if ($urandom_range(19999) == 0) begin
          reset_pin_n = 1'b0;
          reset_left  = $urandom_range(4, 1);
          resets++;
        end
      end
    end
    armed = 1'b0;

    $display("seed %0d: %0d cycles, %0d resets", seed, cycles, resets);
    $display("  events %0d: class pauses %0d, link pauses %0d, resumes %0d, back to back %0d, first after reset %0d",
             events, class_pauses, link_pauses, resumes, back_to_back, first_after_reset);
    $display("  expiries: class %0d, link %0d, event on an expiring entry %0d",
             class_expiries, link_expiries, event_on_expiry);
    $display("  memory gated in %0d cycles, scan_en in %0d cycles", gated_cycles, scan_cycles);

    // cases never reached
    if (class_pauses == 0)      missing = {missing, " class pause,"};
    if (link_pauses == 0)       missing = {missing, " link pause,"};
    if (resumes == 0)           missing = {missing, " resume,"};
    if (back_to_back == 0)      missing = {missing, " back to back,"};
    if (first_after_reset == 0) missing = {missing, " first after reset,"};
    if (class_expiries == 0)    missing = {missing, " class expiry,"};
    if (link_expiries == 0)     missing = {missing, " link expiry,"};
    if (event_on_expiry == 0)   missing = {missing, " event on expiry,"};
    if (resets == 0)            missing = {missing, " reset,"};

    // verdict
    if (mismatches > 0) begin
      $display("FAIL pause_compare: %0d mismatches, first at cycle %0d", mismatches, first_mismatch);
      $error("pause timers differ");
    end else if (missing != "") begin
      $display("FAIL pause_compare: not reached in %0d cycles:%s", cycles, missing.substr(0, missing.len() - 2));
      $error("traffic incomplete");
    end else begin
      $display("PASS pause_compare %0d cycles", cycles);
    end
    $finish;
  end

endmodule
