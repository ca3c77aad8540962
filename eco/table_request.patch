diff --git a/rtl/gallego_ssw.sv b/rtl/gallego_ssw.sv
--- a/rtl/gallego_ssw.sv
+++ b/rtl/gallego_ssw.sv
@@ -318,6 +318,7 @@
     .NUM_WINDOWS (NUM_WINDOWS)
   ) u_postime (
     .clk                 (core_gclk),
+    .root_clk            (clk_core),
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
     .word_valid          (word_valid),
diff --git a/rtl/ssw_postime.sv b/rtl/ssw_postime.sv
--- a/rtl/ssw_postime.sv
+++ b/rtl/ssw_postime.sv
@@ -4,6 +4,7 @@
   parameter int NUM_WINDOWS = 8
 ) (
   input  logic             clk,
+  input  logic             root_clk,
   input  logic             rst_n,
   input  logic             scan_en,
 
@@ -394,22 +395,38 @@
 
   // Serve ring table accesses
   logic       tbl_req_seen;
+  logic       tbl_req_lost;
   logic [5:0] ring_table;
   logic       ring_start;
   logic       ring_read_grant;
   logic       ring_write_grant;
   logic [2:0] ring_stage;
 
+  // Follow the request on the ungated root. A request that a ring reset drops
+  // while the gate is closed is then never seen as up once the gate opens.
   ssw_sync #(
     .WIDTH  (1),
     .STAGES (2)
   ) u_tbl_req_sync (
-    .clk   (clk),
+    .clk   (root_clk),
     .rst_n (rst_n),
     .d     (tbl_req),
     .q     (tbl_req_seen)
   );
 
+  // Mark an access whose request fell before its acknowledge
+  // Only a ring reset drops a request early. The access is then finished
+  // without an acknowledge, so a newer request never takes its result.
+  always_ff @(posedge root_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tbl_req_lost <= 1'b0;
+    end else if (ring_stage == 3'd0) begin
+      tbl_req_lost <= 1'b0;
+    end else if (!tbl_req_seen) begin
+      tbl_req_lost <= 1'b1;
+    end
+  end
+
   assign ring_table = 6'd1 << tbl_table;
   assign ring_start = tbl_req_seen && !tbl_ack && ring_stage == 3'd0 && tables_clear_done;
 
@@ -424,7 +441,7 @@
       tbl_ack <= 1'b0;
     end else begin
       ring_stage <= {ring_stage[1:0], ring_read_grant || ring_write_grant};
-      if (ring_stage[2]) begin
+      if (ring_stage[2] && !tbl_req_lost) begin
         tbl_ack <= 1'b1;
       end else if (!tbl_req_seen) begin
         tbl_ack <= 1'b0;
diff --git a/rtl/ssw_regs.sv b/rtl/ssw_regs.sv
--- a/rtl/ssw_regs.sv
+++ b/rtl/ssw_regs.sv
@@ -731,23 +731,19 @@
   end
 
   // Load the access fields
-  always_ff @(posedge access_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      tbl_write <= 1'b0;
-      tbl_table <= '0;
-      tbl_index <= '0;
+  // The fields have no reset. A ring reset drops tbl_req at once, but the core
+  // sees that two of its edges later and may start the access in between, so
+  // the fields must keep their values until the next access starts.
+  always_ff @(posedge access_clk) begin
+    tbl_write <= req_write;
+    tbl_table <= table_id;
+    tbl_index <= req_address[8:1];
+    if (!req_write) begin
       tbl_wdata <= '0;
+    end else if (table_id == TABLE_APPLIED) begin
+      tbl_wdata <= {32'd0, req_wdata};
     end else begin
-      tbl_write <= req_write;
-      tbl_table <= table_id;
-      tbl_index <= req_address[8:1];
-      if (!req_write) begin
-        tbl_wdata <= '0;
-      end else if (table_id == TABLE_APPLIED) begin
-        tbl_wdata <= {32'd0, req_wdata};
-      end else begin
-        tbl_wdata <= {req_wdata, staged_low};
-      end
+      tbl_wdata <= {req_wdata, staged_low};
     end
   end
 
