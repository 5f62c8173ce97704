--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -466,7 +466,7 @@
   // write sets it again, so no drop goes unreported.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      drop_error <= 1'b0;
+      drop_error <= drop_error;
     end else if (push_dropped) begin
       drop_error <= 1'b1;
     end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
