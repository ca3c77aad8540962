diff --git a/rtl/gallego_ssw.sv b/rtl/gallego_ssw.sv
index b2f6065..a108e23 100644
--- a/rtl/gallego_ssw.sv
+++ b/rtl/gallego_ssw.sv
@@ -42,6 +42,7 @@ module gallego_ssw #(
   logic ring_rst_n;
   logic core_gclk;
   logic core_tick;
+  logic core_next_tick;
 
   // Sample configuration
   logic        smp_cfg_req;
@@ -165,8 +166,9 @@ module gallego_ssw #(
     .smp_rst_n   (smp_rst_n),
     .core_rst_n  (core_rst_n),
     .ring_rst_n  (ring_rst_n),
-    .core_gclk   (core_gclk),
-    .core_tick   (core_tick)
+    .core_gclk      (core_gclk),
+    .core_tick      (core_tick),
+    .core_next_tick (core_next_tick)
   );
 
   // Sample domain
@@ -281,6 +283,7 @@ module gallego_ssw #(
     .clk_core          (core_gclk),
     .core_rst_n        (core_rst_n),
     .core_tick         (core_tick),
+    .core_next_tick    (core_next_tick),
     .tables_clear_done (tables_clear_done),
     .word_valid        (word_valid),
     .word_i            (word_i),
diff --git a/rtl/ssw_burst_fifo.sv b/rtl/ssw_burst_fifo.sv
index e1fcd4d..0541a23 100644
--- a/rtl/ssw_burst_fifo.sv
+++ b/rtl/ssw_burst_fifo.sv
@@ -14,6 +14,7 @@ module ssw_burst_fifo (
   input  logic        clk_core,
   input  logic        core_rst_n,
   input  logic        core_tick,
+  input  logic        core_next_tick,
   input  logic        tables_clear_done,
   output logic        word_valid,
   output logic [31:0] word_i,
@@ -264,7 +265,12 @@ module ssw_burst_fifo (
   // the reloaded write pointer. The reader then waits for the writer.
   assign occupancy = write_copy - read_pointer;
   assign occupancy_valid = (occupancy != 9'd0) & (~occupancy[8] | (occupancy[7:0] == 8'd0));
-  assign issue = reader_flag & writer_seen & ~stale & occupancy_valid;
+  //
+  // Issue only on an edge that the root gate will follow with another. The
+  // read pointer frees the word as it issues, and the macro reads it on the
+  // next edge, so a gate closing in between would let the writer refill a
+  // word that is still to be read.
+  assign issue = reader_flag & writer_seen & ~stale & occupancy_valid & core_next_tick;
 
   always_comb begin
     read_next = read_pointer + 9'(issue);
diff --git a/rtl/ssw_clocks.sv b/rtl/ssw_clocks.sv
index c3b9636..22b7922 100644
--- a/rtl/ssw_clocks.sv
+++ b/rtl/ssw_clocks.sv
@@ -14,7 +14,8 @@ module ssw_clocks (
   output logic core_rst_n,
   output logic ring_rst_n,
   output logic core_gclk,
-  output logic core_tick
+  output logic core_tick,
+  output logic core_next_tick
 );
 
   logic enable_sync;
@@ -65,6 +66,9 @@ module ssw_clocks (
     end
   end
 
+  // The gate passes the next edge exactly when the synchronized enable is 1 now
+  assign core_next_tick = enable_sync;
+
   // Gate the core root
   ssw_clock_gate u_core_gate (
     .clk         (clk_core),
