--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -469,7 +469,7 @@
       drop_error <= 1'b0;
     end else if (push_dropped) begin
       drop_error <= 1'b1;
-    end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
+    end else if (clear_counters || (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1])) begin
       drop_error <= 1'b0;
     end
   end
