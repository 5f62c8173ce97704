--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -554,7 +554,7 @@
   always_comb begin
     read_source[READ_ID]          = ID_VALUE;
     read_source[READ_CTRL]        = {31'd0, enable};
-    read_source[READ_STATUS]      = {25'd0, sum_saturated, coef_error, commit_pending, draining, closing, busy, ready};
+    read_source[READ_STATUS]      = {24'd0, drop_error, sum_saturated, coef_error, commit_pending, draining, closing, busy, ready};
     read_source[READ_ERROR]       = {30'd0, drop_error, coef_error};
     read_source[READ_PUSH_COUNT]  = {16'd0, push_count};
     read_source[READ_PUSHES]      = {16'd0, pushes};
