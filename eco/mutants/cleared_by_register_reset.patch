--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   reg_rst_n,
 
   // REGISTER ACCESS
   input  logic                   acc_valid,
@@ -467,6 +468,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_error <= 1'b0;
+    end else if (!reg_rst_n) begin
+      drop_error <= 1'b0;
     end else if (push_dropped) begin
       drop_error <= 1'b1;
     end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
--- a/rtl/top/lira_acc.sv
+++ b/rtl/top/lira_acc.sv
@@ -157,6 +157,7 @@
   lira_settings u_settings (
     .clk           (core_clk),
     .rst_n         (control_rst_n),
+    .reg_rst_n     (reg_rst_sync_n),
     .acc_valid     (acc_valid),
     .acc_write     (acc_write),
     .acc_addr      (acc_addr),
