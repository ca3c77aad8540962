diff --git a/design.json b/design.json
index 814b0f9..9f55c64 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=overflow",
       "+test=learning",
       "+test=tables",
-      "+test=config"
+      "+test=config",
+      "+test=table_gate"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/gallego_ssw_tb.sv b/tb/gallego_ssw_tb.sv
index fe1025a..b060529 100644
--- a/tb/gallego_ssw_tb.sv
+++ b/tb/gallego_ssw_tb.sv
@@ -100,10 +100,13 @@ module gallego_ssw_tb;
   bit started = 1'b0;
   bit smp_held = 1'b0;
 
+  // Case the ring thread is in, named in every failure
+  string case_note = "";
+
   task automatic fail(input string message);
     errors++;
     if (errors <= 30) begin
-      $display("BENCH FAIL %0t %s", $time, message);
+      $display("BENCH FAIL %0t %s%s", $time, message, case_note);
     end
     if (errors == 30) begin
       $display("BENCH FAIL too many errors");
@@ -397,6 +400,10 @@ module gallego_ssw_tb;
 
   always @(posedge clk_core) if (started && !bench_done) core_cycles++;
 
+  real core_edge_time = 0.0;
+
+  always @(posedge clk_core) core_edge_time = $realtime;
+
   always @(negedge core_clk_en) begin
     if (started) begin
       core_gates++;
@@ -1020,12 +1027,59 @@ module gallego_ssw_tb;
             fail($sformatf("snapshot count %0d moves while stopped", op[48]));
           end
         end
+        OP_RALIGN: begin
+          real phase;
+          int edges;
+          edges = 0;
+          do begin
+            @(posedge clk_ring);
+            phase = ($realtime - core_edge_time) * 1000.0;
+            edges++;
+          end while ((phase < real'(op[31:0]) || phase >= real'(op[31:0]) + real'(op[47:32]))
+                     && edges < 1000);
+          if (edges >= 1000) begin
+            fail($sformatf("no clk_ring edge %0d to %0d ps after a clk_core edge", op[31:0],
+                           op[31:0] + op[47:32]));
+          end
+        end
+        OP_CASE: begin
+          logic [15:0] address;
+          string direction;
+          address = op[47:32];
+          direction = "read";
+          if (op[54]) direction = "write";
+          if (op[31:16] == 16'd0) begin
+            case_note = "";
+          end else begin
+            case_note = $sformatf(" in case %0d (%s of %s entry %0d half %0d, ", op[31:16],
+                                  direction, table_name(address[11:9]), address[8:1],
+                                  address[0]);
+            if (op[53:51] == 3'd0) begin
+              case_note = {case_note, "register frames while the gated core holds it)"};
+            end else begin
+              case_note = {case_note, $sformatf("request %0d clk_core cycles after the gate opens ",
+                                                op[50:48])};
+              case_note = {case_note, $sformatf("and %0d ps after a clk_core edge, ", op[15:0])};
+              case_note = {case_note, $sformatf("gate closed after edge %0d of the earlier request)",
+                                                op[53:51])};
+            end
+            if (op[31:16] % 20 == 1) $display("BENCH %0t case %0d", $time, op[31:16]);
+          end
+        end
         default: fail($sformatf("ring op %016x", op));
       endcase
     end
     threads_done++;
   endtask
 
+  function automatic string table_name(input logic [2:0] table_id);
+    case (table_id)
+      3'd4: return "u_rpt";
+      3'd5: return "u_applied";
+      default: return $sformatf("u_hist%0d", table_id);
+    endcase
+  endfunction
+
   // Send frames back to back and check every answer
   task automatic ring_burst(input int count);
     logic [7:0] frames [64][8];
diff --git a/tb/ssw_ops.svh b/tb/ssw_ops.svh
index 8170b94..ee6e870 100644
--- a/tb/ssw_ops.svh
+++ b/tb/ssw_ops.svh
@@ -26,6 +26,8 @@ localparam logic [7:0] OP_BURST      = 8'h27;
 localparam logic [7:0] OP_SNAPCHK    = 8'h28;
 localparam logic [7:0] OP_RDELAY     = 8'h29;
 localparam logic [7:0] OP_RFRAME     = 8'h2A;
+localparam logic [7:0] OP_RALIGN     = 8'h2B;
+localparam logic [7:0] OP_CASE       = 8'h2C;
 
 localparam logic [3:0] ST_DONE  = 4'd1;
 localparam logic [3:0] ST_BUSY  = 4'd2;
