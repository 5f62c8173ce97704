--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -467,10 +467,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_error <= 1'b0;
-    end else if (push_dropped) begin
-      drop_error <= 1'b1;
     end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
       drop_error <= 1'b0;
+    end else if (push_dropped) begin
+      drop_error <= 1'b1;
     end
   end
 
