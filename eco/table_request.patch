diff --git a/rtl/gallego_ssw.sv b/rtl/gallego_ssw.sv
index 54bf978..d306694 100644
--- a/rtl/gallego_ssw.sv
+++ b/rtl/gallego_ssw.sv
@@ -308,6 +308,7 @@ module gallego_ssw #(
     .NUM_WINDOWS (NUM_WINDOWS)
   ) u_postime (
     .clk                 (core_gclk),
+    .root_clk            (clk_core),
     .rst_n               (core_rst_n),
     .word_valid          (word_valid),
     .word_i              (word_i),
diff --git a/rtl/ssw_postime.sv b/rtl/ssw_postime.sv
index f53983c..831f385 100644
--- a/rtl/ssw_postime.sv
+++ b/rtl/ssw_postime.sv
@@ -4,6 +4,7 @@ module ssw_postime #(
   parameter int NUM_WINDOWS = 8
 ) (
   input  logic             clk,
+  input  logic             root_clk,
   input  logic             rst_n,
 
   // Burst buffer words
@@ -361,22 +362,38 @@ module ssw_postime #(
 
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
 
@@ -391,7 +408,7 @@ module ssw_postime #(
       tbl_ack <= 1'b0;
     end else begin
       ring_stage <= {ring_stage[1:0], ring_read_grant || ring_write_grant};
-      if (ring_stage[2]) begin
+      if (ring_stage[2] && !tbl_req_lost) begin
         tbl_ack <= 1'b1;
       end else if (!tbl_req_seen) begin
         tbl_ack <= 1'b0;
diff --git a/rtl/ssw_regs.sv b/rtl/ssw_regs.sv
index 70e60d7..804bb14 100644
--- a/rtl/ssw_regs.sv
+++ b/rtl/ssw_regs.sv
@@ -436,10 +436,6 @@ module ssw_regs #(
       held_wdata   <= '0;
       held_result  <= '0;
       tbl_req      <= 1'b0;
-      tbl_write    <= 1'b0;
-      tbl_table    <= '0;
-      tbl_index    <= '0;
-      tbl_wdata    <= '0;
     end else begin
       case (access_state)
         ACCESS_WAIT: begin
@@ -456,16 +452,6 @@ module ssw_regs #(
             held_write   <= req_write;
             held_wdata   <= req_wdata;
             tbl_req      <= 1'b1;
-            tbl_write    <= req_write;
-            tbl_table    <= table_id;
-            tbl_index    <= req_address[8:1];
-            if (!req_write) begin
-              tbl_wdata <= '0;
-            end else if (table_id == TABLE_APPLIED) begin
-              tbl_wdata <= {32'd0, req_wdata};
-            end else begin
-              tbl_wdata <= {req_wdata, staged_low};
-            end
           end else if (req_valid && (result_taken || result_dropped)) begin
             access_state <= ACCESS_IDLE;
           end
@@ -474,4 +460,23 @@ module ssw_regs #(
     end
   end
 
+  // Load the access fields
+  // The fields have no reset. A ring reset drops tbl_req at once, but the core
+  // sees that two of its edges later and may start the access in between, so
+  // the fields must keep their values until the next access starts.
+  always_ff @(posedge clk) begin
+    if (req_valid && access_start) begin
+      tbl_write <= req_write;
+      tbl_table <= table_id;
+      tbl_index <= req_address[8:1];
+      if (!req_write) begin
+        tbl_wdata <= '0;
+      end else if (table_id == TABLE_APPLIED) begin
+        tbl_wdata <= {32'd0, req_wdata};
+      end else begin
+        tbl_wdata <= {req_wdata, staged_low};
+      end
+    end
+  end
+
 endmodule
