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
@@ -165,6 +167,10 @@
   int           trace_position;
   bit           tracing;
 
+  // hclk edges since the core reset ended
+  int           hclk_since_release;
+  int           address_edge;
+
   // queues with traffic
   int           active_slice [$];
   int           active_queue [$];
@@ -211,6 +217,8 @@
     outputs_armed       = 0;
     measuring           = 0;
     tracing             = 0;
+    hclk_since_release  = 0;
+    address_edge        = 0;
   end
 
   // ==========================================================================
@@ -358,6 +366,21 @@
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
+    if (ahb_hsel && ahb_htrans[1] && ahb_hready)
+      address_edge = hclk_since_release;
+  end
+
+  // ==========================================================================
   // Measurement
   // ==========================================================================
 
@@ -503,6 +526,111 @@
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
@@ -1427,6 +1555,7 @@
     longint    cycle0;
     longint    earliest;
     longint    latest;
+    longint    grants_before;
     // one credit for slice 0 port 5, returned only by a restart
     ports[0].buffers[5] = 1;
     ports[0].keep[5]    = 1;
@@ -1477,10 +1606,19 @@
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
@@ -1495,11 +1633,7 @@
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
@@ -1507,6 +1641,20 @@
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
@@ -1521,9 +1669,17 @@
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
@@ -1538,6 +1694,11 @@
     reg_expect(32'h0004, 32'h3AD, 32'hFFF, "TIME_STEP 300 cycles after a 16-cycle core reset");
     wait_cycles(700);
     check_served("after the 16-cycle core reset");
+
+    // grant counters once the traffic has stopped
+    drain_traffic();
+    wait_cycles(200);
+    grant_count_at_rest();
     finish_run();
   endtask
 
@@ -1577,8 +1738,8 @@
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
@@ -1658,8 +1819,9 @@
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
@@ -1717,6 +1879,9 @@
         add_queue(s, queue_of(p, qpp - 3), p, 24, 24, 24);
       end
     start_traffic();
+    wait_cycles(100);
+    grant_count_rounds(4);
+
     queues    = '{0, 1, 17, 34, 51, 68, 85, 0};
     queues[7] = queue_of(7, qpp - 1);
     for (int s = 0; s < 4; s++)
@@ -1804,8 +1969,7 @@
 
     // grant counters at rest
     wait_cycles(50);
-    for (int s = 0; s < 4; s++)
-      reg_expect(slice_address(s, 'h480), 32'(model[s].grants), '1, $sformatf("slice %0d GRANT_COUNT", s));
+    grant_count_at_rest();
     finish_run();
   endtask
 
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
