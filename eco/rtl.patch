--- a/rtl/slice/grant_out.sv
+++ b/rtl/slice/grant_out.sv
@@ -24,6 +24,7 @@
   output logic [PORTS-1:0]           credit_ok,
   output logic [CREDIT_BITS-1:0]     credit_count [PORTS],
   output logic [31:0]                grant_count,
+  input  logic                       grant_count_read,
 
   output logic                       grant_valid,
   output logic [GRANT_BITS-1:0]      grant_data
@@ -89,11 +90,13 @@
   end
 
   // --------------------------------------------------------- grant count
+  // A read clears the count. A grant in the cycle of the read counts toward
+  // the next read.
   logic count_clk;
 
   clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (grant_fire || !rst_n),
+    .enable      (grant_fire || !rst_n || grant_count_read),
     .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
@@ -101,6 +104,8 @@
   always_ff @(posedge count_clk) begin
     if (!rst_n)
       grant_count <= '0;
+    else if (grant_count_read)
+      grant_count <= 32'(grant_fire);
     else
       grant_count <= grant_count + 32'd1;
   end
--- a/rtl/slice/ring_stop.sv
+++ b/rtl/slice/ring_stop.sv
@@ -24,6 +24,7 @@
   input  logic [CREDIT_BITS-1:0]     credit_count [PORTS],
   input  logic [PORTS*CLASSES-1:0]   paused,
   input  logic [31:0]                grant_count,
+  output logic                       grant_count_read,
 
   input  logic                       visit_next,
   output logic                       config_go,
@@ -85,6 +86,8 @@
       register_data = grant_count;
   end
 
+  assign grant_count_read = take && !in_write && offset == 12'h480;
+
   // --------------------------------------------- configuration access
   // The access waits for a cycle without a refill read, and the ports of
   // its bank are withheld from stage 3 in that cycle.
--- a/rtl/slice/sched_slice.sv
+++ b/rtl/slice/sched_slice.sv
@@ -77,6 +77,7 @@
   logic [PORTS-1:0]         credit_ok;
   logic [CREDIT_BITS-1:0]   credit_count [PORTS];
   logic [31:0]              grant_count;
+  logic                     grant_count_read;
 
   logic                     retire_valid;
   logic [QUEUE_BITS-1:0]    retire_queue;
@@ -272,6 +273,7 @@
     .credit_ok    (credit_ok),
     .credit_count (credit_count),
     .grant_count  (grant_count),
+    .grant_count_read (grant_count_read),
     .grant_valid  (grant_valid),
     .grant_data   (grant_data)
   );
@@ -295,6 +297,7 @@
     .credit_count      (credit_count),
     .paused            (paused),
     .grant_count       (grant_count),
+    .grant_count_read  (grant_count_read),
     .visit_next        (visit_next),
     .config_go         (config_go),
     .config_queue      (config_queue),
--- a/rtl/top/ring_master.sv
+++ b/rtl/top/ring_master.sv
@@ -135,10 +135,10 @@
   logic        staging_write;
   logic [31:0] staging_low;
 
-  // Bits 19:16 give the metal revision, 0 in the base layers.
+  // Bits 19:16 give the metal revision, 1 after the grant count change.
   logic [3:0] metal_rev;
 
-  metal_revision #(.WIDTH(4), .VALUE(4'd0)) u_revision (
+  metal_revision #(.WIDTH(4), .VALUE(4'd1)) u_revision (
     .value (metal_rev)
   );
 
