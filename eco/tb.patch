--- a/tb/egress_sched_tb.sv
+++ b/tb/egress_sched_tb.sv
@@ -119,7 +119,9 @@
 
   localparam int OKAY          = 0;
   localparam int ERROR         = 1;
+  localparam int ABANDONED     = 2;
   localparam int REGRANT_LIMIT = 10;
+  localparam int REVISION      = 1;
 
   slice_model   model [4];
   queue_manager qm    [4];
@@ -165,6 +167,12 @@
   int           trace_position;
   bit           tracing;
 
+  // hclk edges since the core reset ended, and the core cycle of the last
+  // address phase
+  int           hclk_since_release;
+  int           address_edge;
+  longint       address_cycle;
+
   // queues with traffic
   int           active_slice [$];
   int           active_queue [$];
@@ -211,6 +219,9 @@
     outputs_armed       = 0;
     measuring           = 0;
     tracing             = 0;
+    hclk_since_release  = 0;
+    address_edge        = 0;
+    address_cycle       = 0;
   end
 
   // ==========================================================================
@@ -358,6 +369,23 @@
   end
 
   // ==========================================================================
+  // Fabric side: address phases after the core reset
+  // ==========================================================================
+
+  // Edge 1 is the first hclk edge that sees rst_n high. The two clocks
+  // never share an edge, so rst_n is stable here.
+  always @(posedge hclk) begin
+    if (!rst_n)
+      hclk_since_release = 0;
+    else
+      hclk_since_release++;
+    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
+      address_edge  = hclk_since_release;
+      address_cycle = cycle;
+    end
+  end
+
+  // ==========================================================================
   // Measurement
   // ==========================================================================
 
@@ -431,6 +459,13 @@
   // Helpers
   // ==========================================================================
 
+  // A broken rule of the interface, reported whatever the number of errors
+  // before it
+  function automatic void rule_error(string text);
+    error_count++;
+    $error("cycle %0d: %s", now, text);
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
   endtask
@@ -503,6 +538,111 @@
                              what, address, data & mask, expected & mask));
   endtask
 
+  // ------------------------------------------------------------ grant count
+  // The model totals at the start and end of the transfer bound the cycle
+  // in which the slice takes the read. A core reset released during the
+  // transfer restarts the totals from zero.
+  task automatic grant_count_transfer(int s, output bit [31:0] data, output int status);
+    longint earliest = model[s].grants;
+    longint released = release_cycle;
+    longint least;
+    longint most;
+    reg_transfer(1'b0, slice_address(s, 'h480), 3'd2, 32'd0, data, status);
+    if (release_cycle != released)
+      earliest = 0;
+    if (status == OKAY) begin
+      if (!model[s].count_read(data, earliest, model[s].grants, least, most))
+        report_error($sformatf("slice %0d GRANT_COUNT reads %0d, model %0d to %0d", s, data, least, most));
+    end else if (status == ABANDONED) begin
+      model[s].count_read_lost(model[s].grants);
+    end
+  endtask
+
+  task automatic grant_count_read(int s, output bit [31:0] data);
+    int status;
+    grant_count_transfer(s, data, status);
+    if (status != OKAY)
+      report_error($sformatf("AHB read of slice %0d GRANT_COUNT answered %0d, expected OKAY", s, status));
+  endtask
+
+  // Every slice is read twice in a row in each round. A read whose whole
+  // transfer saw a grant of its slice in every cycle met a grant in the
+  // cycle in which it took the count.
+  task automatic grant_count_rounds(int rounds);
+    bit [31:0] data;
+    longint    start_cycle;
+    longint    start_grants;
+    int        reads [4];
+    int        met   [4];
+    for (int s = 0; s < 4; s++) begin
+      reads[s] = 0;
+      met[s]   = 0;
+    end
+    for (int round = 0; round < rounds; round++)
+      for (int s = 0; s < 4; s++)
+        repeat (2) begin
+          start_cycle  = cycle;
+          start_grants = model[s].grants;
+          grant_count_read(s, data);
+          reads[s]++;
+          if (model[s].grants - start_grants == cycle - start_cycle)
+            met[s]++;
+        end
+    for (int s = 0; s < 4; s++) begin
+      $display("slice %0d GRANT_COUNT: %0d reads in traffic, %0d with a grant in every cycle of the transfer",
+               s, reads[s], met[s]);
+      if (met[s] == 0)
+        report_error($sformatf("slice %0d: no GRANT_COUNT read surely met a grant", s));
+    end
+  endtask
+
+  // Once traffic has stopped, a write to GRANT_COUNT is ignored, the next
+  // read finds the rest of the model total, and a second read finds
+  // nothing.
+  task automatic grant_count_at_rest();
+    bit [31:0] data;
+    longint    total;
+    for (int s = 0; s < 4; s++) begin
+      total = model[s].grants;
+      reg_write(slice_address(s, 'h480), 32'hFFFF_FFFF);
+      grant_count_read(s, data);
+      $display("slice %0d GRANT_COUNT: %0d reads since the core reset add up to %0d, model total %0d",
+               s, model[s].count_reads, model[s].count_sum, total);
+      if (model[s].count_sum != total)
+        report_error($sformatf("slice %0d GRANT_COUNT reads add up to %0d, model total %0d",
+                               s, model[s].count_sum, total));
+      grant_count_read(s, data);
+      if (data != 32'd0 || model[s].grants != total)
+        report_error($sformatf("slice %0d GRANT_COUNT reads %0d in a second read with no traffic", s, data));
+    end
+  endtask
+
+  // No read can reach a slice in cycle 0. The fabric side may answer ERROR
+  // for up to three hclk cycles after the release, until it has seen the
+  // core leave reset, and a read that is taken then crosses to the core
+  // and runs round the ring. The read has its address phase at the hclk
+  // edge given, and after an ERROR the master tries again three edges
+  // later. From edge 4 on, the read must be taken. A read taken at edge 3
+  // or 4 reaches its slice about 25 core cycles after cycle 0.
+  task automatic grant_count_after_release(int s, int first_edge);
+    bit [31:0] data;
+    int        status;
+    int        tries = 0;
+    @(posedge rst_n);
+    wait (hclk_since_release == first_edge - 1);
+    forever begin
+      grant_count_transfer(s, data, status);
+      tries++;
+      if (status != ERROR || address_edge > 3)
+        break;
+    end
+    if (status != OKAY)
+      report_error($sformatf("slice %0d GRANT_COUNT read at hclk edge %0d after the core reset answered %0d",
+                             s, address_edge, status));
+    $display("slice %0d GRANT_COUNT reads %0d at hclk edge %0d after the core reset, try %0d, done in cycle %0d",
+             s, data, address_edge, tries, cycle - release_cycle);
+  endtask
+
   task automatic expect_error(bit write, bit [31:0] address, bit [2:0] size, string what);
     bit [31:0] data;
     int        status;
@@ -1416,6 +1556,295 @@
     finish_run();
   endtask
 
+  // ------------------------------------------------------------ reads at a core reset
+  // rst_n is first sampled low by the core edge `after` cycles past the
+  // next address phase on the bus, and held low for `width` edges.
+  task automatic reset_after_address(int after, int width);
+    do
+      @(posedge hclk);
+    while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
+    repeat (after - 1)
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(width - 1);
+    void'(request_release());
+    wait_release();
+  endtask
+
+  // A read that waits for the core when the reset arrives must be answered
+  // ERROR, or OKAY with the register's contents, which the reset keeps. The
+  // sweep goes on past RESET_AFTER_LAST until four reads in a row have
+  // completed before the reset. Outcomes: E (ERROR), o (OKAY with the
+  // contents), X (anything else).
+  localparam int RESET_AFTER_FIRST = 8;
+  localparam int RESET_AFTER_LAST  = 30;
+  localparam int RESET_AFTER_MOST  = 80;
+
+  task automatic read_at_core_reset(bit [31:0] address, bit [31:0] expected, string what);
+    string outcomes = "";
+    int    after    = RESET_AFTER_FIRST;
+    int    done     = 0;
+    while (after <= RESET_AFTER_LAST || (done < 4 && after <= RESET_AFTER_MOST)) begin
+      bit [31:0] data;
+      int        status;
+      fork
+        reg_transfer(1'b0, address, 3'd2, 32'd0, data, status);
+        reset_after_address(after, 16 + after % 9);
+      join
+      if (status == ERROR) begin
+        outcomes = {outcomes, "E"};
+        done     = 0;
+      end else if (status == OKAY && data == expected) begin
+        outcomes = {outcomes, "o"};
+        done++;
+      end else begin
+        outcomes = {outcomes, "X"};
+        done     = 0;
+        rule_error($sformatf("read of %s answered %0d with 0x%08h, rst_n sampled low from %0d cycles after its address phase; ERROR or OKAY with 0x%08h expected",
+                             what, status, data, after, expected));
+      end
+      repeat (4) @(posedge hclk);
+      after++;
+    end
+    $display("read of %s with rst_n sampled low from %0d to %0d cycles after the address phase: %s",
+             what, RESET_AFTER_FIRST, after - 1, outcomes);
+  endtask
+
+  // a slice register over the ring, a top register and a profile entry
+  task automatic reads_at_core_reset();
+    bit [31:0] step;
+    drain_traffic();
+    wait_cycles(200);
+    configure(0, 3, 16'h0457, 1, 0, 1);
+    write_profile(9, 16'h1357, 16'h2468, 32'h0C0F_FEE0);
+    reg_read(32'h0004, step);
+    read_at_core_reset(config_address(0, 3), 32'h0101_0457, "QUEUE_CONFIG[3] of slice 0");
+    read_at_core_reset(32'h0004, step, "TIME_STEP");
+    read_at_core_reset(32'h0848, 32'h2468_1357, "PROFILE_LOW[9]");
+  endtask
+
+  // ------------------------------------------------------------ profile copies at a core reset
+  // Copy B serves slices 2 and 3. With PROFILE_BUSY queues of consecutive
+  // visits shaped and granted in both slices, refills read copy B in every
+  // cycle from the first of those visits on, so a PROFILE_HIGH write placed
+  // there is taken by copy A at once and waits in copy B. A core reset a
+  // swept number of cycles after its address phase must still leave both
+  // copies with the entry that a read returns. Each offset moves its own
+  // entry from rate 1 and burst 0 to rate and burst 4000, and copy B is
+  // checked at the end: a queue of slice 2 or 3 with two frames of 1000
+  // units gets the second within two sweeps only at a rate of 4000. Entry
+  // 0 is written once beforehand, as a witness of a write to a wrong entry.
+  localparam int PROFILE_BUSY    = 48;
+  localparam int PROFILE_OFFSETS = 14;
+  localparam int PROFILE_STEP    = 7;
+  localparam int PROFILE_ENTRY   = 100;
+  localparam int PROFILE_FULL    = 251;
+
+  localparam bit [63:0] PROFILE_OLD = 64'h0000_0000_0000_0001;
+  localparam bit [63:0] PROFILE_NEW = 64'h5A5A_0001_0FA0_0FA0;
+  localparam bit [63:0] PROFILE_ANY = 64'h0000_0000_0FA0_0FA0;
+
+  function automatic int visited_queue(int i);
+    return queue_of(i % 8, i / 8);
+  endfunction
+
+  task automatic profile_copies_at_core_reset();
+    int        sweep = 2 * (8 * qpp + 8);
+    int        first = 8 * qpp - PROFILE_BUSY < 48 ? 8 * qpp - PROFILE_BUSY : 48;
+    int        entry [PROFILE_OFFSETS + 1];
+    int        after [PROFILE_OFFSETS];
+    int        check [PROFILE_OFFSETS + 1];
+    bit [63:0] read_back;
+    string     outcomes = "";
+    drain_traffic();
+    wait_cycles(200);
+
+    // old entries, all from one staged low word
+    write_profile(PROFILE_FULL, 16'hFFFF, 16'hFFFF, 32'd0);
+    write_profile(0, int'(PROFILE_ANY[15:0]), int'(PROFILE_ANY[31:16]), PROFILE_ANY[63:32]);
+    reg_write(32'h0800 + 8 * PROFILE_ENTRY, PROFILE_OLD[31:0]);
+    for (int k = 0; k < PROFILE_OFFSETS; k++) begin
+      entry[k] = PROFILE_ENTRY + k;
+      reg_write(32'h0804 + 8 * entry[k], PROFILE_OLD[63:32]);
+      profile_table[entry[k]] = PROFILE_OLD;
+    end
+    entry[PROFILE_OFFSETS] = 0;
+
+    // Busy visits start late enough after a core reset for the grants and
+    // the low word to come first.
+    for (int s = 2; s < 4; s++)
+      for (int i = first; i < first + PROFILE_BUSY; i++) begin
+        configure(s, visited_queue(i), 4095, 0, 1, PROFILE_FULL);
+        qm[s].set_lengths(visited_queue(i), 16, 16);
+      end
+    for (int k = 0; k <= PROFILE_OFFSETS; k++)
+      check[k] = visited_queue((first + PROFILE_BUSY + k % 8) % (8 * qpp));
+
+    for (int k = 0; k < PROFILE_OFFSETS; k++) begin
+      bit [31:0] data;
+      int        status;
+      longint    start;
+      after[k] = 10 + PROFILE_STEP * k;
+
+      // every busy queue granted since the last core reset
+      for (int s = 2; s < 4; s++)
+        for (int i = first; i < first + PROFILE_BUSY; i++)
+          qm[s].add_frames(visited_queue(i), 1, cycle + 1);
+      reg_write(32'h0800 + 8 * entry[k], PROFILE_NEW[31:0]);
+      for (int wait_count = 0; wait_count < 400; wait_count++) begin
+        bit done = 1;
+        for (int s = 2; s < 4; s++)
+          for (int i = first; i < first + PROFILE_BUSY; i++)
+            if (model[s].grants_of[visited_queue(i)] == 0)
+              done = 0;
+        if (done)
+          break;
+        wait_cycles(1);
+      end
+
+      // address phase just ahead of the first busy visit
+      start = model[2].next_visit(visited_queue(first), cycle + 16) - 12;
+      wait_cycles(int'(start - cycle));
+      fork
+        reg_transfer(1'b1, 32'h0804 + 8 * entry[k], 3'd2, PROFILE_NEW[63:32], data, status);
+        reset_after_address(after[k], 16 + k % 9);
+      join
+      outcomes = {outcomes, status == OKAY ? "o" : "E"};
+      repeat (4) @(posedge hclk);
+    end
+    $display("PROFILE_HIGH writes with rst_n sampled low from %0d to %0d cycles after the address phase, in steps of %0d: %s",
+             after[0], after[PROFILE_OFFSETS - 1], PROFILE_STEP, outcomes);
+
+    // copy A as read, against refills from copy B
+    for (int k = 0; k <= PROFILE_OFFSETS; k++) begin
+      int s = 2 + k / 8;
+      reg_read(32'h0800 + 8 * entry[k], read_back[31:0]);
+      reg_read(32'h0804 + 8 * entry[k], read_back[63:32]);
+      profile_table[entry[k]] = read_back;
+      if (k == PROFILE_OFFSETS && read_back != PROFILE_ANY)
+        rule_error($sformatf("PROFILE entry 0 reads 0x%016h after PROFILE_HIGH writes at core resets, written 0x%016h",
+                             read_back, PROFILE_ANY));
+      else if (k < PROFILE_OFFSETS && read_back != PROFILE_OLD && read_back != PROFILE_NEW)
+        rule_error($sformatf("PROFILE entry %0d reads 0x%016h after a PROFILE_HIGH write of 0x%016h at a core reset %0d cycles after its address phase",
+                             entry[k], read_back, PROFILE_NEW, after[k]));
+      configure(s, check[k], 4095, 0, 1, entry[k]);
+      qm[s].set_lengths(check[k], 1000, 1000);
+    end
+    for (int k = 0; k <= PROFILE_OFFSETS; k++)
+      qm[2 + k / 8].add_frames(check[k], 2, cycle + 1);
+    wait_cycles(2 * sweep + 40);
+    for (int k = 0; k <= PROFILE_OFFSETS; k++) begin
+      int    s       = 2 + k / 8;
+      int    granted = int'(model[s].grants_of[check[k]]);
+      bit    fast    = profile_rate(entry[k]) >= 1000;
+      string when    = k < PROFILE_OFFSETS ? $sformatf("a core reset %0d cycles after the write's address phase", after[k])
+                                           : "no write of its own";
+      if (granted != (fast ? 2 : 1))
+        rule_error($sformatf("%s with profile %0d, which reads 0x%016h from copy A, granted %0d of 2 frames of 1000 units in two sweeps, so copy B holds another entry (%s)",
+                             model[s].name(check[k]), entry[k], profile_table[entry[k]], granted, when));
+      qm[s].drain(check[k]);
+    end
+  endtask
+
+  // ------------------------------------------------------------ refills after a core reset
+  // Queue 0 of ports 0 to 3 takes the first four visits of a sweep. A
+  // visit in cycle v refills a shaped queue only if it was granted in
+  // v - 9 or earlier, so one first granted in cycle 7 or later, at a count
+  // of -400, waits for its visit in the next sweep. The queues run at rate
+  // and burst 500, with two frames of 400 units announced in cycle 1, 2 or
+  // 3 (port 3 first) and each answer in the cycle after its grant.
+  localparam int FIRST_VISITS_PROFILE = 252;
+
+  // visit `round` of queue q in slice s since the last core reset
+  function automatic longint visit_cycle(int s, int q, int round);
+    int index = 8 * (q & 15) + (q >> 4);
+    return release_cycle + 2 - (s & 1) + 2 * (index + round * (8 * qpp + 8));
+  endfunction
+
+  // first visit of queue q in slice s at or after cycle `from`
+  function automatic longint visit_from(int s, int q, longint from);
+    int round = 0;
+    while (visit_cycle(s, q, round) < from)
+      round++;
+    return visit_cycle(s, q, round);
+  endfunction
+
+  task automatic refills_after_core_reset();
+    int sweep = 2 * (8 * qpp + 8);
+    drain_traffic();
+    wait_cycles(100);
+    write_profile(FIRST_VISITS_PROFILE, 500, 500, 32'd0);
+    for (int s = 0; s < 4; s++) begin
+      qm[s].delay_min = 0;
+      qm[s].delay_max = 0;
+      for (int p = 0; p < 4; p++) begin
+        configure(s, queue_of(p, 0), 4095, 0, 1, FIRST_VISITS_PROFILE);
+        qm[s].set_lengths(queue_of(p, 0), 400, 400);
+      end
+    end
+
+    for (int announced = 1; announced <= 3; announced++) begin
+      int     width = 13 + 3 * announced;
+      longint granted [4][4][2];
+      @(negedge clk);
+      rst_n = 1'b0;
+      wait_cycles(width - 1);
+      void'(request_release());
+      wait_release();
+
+      // The model follows the RTL's lookahead here, so these queues are
+      // checked below alone.
+      for (int s = 0; s < 4; s++)
+        for (int p = 3; p >= 0; p--) begin
+          model[s].forget_shaper(queue_of(p, 0));
+          qm[s].add_frames(queue_of(p, 0), 2, release_cycle + announced);
+          granted[s][p][0] = NEVER;
+          granted[s][p][1] = NEVER;
+        end
+      while (cycle < release_cycle + 2 * sweep) begin
+        bit done = 1;
+        wait_cycles(1);
+        for (int s = 0; s < 4; s++)
+          for (int p = 0; p < 4; p++) begin
+            longint count = model[s].grants_of[queue_of(p, 0)];
+            if (count >= 1 && count <= 2 && granted[s][p][count - 1] == NEVER)
+              granted[s][p][count - 1] = cycle - 1;
+            if (granted[s][p][1] == NEVER)
+              done = 0;
+          end
+        if (done)
+          break;
+      end
+
+      // second grant after the first visit that may refill, by the first
+      // that surely does
+      for (int s = 0; s < 4; s++)
+        for (int p = 0; p < 4; p++) begin
+          int     q      = queue_of(p, 0);
+          longint first  = granted[s][p][0];
+          longint second = granted[s][p][1];
+          longint may;
+          longint sure;
+          if (second == NEVER) begin
+            rule_error($sformatf("%s announced in cycle %0d after a core reset: %0d of 2 frames granted in two sweeps",
+                                 model[s].name(q), announced, model[s].grants_of[q]));
+            continue;
+          end
+          may  = visit_from(s, q, first + 9);
+          sure = visit_from(s, q, first + 11);
+          if (second < may + 7)
+            rule_error($sformatf("%s granted in cycles %0d and %0d after a core reset with a count of -400 after the first, before its refill visit in cycle %0d",
+                                 model[s].name(q), first - release_cycle, second - release_cycle, may - release_cycle));
+          else if (second > sure + 7 + STARVE_LIMIT)
+            rule_error($sformatf("%s granted in cycles %0d and %0d after a core reset, late after its refill visit in cycle %0d",
+                                 model[s].name(q), first - release_cycle, second - release_cycle, sure - release_cycle));
+        end
+      $display("refills after a core reset, frames announced in cycle %0d: slice 0 queue 48 granted in cycles %0d and %0d",
+               announced, granted[0][3][0] - release_cycle, granted[0][3][1] - release_cycle);
+    end
+  endtask
+
   // ------------------------------------------------------------ core reset
   task automatic run_core_reset();
     bit [31:0] data;
@@ -1427,6 +1856,7 @@
     longint    cycle0;
     longint    earliest;
     longint    latest;
+    longint    grants_before;
     // one credit for slice 0 port 5, returned only by a restart
     ports[0].buffers[5] = 1;
     ports[0].keep[5]    = 1;
@@ -1477,10 +1907,19 @@
     void'(send_pfc(cycle + 3, 1, 1000, 0, 1, 1));
     wait_cycles(40);
 
-    // release, with a PFC event and credit pulses in cycle 0
-    cycle0 = request_release();
-    void'(send_pfc(cycle0, 0, 60, model[2].class_of[queue_of(4, 0)], 2, 4));
-    wait_release();
+    // Release in the first half of an hclk cycle, so that a read of
+    // GRANT_COUNT can be on the bus for edge 1, with a PFC event and credit
+    // pulses in cycle 0.
+    fork
+      grant_count_after_release(0, 1);
+      begin
+        @(posedge hclk);
+        @(negedge clk);
+        cycle0 = request_release();
+        void'(send_pfc(cycle0, 0, 60, model[2].class_of[queue_of(4, 0)], 2, 4));
+        wait_release();
+      end
+    join
     $display("core reset released, cycle 0 is %0d", cycle0);
 
     repeat (4) @(posedge hclk);
@@ -1495,11 +1934,7 @@
     latest = cycle - cycle0;
     if (longint'(data[27:0]) > ((latest + 2) * 32'h3AD) / 256)
       report_error($sformatf("TIME_NOW 0x%07h %0d cycles after the core reset", data[27:0], latest));
-    earliest = model[0].grants;
-    reg_read(slice_address(0, 'h480), data);
-    latest = model[0].grants;
-    if (longint'(data) < earliest || longint'(data) > latest)
-      report_error($sformatf("GRANT_COUNT of slice 0 reads %0d, model %0d to %0d", data, earliest, latest));
+    grant_count_read(0, data);
     wait_cycles(200);
     reg_expect(config_address(3, queue_of(6, spare)), old_word, '1, "QUEUE_CONFIG after a write at the core reset");
     if (model[0].grants_of[queue_of(5, 0)] != 1)
@@ -1507,6 +1942,20 @@
     wait_cycles(1000);
     check_served("after the core reset");
 
+    // The credits are held back until the slices stop, so that the reads
+    // since the release are checked exactly, and then given back.
+    for (int s = 0; s < 4; s++)
+      ports[s].hold = 1;
+    for (int wait_count = 0; wait_count < 20; wait_count++) begin
+      grants_before = total_grants;
+      wait_cycles(50);
+      if (total_grants == grants_before)
+        break;
+    end
+    grant_count_at_rest();
+    for (int s = 0; s < 4; s++)
+      ports[s].hold = 0;
+
     // A reset of the shortest width must not replay the last write. It is
     // placed while the DRR pointer of the first class of slice 0 port 4
     // points at queue 1, and the credits come back only once every queue
@@ -1521,9 +1970,17 @@
     credits_held = 1;
     @(negedge clk);
     rst_n = 1'b0;
-    wait_cycles(15);
-    void'(request_release());
-    wait_release();
+
+    // GRANT_COUNT of slice 3 is read from edge 3, before any credit has
+    // come back, so the model expects exactly zero.
+    fork
+      grant_count_after_release(3, 3);
+      begin
+        wait_cycles(15);
+        void'(request_release());
+        wait_release();
+      end
+    join
     for (int wait_count = 0; wait_count < 400; wait_count++) begin
       if (qm[0].waiting() + qm[1].waiting() + qm[2].waiting() + qm[3].waiting() == 0)
         break;
@@ -1538,6 +1995,13 @@
     reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP 300 cycles after a 16-cycle core reset");
     wait_cycles(700);
     check_served("after the 16-cycle core reset");
+
+    // grant counters once the traffic has stopped
+    drain_traffic();
+    wait_cycles(200);
+    grant_count_at_rest();
+    profile_copies_at_core_reset();
+    refills_after_core_reset();
     finish_run();
   endtask
 
@@ -1577,8 +2041,8 @@
     cycles_during = cycle;
     fork
       begin
-        reg_transfer(1'b0, slice_address(3, 'h480), 3'd2, 32'd0, data, status);
-        if (status != 2)
+        grant_count_transfer(3, data, status);
+        if (status != ABANDONED)
           report_error($sformatf("read cut by the fabric reset answered %0d", status));
       end
       begin
@@ -1632,6 +2096,7 @@
       reg_expect(config_address(s, queue_of(7, spare)), words[s], '1,
                  $sformatf("slice %0d QUEUE_CONFIG after the second fabric reset", s));
     check_served("across the fabric resets");
+    reads_at_core_reset();
     finish_run();
   endtask
 
@@ -1658,8 +2123,9 @@
     // block information
     reg_read(32'h0000, info);
     qpp = int'(info[7:0]);
-    if (qpp != QUEUES_PER_PORT || info[11:8] != 4'd4 || info[15:12] != 4'd8)
-      report_error($sformatf("BLOCK_INFO reads 0x%08h", info));
+    if (qpp != QUEUES_PER_PORT || info[11:8] != 4'd4 || info[15:12] != 4'd8
+        || info[19:16] != 4'(REVISION) || info[31:20] != 12'd0)
+      report_error($sformatf("BLOCK_INFO reads 0x%08h, revision %0d expected", info, REVISION));
     for (int s = 0; s < 4; s++)
       model[s].set_qpp(qpp);
     sweep = 2 * (8 * qpp + 8);
@@ -1717,6 +2183,9 @@
         add_queue(s, queue_of(p, qpp - 3), p, 24, 24, 24);
       end
     start_traffic();
+    wait_cycles(100);
+    grant_count_rounds(4);
+
     queues    = '{0, 1, 17, 34, 51, 68, 85, 0};
     queues[7] = queue_of(7, qpp - 1);
     for (int s = 0; s < 4; s++)
@@ -1804,11 +2273,194 @@
 
     // grant counters at rest
     wait_cycles(50);
-    for (int s = 0; s < 4; s++)
-      reg_expect(slice_address(s, 'h480), 32'(model[s].grants), '1, $sformatf("slice %0d GRANT_COUNT", s));
+    grant_count_at_rest();
+    shaper_enable_writes();
     finish_run();
   endtask
 
+  // ------------------------------------------------------------ shaper enable writes
+  // Condition 2 of the eligibility follows the queue's present enable and
+  // the sign of its count, which is kept while shaping is off. At rate 1
+  // and burst 0 one grant of a few hundred units holds a queue back for as
+  // many sweeps.
+  localparam int ENABLE_PROFILE = 3;
+  localparam int ENABLE_CLASS   = 2;
+
+  // The model keeps the RTL's conforming flag, so these queues are left out
+  // of its shaper checks and checked here at the grant pins.
+  task automatic write_enable(int s, int q, bit shaped);
+    configure(s, q, 65535, ENABLE_CLASS, shaped, ENABLE_PROFILE);
+    model[s].forget_shaper(q);
+  endtask
+
+  // next grant of queue q, or NEVER if none by cycle `latest`
+  task automatic next_grant(int s, int q, longint latest, output longint granted);
+    longint count = model[s].grants_of[q];
+    granted = NEVER;
+    while (cycle <= latest) begin
+      wait_cycles(1);
+      if (model[s].grants_of[q] != count) begin
+        granted = cycle - 1;
+        break;
+      end
+    end
+  endtask
+
+  // Queue 6 of port 0 is granted 1000 units and answered empty, its enable
+  // is cleared and set again between two of its visits or around one, and
+  // a frame is announced. At a count near -1000 it must stay held back.
+  task automatic enable_cleared_and_set(int s, bit around_visit, int sweep);
+    int     q    = queue_of(0, 6);
+    string  when = around_visit ? "with a refill visit between the writes" : "both writes between two refill visits";
+    longint visit;
+    longint announced;
+    longint granted;
+    write_enable(s, q, 1);
+    qm[s].set_lengths(q, 1000, 1000);
+    qm[s].add_frames(q, 1, cycle + 1);
+    next_grant(s, q, cycle + 40, granted);
+    if (granted == NEVER)
+      rule_error($sformatf("%s not granted at a token count of zero", model[s].name(q)));
+    visit = model[s].next_visit(q, cycle + 1);
+    wait_cycles(int'(visit - cycle) + 4);
+    write_enable(s, q, 0);
+    if (around_visit) begin
+      visit = model[s].next_visit(q, cycle + 1);
+      wait_cycles(int'(visit - cycle) + 4);
+    end
+    write_enable(s, q, 1);
+    if (cycle >= visit + sweep)
+      rule_error($sformatf("%s: the enable writes took %0d cycles from the visit, more than a sweep",
+                             model[s].name(q), cycle - visit));
+    announced = cycle + 1;
+    qm[s].add_frames(q, 1, announced);
+    next_grant(s, q, announced + 2 * sweep, granted);
+    if (granted != NEVER)
+      rule_error($sformatf("%s granted %0d cycles after its announcement with its enable set again, %s, and its token count near -1000",
+                             model[s].name(q), granted - announced, when));
+
+    // let go
+    write_enable(s, q, 0);
+    next_grant(s, q, cycle + 40, granted);
+  endtask
+
+  // A queue held back by its count must be granted within STARVE_LIMIT
+  // cycles of the answer of the write that clears its enable, or of its
+  // head's arrival if later. The write's address phase is swept from
+  // ENABLE_LEAD_FIRST to ENABLE_LEAD_LAST cycles ahead of the queue's
+  // visit, so that it lands while a visit that read the old enable is on
+  // its way, and the frame is announced just after the visit. Each trial
+  // has its own queue of slice 2 or 3, granted once beforehand, and the
+  // queues are spread over the sweep so that the next trial finds a visit
+  // soon, at either parity.
+  localparam int ENABLE_LEAD_FIRST = 8;
+  localparam int ENABLE_LEAD_LAST  = 40;
+  localparam int ENABLE_TRIALS     = ENABLE_LEAD_LAST - ENABLE_LEAD_FIRST + 1;
+
+  task automatic enable_cleared_in_flight(int sweep);
+    int     slice_of [ENABLE_TRIALS];
+    int     held     [ENABLE_TRIALS];
+    bit     used     [ENABLE_TRIALS];
+    int     in_port  [2][8];
+    int     trial    [ENABLE_TRIALS];
+    longint visit    [ENABLE_TRIALS];
+    longint answered [ENABLE_TRIALS];
+    longint granted  [ENABLE_TRIALS];
+    int     lead     [ENABLE_TRIALS];
+    longint count    [ENABLE_TRIALS];
+    longint last_visit = 0;
+    bit     watching   = 1;
+    int     late       = 0;
+    string  outcomes   = "";
+
+    // classes 1 to 4, apart within a port
+    foreach (in_port[h, p])
+      in_port[h][p] = 0;
+    for (int j = 0; j < ENABLE_TRIALS; j++) begin
+      int i = (j * 8 * qpp) / ENABLE_TRIALS;
+      int p = i % 8;
+      slice_of[j] = 2 + j % 2;
+      held[j]     = queue_of(p, i / 8);
+      used[j]     = 0;
+      configure(slice_of[j], held[j], 65535, 1 + in_port[j % 2][p] % 4, 1, ENABLE_PROFILE);
+      model[slice_of[j]].forget_shaper(held[j]);
+      in_port[j % 2][p]++;
+      qm[slice_of[j]].set_lengths(held[j], 200 + 6 * j, 200 + 6 * j);
+      qm[slice_of[j]].add_frames(held[j], 1, cycle + 1);
+      count[j]   = model[slice_of[j]].grants_of[held[j]] + 1;
+      granted[j] = NEVER;
+    end
+    wait_cycles(100);
+    for (int j = 0; j < ENABLE_TRIALS; j++)
+      if (model[slice_of[j]].grants_of[held[j]] != count[j])
+        rule_error($sformatf("%s not granted at a token count of zero", model[slice_of[j]].name(held[j])));
+
+    fork
+      // first grant after each trial
+      while (watching) begin
+        wait_cycles(1);
+        for (int j = 0; j < ENABLE_TRIALS; j++)
+          if (used[j] && granted[j] == NEVER && model[slice_of[j]].grants_of[held[j]] != count[j])
+            granted[j] = cycle - 1;
+      end
+
+      begin
+        for (int t = 0; t < ENABLE_TRIALS; t++) begin
+          int     target = ENABLE_LEAD_FIRST + t;
+          int     pick   = -1;
+          longint v;
+          for (int j = 0; j < ENABLE_TRIALS; j++)
+            if (!used[j]) begin
+              longint next = model[slice_of[j]].next_visit(held[j], cycle + target + 6);
+              if (pick < 0 || next < v) begin
+                pick = j;
+                v    = next;
+              end
+            end
+          trial[t]    = pick;
+          visit[pick] = v;
+          used[pick]  = 1;
+          qm[slice_of[pick]].add_frames(held[pick], 1, v + 2);
+          wait_cycles(int'(v - target - 3 - cycle));
+          configure(slice_of[pick], held[pick], 65535, model[slice_of[pick]].class_of[held[pick]], 0,
+                    ENABLE_PROFILE);
+          lead[pick]     = int'(v - address_cycle);
+          answered[pick] = cycle;
+          if (v > last_visit)
+            last_visit = v;
+        end
+        while (cycle < last_visit + sweep + 40)
+          wait_cycles(1);
+        watching = 0;
+      end
+    join
+
+    for (int t = 0; t < ENABLE_TRIALS; t++) begin
+      int     j   = trial[t];
+      longint due = (answered[j] > visit[j] + 4 ? answered[j] : visit[j] + 4) + STARVE_LIMIT;
+      if (granted[j] == NEVER || granted[j] > due) begin
+        late++;
+        outcomes = {outcomes, $sformatf(" %0d:late", lead[j])};
+        rule_error($sformatf("%s granted %0s after the answer of the write that cleared its enable, whose address phase was %0d cycles ahead of the queue's refill visit",
+                               model[slice_of[j]].name(held[j]),
+                               granted[j] == NEVER ? "not at all in a sweep" : $sformatf("%0d cycles", granted[j] - answered[j]),
+                               lead[j]));
+      end else begin
+        outcomes = {outcomes, $sformatf(" %0d", lead[j])};
+      end
+    end
+    $display("enable cleared ahead of a refill visit, address phase that many cycles ahead:%s", outcomes);
+    $display("enable cleared ahead of a refill visit: %0d of %0d queues granted late", late, ENABLE_TRIALS);
+  endtask
+
+  task automatic shaper_enable_writes();
+    int sweep = 2 * (8 * qpp + 8);
+    write_profile(ENABLE_PROFILE, 1, 0, 32'd0);
+    enable_cleared_and_set(0, 0, sweep);
+    enable_cleared_and_set(1, 1, sweep);
+    enable_cleared_in_flight(sweep);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
--- a/tb/sched_model.sv
+++ b/tb/sched_model.sv
@@ -166,6 +166,14 @@
     longint      grants_of     [128];
     longint      units_of      [128];
 
+    // GRANT_COUNT restarts at every read. The model total at the last
+    // restart is known as a range, because a read lands in the core in an
+    // unknown cycle of its transfer.
+    longint      count_low;
+    longint      count_high;
+    longint      count_sum;
+    int          count_reads;
+
     // ------------------------------------------------ pipeline at the pins
     // Pin inputs of the last cycles, by cycle.
     longint      pin_cycle      [RING];
@@ -294,6 +302,12 @@
       base_cycle = cycle0;
       pfc_total  = 0;
       grants     = 0;
+
+      count_low   = 0;
+      count_high  = 0;
+      count_sum   = 0;
+      count_reads = 0;
+
       for (int q = 0; q < 128; q++) begin
         head_valid[q]  = 0;
         head_length[q] = 0;
@@ -625,6 +639,40 @@
       units_of[q] += length;
     endfunction
 
+    // ------------------------------------------------------------ grant count
+    // A read returns the grants since the last restart and restarts the
+    // count, in one cycle whose model total lies between the totals at the
+    // start and the end of the transfer. A grant in that cycle belongs to
+    // exactly one of the two reads, so the totals must add up.
+    function bit count_read(bit [31:0] value, longint earliest, longint latest,
+                            output longint least, output longint most);
+      longint low  = count_low + longint'(value);
+      longint high = count_high + longint'(value);
+      least = earliest > count_high ? earliest - count_high : 0;
+      most  = latest - count_low;
+      count_sum += longint'(value);
+      count_reads++;
+      if (low < earliest)
+        low = earliest;
+      if (high > latest)
+        high = latest;
+      if (low > high) begin
+        count_low  = earliest;
+        count_high = latest;
+        return 0;
+      end
+      count_low  = low;
+      count_high = high;
+      return 1;
+    endfunction
+
+    // A read cut off by a fabric reset may or may not have reached the
+    // slice, so the restart may have happened during its transfer.
+    function void count_read_lost(longint latest);
+      if (latest > count_high)
+        count_high = latest;
+    endfunction
+
     // No queue between the pointer and the granted one may have been
     // certainly eligible.
     function void check_drr_order(int q, longint n);
