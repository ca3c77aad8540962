diff --git a/rtl/ssw_regs.sv b/rtl/ssw_regs.sv
index 804bb14..454da15 100644
--- a/rtl/ssw_regs.sv
+++ b/rtl/ssw_regs.sv
@@ -293,7 +293,8 @@ module ssw_regs #(
         rdata        = held_write ? 32'd0 : held_result;
         result_taken = 1'b1;
       end else if (tbl_handshake_open) begin
-        status = STATUS_BUSY;
+        status         = STATUS_BUSY;
+        result_dropped = 1'b1;
       end else begin
         status       = STATUS_BUSY;
         access_start = 1'b1;
