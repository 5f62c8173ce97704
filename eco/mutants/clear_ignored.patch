--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -470,7 +470,7 @@
     end else if (push_dropped) begin
       drop_error <= 1'b1;
     end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
-      drop_error <= 1'b0;
+      drop_error <= drop_error;
     end
   end
 
