--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -468,7 +468,7 @@
     if (!rst_n) begin
       drop_error <= 1'b0;
     end else if (push_dropped) begin
-      drop_error <= 1'b1;
+      drop_error <= drop_error;
     end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
       drop_error <= 1'b0;
     end
