--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -81,7 +81,7 @@
   localparam logic [8:0]  PAGE_WINDOW      = 9'h003;     // 0x018 to 0x01F
   localparam logic [9:0]  PAGE_CENTROID    = 10'h009;    // 0x024 to 0x027
   localparam logic [1:0]  PAGE_COEF        = 2'b10;      // 0x800 to 0xBFF
-  localparam logic [31:0] ID_VALUE         = 32'h4C524131;
+  localparam logic [31:0] ID_VALUE         = 32'h4C524132;
 
   // Read selects, one for each register or page of the map
   localparam int READ_ID          = 0;
@@ -135,6 +135,7 @@
   logic [31:0]           clamped;
   logic [31:0]           spectra;
   logic                  coef_error;
+  logic                  drop_error;      // ERROR[1]
   logic                  commit_pending;
   logic                  commit_load;
 
@@ -459,6 +460,20 @@
     end
   end
 
+  // DROPPED PUSH FLAG
+  // Every dropped push sets the flag, also one in the cycle of a clear_counters
+  // write, which DROPPED leaves uncounted. A drop in the cycle of the clearing
+  // write sets it again, so no drop goes unreported.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_error <= 1'b0;
+    end else if (push_dropped) begin
+      drop_error <= 1'b1;
+    end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[1]) begin
+      drop_error <= 1'b0;
+    end
+  end
+
   // COEFFICIENT ACCESS
   // An accepted access waits for the init sweep, then one cfg_valid goes to
   // all four partitions and the answer of the addressed one completes it.
@@ -540,7 +555,7 @@
     read_source[READ_ID]          = ID_VALUE;
     read_source[READ_CTRL]        = {31'd0, enable};
     read_source[READ_STATUS]      = {25'd0, sum_saturated, coef_error, commit_pending, draining, closing, busy, ready};
-    read_source[READ_ERROR]       = {31'd0, coef_error};
+    read_source[READ_ERROR]       = {30'd0, drop_error, coef_error};
     read_source[READ_PUSH_COUNT]  = {16'd0, push_count};
     read_source[READ_PUSHES]      = {16'd0, pushes};
     read_source[READ_DROPPED]     = dropped;
